#!/usr/bin/env python3
"""Replays a testbench trace (+trace) through the reference model and fails on any difference."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from hs_ref import (ACCEPT, TERMINATE, ILLEGAL, CULLED, FREE, QUEUED, DISPATCHED, PENDING,
                    ModelError, Scheduler, judge_hit)


class Epoch:
    def __init__(self, max_dist, cycle):
        self.max_dist = max_dist
        self.opened = cycle
        self.ended = False
        self.cands = {}
        self.results = []
        self.slots = {}


class Replay:
    def __init__(self):
        self.model = Scheduler()
        self.epochs = {}
        self.model_cands = {}
        self.errors = []
        self.hits = 0
        self.hits_as_model = 0
        self.pending_sb = None
        self.batch = None
        self.lines = 0

    def error(self, cycle, text):
        self.errors.append(f"cycle {cycle}: {text}")

    def _drop_culled(self, ray):
        r = self.model.rays[ray]
        if any(c.state == CULLED and not c.dispatched for c in r.live):
            self.model.drop_culled(ray)

    def reset(self, cycle):
        self.model.reset()
        self.epochs = {}
        self.model_cands = {}
        self.batch = None

    def open(self, cycle, ray, max_dist):
        if ray in self.epochs:
            self.model.open(ray, max_dist)
            return
        self.epochs[ray] = Epoch(max_dist, cycle)
        self.model.open(ray, max_dist)

    def cand(self, cycle, lane, hit, last, ray, dist, prim, inst, stype):
        e = self.epochs.get(ray)
        if hit:
            c = self.model.candidate(ray, dist, prim, inst, stype, tag=prim)
            if e is not None:
                if e.ended:
                    self.error(cycle, f"candidate for ray {ray} after its end")
                e.cands[prim] = {"dist": dist, "inst": inst, "type": stype, "cycle": cycle, "disp": False}
                self.model_cands[(ray, prim)] = c
        if last:
            self.model.end(ray)
            if e is not None:
                e.ended = True
        self._drop_culled(ray)

    def beat(self, cycle, first, last, stype, lanes):
        if first:
            if self.batch is not None:
                self.error(cycle, "first beat inside a batch")
            self.batch = {"type": stype, "beats": 0, "lanes": 0}
        elif self.batch is None:
            self.error(cycle, "beat outside a batch")
            self.batch = {"type": stype, "beats": 0, "lanes": 0}
        if stype != self.batch["type"]:
            self.error(cycle, "beat of another type inside a batch")
        self.batch["beats"] += 1
        self.batch["lanes"] += lanes
        if self.batch["beats"] > 4 or lanes > 8:
            self.error(cycle, "batch beyond four beats of eight lanes")
        if first and last and lanes == 0:
            self.error(cycle, "batch with no lane")
        self.batch_type = stype
        if last:
            self.batch = None

    def disp(self, cycle, lane, ray, slot, dist, prim, inst, stype):
        e = self.epochs.get(ray)
        if e is None:
            self.error(cycle, f"lane for ray {ray}, which is not open")
            return
        c = e.cands.get(prim)
        if c is None:
            self.error(cycle, f"lane {prim:06x} is no candidate of ray {ray}")
            return
        if c["disp"]:
            self.error(cycle, f"candidate {prim:06x} of ray {ray} dispatched twice")
        if c["dist"] != dist or c["inst"] != inst or c["type"] != stype:
            self.error(cycle, f"lane {prim:06x} of ray {ray} changed on its way")
        if slot >= PENDING or slot in e.slots:
            self.error(cycle, f"ray {ray} slot {slot} reused before its result")
        c["disp"] = True
        e.slots[slot] = prim
        mc = self.model_cands.get((ray, prim))
        if mc is not None and mc.state in (QUEUED, CULLED) and not mc.dispatched:
            self.model.dispatch(mc)

    def res(self, cycle, lane, ray, slot, action, rep):
        e = self.epochs.get(ray)
        if action == ILLEGAL:
            self.model.result_illegal()
            return
        if e is None or slot not in e.slots:
            self.model.result_free()
            return
        prim = e.slots.pop(slot)
        c = e.cands[prim]
        e.results.append((action, rep, c["dist"], c["inst"], prim))
        mc = self.model_cands.get((ray, prim))
        if mc is not None and mc.dispatched and mc.state not in (FREE,):
            self.model.result(mc, action, rep)
        self._drop_culled(ray)

    def hit(self, cycle, ray, found, term, dist, prim, inst):
        self.hits += 1
        e = self.epochs.pop(ray, None)
        if e is None:
            self.error(cycle, f"hit for ray {ray}, which is not open")
            self.pending_sb = (ray, False, None)
            return
        if not e.ended:
            self.error(cycle, f"hit for ray {ray} before its end")
        if e.slots:
            self.error(cycle, f"hit for ray {ray} with {len(e.slots)} lanes still out")
        ok, best, why = judge_hit(e.max_dist, e.results, found, term, dist, prim, inst)
        if not ok:
            self.error(cycle, f"ray {ray}: {why}")
        for p, c in e.cands.items():
            if not c["disp"] and not term and c["dist"] <= dist:
                self.error(cycle, f"ray {ray} candidate {p:06x} never dispatched but not beyond the hit")
        mine = [h for h in self.model.hits if h.ray == ray]
        if mine:
            h = mine[0]
            self.model.hits.remove(h)
            if h.fields() == (ray, found, term, dist, prim, inst):
                self.hits_as_model += 1
        self.model.rays[ray].state = "closed"
        self.model.rays[ray].live = []
        self.model.rays[ray].waiting = []
        self.pending_sb = (ray, ok, best)

    def sb(self, cycle, ray, ok, found, dist, inst, prim):
        if self.pending_sb is None or self.pending_sb[0] != ray:
            self.error(cycle, f"scoreboard line for ray {ray} without its hit")
            return
        _, mine, best = self.pending_sb
        self.pending_sb = None
        if bool(ok) != bool(mine):
            self.error(cycle, f"ray {ray}: the bench's scoreboard says {'pass' if ok else 'fail'}, the model says "
                              f"{'pass' if mine else 'fail'}")
        if best is not None and (bool(found), dist, inst, prim) != (best.found, best.dist, best.inst, best.prim):
            self.error(cycle, f"ray {ray}: the bench's best result differs from the model's")

    def line(self, text):
        f = text.split()
        cycle = int(f[1])
        kind = f[2]
        a = f[3:]
        self.lines += 1
        if kind == "OPEN":
            self.open(cycle, int(a[0]), int(a[1], 16))
        elif kind == "CAND":
            self.cand(cycle, int(a[0]), int(a[1]), int(a[2]), int(a[3]), int(a[4], 16), int(a[5], 16),
                      int(a[6], 16), int(a[7]))
        elif kind == "BEAT":
            self.beat(cycle, int(a[0]), int(a[1]), int(a[2]), int(a[3]))
        elif kind == "DISP":
            self.disp(cycle, int(a[0]), int(a[1]), int(a[2]), int(a[3], 16), int(a[4], 16), int(a[5], 16),
                      int(a[6]))
        elif kind == "RES":
            self.res(cycle, int(a[0]), int(a[1]), int(a[2]), int(a[3]), int(a[4], 16))
        elif kind == "HIT":
            self.hit(cycle, int(a[0]), int(a[1]), int(a[2]), int(a[3], 16), int(a[4], 16), int(a[5], 16))
        elif kind == "SB":
            self.sb(cycle, int(a[0]), int(a[1]), int(a[2]), int(a[3], 16), int(a[4], 16), int(a[5], 16))
        elif kind == "RESET":
            self.reset(cycle)
        else:
            raise ValueError(f"unknown trace line: {text}")


def tamper(lines):
    done = False
    for text in lines:
        f = text.split()
        if not done and len(f) > 8 and f[0] == "TR" and f[2] == "HIT" and f[4] == "1":
            f[6] = f"{int(f[6], 16) + 1:08x}"
            text = " ".join(f) + "\n"
            done = True
        sys.stdout.write(text)
    return 0 if done else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tamper", action="store_true", help="print the log with one committed hit altered")
    parser.add_argument("log", help="bench output holding TR lines")
    args = parser.parse_args()
    with open(args.log) as f:
        lines = f.readlines()
    if args.tamper:
        return tamper(lines)
    if not any(t.startswith("BENCH PASS") or t.startswith("BENCH FAIL") for t in lines):
        print(f"replay: {args.log} holds no finished bench run")
        return 1
    replay = Replay()
    for text in lines:
        if not text.startswith("TR "):
            continue
        try:
            replay.line(text)
        except (ValueError, IndexError, ModelError) as e:
            print(f"replay: cannot replay '{text.strip()}': {e}")
            return 1
    if replay.pending_sb is not None:
        replay.errors.append("last hit has no scoreboard line")
    if replay.lines == 0:
        print("replay: no trace lines")
        return 1
    if replay.hits == 0:
        print("replay: the trace holds no hit")
        return 1
    for text in replay.errors[:20]:
        print(f"replay: {text}")
    print(f"replay: {replay.lines} trace lines, {replay.hits} hits, {replay.hits_as_model} equal to the model "
          f"applied in handshake order, {len(replay.errors)} differences")
    return 1 if replay.errors else 0


if __name__ == "__main__":
    sys.exit(main())
