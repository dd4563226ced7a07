# Hit shader scheduler: build, check and hand-off targets
SHELL  := /bin/bash
BUILD  ?= build
export TMPDIR := /tmp

.PHONY: all help
all: help

help:
	@echo "targets: test model bench place-<level> final-top-<revision> views-top-<revision> signoff"

include $(sort $(wildcard mk/*.mk))
