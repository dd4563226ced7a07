#!/usr/bin/env python3
"""Directed cases of the top-level testbench, with expectations from the reference model."""

import argparse
import os
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from hs_ref import (ACCEPT, IGNORE, TERMINATE, ILLEGAL, QUEUED, DISPATCHED, CULLED, FREE,
                    Scheduler)

# bench operations, one 128-bit word each
OP_CASE, OP_OPEN, OP_LANE, OP_SEND, OP_RESULT, OP_WAIT = 0x01, 0x02, 0x03, 0x04, 0x05, 0x06
OP_WAITDISP, OP_WAITHIT, OP_NOHIT, OP_EXPHIT, OP_NODISP = 0x07, 0x08, 0x09, 0x0A, 0x0B
OP_REGWR, OP_REGRD, OP_CNTBASE, OP_EXPCNT, OP_DRAIN, OP_END = 0x0C, 0x0D, 0x0E, 0x0F, 0x10, 0xFF

POLICY = {"hold": 0, "ignore": 1, "accept": 2, "terminate": 3}
AUTO_ACTION = {"ignore": IGNORE, "accept": ACCEPT, "terminate": TERMINATE}

REG_FLUSH = 0x008
REG_ERROR = 0x00C

# a result is applied well within this many cycles when nothing contends
RESULT_SETTLE = 14
SETTLE = 100


def F(x):
    """IEEE single bits of a distance."""
    return struct.unpack(">I", struct.pack(">f", x))[0]


class CaseError(Exception):
    pass


def word(op, ray=0, lane=0, flags=0, a=0, b=0, c=0):
    return ((op << 120) | (ray << 108) | (lane << 104) | (flags << 96)
            | ((a & 0xFFFFFFFF) << 64) | ((b & 0xFFFFFFFF) << 32) | (c & 0xFFFFFFFF))


def cand(ray, dist, prim, inst=0, stype=1, policy="hold", last=False):
    return {"ray": ray, "dist": dist, "prim": prim, "inst": inst, "type": stype,
            "policy": policy, "hit": True, "last": last}


def end(ray):
    return {"ray": ray, "dist": 0, "prim": 0, "inst": 0, "type": 0,
            "policy": "ignore", "hit": False, "last": True}


def res(ray, prim, action, rep=0):
    return {"ray": ray, "prim": prim, "action": action, "rep": rep, "raw": False, "slot": 0}


def raw_res(ray, slot, action, rep=0):
    return {"ray": ray, "prim": 0, "action": action, "rep": rep, "raw": True, "slot": slot}


class Case:
    def __init__(self, number, name, title, flush=16):
        self.number = number
        self.name = name
        self.title = title
        self.flush = flush
        self.model = Scheduler()
        self.lines = []
        self.cands = {}
        self.nodisp = set()
        self.last_op = None
        self.emit(OP_CASE, c=number, note=f"case {number}: {name}")
        self.emit(OP_REGWR, a=REG_FLUSH, c=flush, note=f"FLUSH_CYCLES {flush}")
        self.emit(OP_CNTBASE, note="counter base")

    def emit(self, op, note="", **fields):
        self.lines.append((word(op, **fields), note))

    def _hits_of(self, ray):
        return sum(1 for h in self.model.hits if h.ray == ray)

    # ray open
    def open(self, ray, max_dist, force=False):
        if self.model.rays[ray].state != "closed" and not force:
            raise CaseError(f"{self.name}: open of ray {ray}, which the model has not closed")
        self.model.open(ray, max_dist)
        self.emit(OP_OPEN, ray=ray, flags=int(force), c=max_dist, note=f"open ray {ray} max {max_dist:08x}")
        self.last_op = "open"

    # one beat of up to four lanes; None leaves a lane empty
    def beat(self, *lanes, gap=1, force=False):
        if len(lanes) > 4:
            raise CaseError(f"{self.name}: a beat has four lanes")
        if self.last_op == "result":
            self.wait(RESULT_SETTLE)
        for lane, l in enumerate(lanes):
            if l is None:
                continue
            flags = int(l["hit"]) | (int(l["last"]) << 1) | (POLICY[l["policy"]] << 2)
            self.emit(OP_LANE, ray=l["ray"], lane=lane, flags=flags, a=l["prim"],
                      b=(l["type"] << 24) | l["inst"], c=l["dist"],
                      note=f"lane {lane} ray {l['ray']} {'cand' if l['hit'] else ''}{' last' if l['last'] else ''}"
                           f" {l['dist']:08x} prim {l['prim']:06x} {l['policy']}")
            if l["hit"]:
                if l["prim"] in self.cands:
                    raise CaseError(f"{self.name}: primitive {l['prim']:#x} used twice")
                c = self.model.candidate(l["ray"], l["dist"], l["prim"], l["inst"], l["type"], tag=l["prim"])
                self.cands[l["prim"]] = (c, l["policy"], l["ray"])
            if l["last"]:
                self.model.end(l["ray"])
        self.emit(OP_SEND, flags=int(force), a=gap, note="send beat")
        self.last_op = "beat"

    # results taken in one cycle, lanes in order
    def results(self, *group, gap=1):
        touched = set()
        for lane, r in enumerate(group):
            if r is None:
                continue
            touched.add(r["ray"])
            if r["raw"]:
                if r["action"] == ILLEGAL:
                    self.model.result_illegal()
                else:
                    self.model.result_free()
            else:
                c, policy, ray = self.cands[r["prim"]]
                if policy != "hold":
                    raise CaseError(f"{self.name}: explicit result for {r['prim']:#x}, which answers by itself")
                if c is None or c.culled_on_arrival or (c.state in (CULLED, FREE) and not c.dispatched):
                    raise CaseError(f"{self.name}: result for {r['prim']:#x}, which is never dispatched")
                if c.state == QUEUED:
                    self.model.dispatch(c)
                self.model.result(c, r["action"], r["rep"])
        for ray in touched:
            for c, policy, cray in self.cands.values():
                if cray == ray and policy != "hold" and c is not None and c.state == QUEUED:
                    raise CaseError(f"{self.name}: ray {ray} has an automatic answer pending across an explicit result")
        for lane, r in enumerate(group):
            if r is None:
                continue
            flags = int(lane != len(group) - 1) | (int(r["raw"]) << 1) | (r["action"] << 4)
            self.emit(OP_RESULT, ray=r["ray"], lane=lane, flags=flags, a=r["prim"],
                      b=(gap << 24) | r["slot"], c=r["rep"],
                      note=f"result lane {lane} ray {r['ray']} prim {r['prim']:06x} action {r['action']} {r['rep']:08x}")
        self.last_op = "result"

    def wait(self, cycles):
        self.emit(OP_WAIT, c=cycles, note=f"wait {cycles}")
        self.last_op = "wait"
        if cycles >= SETTLE:
            self._settle()

    def settle(self):
        self.wait(max(SETTLE, self.flush + 100))

    # every queued candidate goes out, automatic answers come back, culled ones drop
    def _settle(self):
        reverse = self.model.clone()
        self._settle_on(self.model, self.cands, False)
        mapping = {}
        for prim, (c, policy, ray) in self.cands.items():
            mapping[prim] = (self._find(reverse, c), policy, ray)
        self._settle_on(reverse, mapping, True)
        if reverse.snapshot() != self.model.snapshot():
            raise CaseError(f"{self.name}: the outcome depends on the order of automatic answers")

    @staticmethod
    def _find(model, c):
        if c is None:
            return None
        r = model.rays[c.ray]
        for o in r.live:
            if o.prim == c.prim and o.seq == c.seq:
                return o
        for kind, o in r.waiting:
            if o is not None and o.prim == c.prim and o.seq == c.seq:
                return o
        return None

    @staticmethod
    def _settle_on(model, cands, reverse):
        while True:
            changed = False
            for r in model.rays:
                for c in list(r.live):
                    if c.state == QUEUED:
                        model.dispatch(c)
                        changed = True
            answers = [(c, policy) for c, policy, ray in cands.values()
                       if c is not None and policy != "hold" and c.dispatched and not c.resulted
                       and c.state != FREE]
            answers.sort(key=lambda e: (e[0].ray, e[0].seq), reverse=reverse)
            for c, policy in answers:
                model.result(c, AUTO_ACTION[policy], c.dist)
                changed = True
            for r in model.rays:
                if any(c.state == CULLED and not c.dispatched for c in r.live):
                    model.drop_culled(r.id)
                    changed = True
            if not changed:
                return

    def wait_disp(self, prim, within):
        c, policy, ray = self.cands[prim]
        if c is None or c.state not in (QUEUED, DISPATCHED):
            raise CaseError(f"{self.name}: wait for dispatch of {prim:#x}, which the model culls")
        if c.state == QUEUED:
            self.model.dispatch(c)
        self.emit(OP_WAITDISP, ray=ray, a=prim, c=within, note=f"dispatch of {prim:06x} within {within}")

    def wait_hit(self, ray, within=600):
        n = self._hits_of(ray)
        if n == 0:
            raise CaseError(f"{self.name}: wait for a hit of ray {ray} that the model does not give")
        self.emit(OP_WAITHIT, ray=ray, b=n, c=within, note=f"hit {n} of ray {ray} within {within}")

    def no_hit(self, ray):
        n = self._hits_of(ray) + 1
        self.emit(OP_NOHIT, ray=ray, b=n, note=f"no hit {n} of ray {ray} yet")

    def not_dispatched(self, prim):
        c, policy, ray = self.cands[prim]
        if c is not None and c.dispatched:
            raise CaseError(f"{self.name}: {prim:#x} is dispatched in the model")
        self.emit(OP_NODISP, ray=ray, a=prim, note=f"{prim:06x} not dispatched")

    def culled(self, prim):
        c, policy, ray = self.cands[prim]
        if c is not None and (c.dispatched or not (c.culled or c.culled_on_arrival)):
            raise CaseError(f"{self.name}: {prim:#x} is not culled in the model")
        self.nodisp.add(prim)

    def finish(self):
        self.settle()
        hits = list(self.model.hits)
        self.emit(OP_DRAIN, b=len(hits), c=4000, note=f"drain, {len(hits)} hits")
        ordinal = {}
        for h in hits:
            n = ordinal.get(h.ray, 0)
            ordinal[h.ray] = n + 1
            self.emit(OP_EXPHIT, ray=h.ray, flags=int(h.found) | (int(h.terminated) << 1) | (n << 4),
                      a=h.prim, b=h.inst, c=h.dist,
                      note=f"hit ray {h.ray} found {int(h.found)} terminated {int(h.terminated)} "
                           f"{h.dist:08x} prim {h.prim:06x} inst {h.inst:05x}")
        for prim, (c, policy, ray) in sorted(self.cands.items()):
            if c is None:
                continue
            if c.culled_on_arrival or prim in self.nodisp:
                if c.dispatched:
                    raise CaseError(f"{self.name}: {prim:#x} dispatched in the model")
                self.emit(OP_NODISP, ray=ray, a=prim, note=f"{prim:06x} culled")
        self.emit(OP_EXPCNT, a=self.model.cand_count, b=self.model.cull_count, c=self.model.hit_count,
                  note=f"counters: {self.model.cand_count} candidates, {self.model.cull_count} culled, "
                       f"{self.model.hit_count} hits")
        self.emit(OP_REGRD, a=REG_ERROR, b=0xF, c=self.model.errors, note=f"ERROR {self.model.errors:x}")
        if self.model.errors:
            self.emit(OP_REGWR, a=REG_ERROR, c=0xF, note="clear ERROR")
        for r in self.model.rays:
            if r.state != "closed":
                raise CaseError(f"{self.name}: ray {r.id} left open")
        return hits


# ---------------------------------------------------------------------------
# the cases

CASES = []


def case(number, title, flush=16):
    def register(fn):
        CASES.append((number, fn.__name__, title, flush, fn))
        return fn
    return register


@case(1, "Slot order keeps the candidate distance when a result reports a larger one")
def order_key(c):
    ray = 8
    c.open(ray, F(100))
    c.beat(cand(ray, F(2), 0xA01, 0x11), cand(ray, F(4), 0xA02, 0x12), cand(ray, F(6), 0xA03, 0x13))
    c.settle()
    c.results(res(ray, 0xA02, TERMINATE, F(7)))
    c.beat(cand(ray, F(5), 0xA04, 0x14))
    c.settle()
    c.results(res(ray, 0xA01, IGNORE))
    c.results(res(ray, 0xA03, ACCEPT, F(6)), res(ray, 0xA04, ACCEPT, F(5)))
    c.beat(end(ray))


@case(2, "Commit takes primitive and instance from every slot position")
def commit_payload(c):
    rays = [200 + k for k in range(8)]
    for r in rays:
        c.open(r, F(100))
    for pos in range(8):
        for half in range(2):
            lanes = []
            for k in range(4):
                n = half * 4 + k
                r = rays[n]
                policy = "accept" if pos == n else "ignore"
                lanes.append(cand(r, F(1 + pos), 0xB000 + n * 16 + pos, 0x100 * n + pos, n % 4, policy,
                                  last=(pos == 7)))
            c.beat(*lanes)


@case(3, "Terminate at the head with results already held behind it")
def terminate_held(c):
    ray = 12
    c.open(ray, F(100))
    c.beat(cand(ray, F(1), 0xC01, 1), cand(ray, F(2), 0xC02, 2), cand(ray, F(3), 0xC03, 3))
    c.settle()
    c.results(res(ray, 0xC02, IGNORE))
    c.wait(RESULT_SETTLE)
    c.results(res(ray, 0xC03, ACCEPT, F(3)))
    c.wait(RESULT_SETTLE)
    c.results(res(ray, 0xC01, TERMINATE, F(1)))
    c.beat(end(ray))


@case(4, "A retired terminate culls later candidates, one behind the head waits for its turn")
def terminate_culls(c):
    c.open(16, F(100))
    c.beat(cand(16, F(8), 0xD01, 1))
    c.settle()
    c.results(res(16, 0xD01, TERMINATE, F(8)))
    c.beat(cand(16, F(3), 0xD02, 2, policy="ignore"), cand(16, F(9), 0xD03, 3, policy="ignore", last=True))

    c.open(20, F(100))
    c.beat(cand(20, F(1), 0xD11, 1), cand(20, F(5), 0xD12, 2))
    c.settle()
    c.results(res(20, 0xD12, TERMINATE, F(5)))
    c.beat(cand(20, F(3), 0xD13, 3))
    c.settle()
    c.results(res(20, 0xD11, IGNORE))
    c.wait(RESULT_SETTLE)
    c.results(res(20, 0xD13, IGNORE))
    c.beat(cand(20, F(2), 0xD14, 4, policy="ignore", last=True))


@case(5, "A batch whose candidates are all culled sends no beat and frees every slot", flush=200)
def all_culled_batch(c):
    rays = [120, 124, 128, 132]
    for r in rays:
        c.open(r, F(100))
    c.beat(*[cand(r, F(1), 0xE00 + n, n, 0) for n, r in enumerate(rays)])
    c.settle()
    for d in range(7):
        c.beat(*[cand(r, F(10 + d), 0xE10 + n * 16 + d, n, 7, "ignore") for n, r in enumerate(rays)])
    # every insert of the one slice lands before the accepts, long before the flush
    c.wait(60)
    c.results(*[res(r, 0xE00 + n, ACCEPT, F(1)) for n, r in enumerate(rays)])
    for n in range(4):
        for d in range(7):
            c.culled(0xE10 + n * 16 + d)
    c.beat(*[end(r) for r in rays])


@case(6, "Accept at 3 and terminate at 5 in either order, then a candidate at 2")
def terminate_order(c):
    for ray, first, same_cycle in ((24, "accept", False), (28, "terminate", False),
                                   (32, "accept", True), (36, "terminate", True)):
        a = 0xF00 + ray * 4
        b = a + 1
        c.open(ray, F(100))
        c.beat(cand(ray, F(3), a, 3), cand(ray, F(5), b, 5))
        c.settle()
        accept = res(ray, a, ACCEPT, F(3))
        terminate = res(ray, b, TERMINATE, F(5))
        pair = (accept, terminate) if first == "accept" else (terminate, accept)
        if same_cycle:
            c.results(*pair)
        else:
            c.results(pair[0])
            c.wait(RESULT_SETTLE)
            c.results(pair[1])
        c.beat(cand(ray, F(2), a + 2, 2))
        c.settle()
        c.results(res(ray, a + 2, IGNORE))
        c.beat(end(ray))


@case(7, "A ray's end on a later lane than its last candidate in one beat")
def end_on_later_lane(c):
    c.open(40, F(100))
    c.open(41, F(100))
    c.open(44, F(100))
    c.beat(cand(40, F(4), 0x1001, 1), cand(41, F(6), 0x1002, 2, policy="ignore"), end(40),
           cand(41, F(7), 0x1003, 3, policy="accept", last=True))
    c.beat(cand(44, F(2), 0x1011, 1), cand(44, F(3), 0x1012, 2), cand(44, F(1), 0x1013, 3), end(44))
    c.settle()
    c.results(res(40, 0x1001, ACCEPT, F(4)), res(44, 0x1012, ACCEPT, F(3)))
    c.wait(RESULT_SETTLE)
    c.results(res(44, 0x1011, IGNORE), res(44, 0x1013, IGNORE))


@case(8, "Inserts of one ray 0, 1, 2 and 3 cycles apart keep distance order")
def bypass_inserts(c):
    for ray, gap in ((48, 1), (52, 2), (56, 3), (60, 0)):
        base = 0x1100 + ray * 4
        c.open(ray, F(100))
        if gap == 0:
            c.beat(cand(ray, F(1), base, 1), cand(ray, F(4), base + 1, 4), cand(ray, F(2), base + 2, 2))
        else:
            c.beat(cand(ray, F(1), base, 1), cand(ray, F(4), base + 1, 4))
            c.beat(cand(ray, F(2), base + 2, 2), gap=gap)
        c.settle()
        c.results(res(ray, base + 1, TERMINATE, F(4)))
        c.results(res(ray, base, IGNORE))
        c.wait(RESULT_SETTLE)
        c.results(res(ray, base + 2, ACCEPT, F(2)))
        c.beat(end(ray))


@case(9, "Results of one ray 0, 1, 2 and 3 cycles apart, ties broken by instance then primitive")
def bypass_results(c):
    for ray, gap in ((64, 1), (68, 2), (72, 3)):
        base = 0x1200 + (ray - 64) * 4
        c.open(ray, F(100))
        c.beat(cand(ray, F(10), base, 1), cand(ray, F(11), base + 1, 2))
        c.settle()
        c.results(res(ray, base, ACCEPT, F(10)))
        c.results(res(ray, base + 1, ACCEPT, F(11)), gap=gap)
        c.beat(end(ray))

    c.open(76, F(100))
    c.beat(cand(76, F(20), 0x1301, 9), cand(76, F(20), 0x1302, 3), cand(76, F(20), 0x1303, 5))
    c.open(80, F(100))
    c.beat(cand(80, F(20), 0x1330, 4), cand(80, F(20), 0x1310, 4), cand(80, F(20), 0x1320, 4))
    c.open(84, F(100))
    c.beat(cand(84, F(10), 0x1341, 1), cand(84, F(11), 0x1342, 2))
    c.open(88, F(100))
    c.beat(cand(88, F(10), 0x1351, 1), cand(88, F(11), 0x1352, 2), cand(88, F(12), 0x1353, 3))
    c.settle()
    for prim in (0x1301, 0x1302, 0x1303):
        c.results(res(76, prim, ACCEPT, F(20)))
    for prim in (0x1330, 0x1310, 0x1320):
        c.results(res(80, prim, ACCEPT, F(20)))
    c.results(res(84, 0x1341, ACCEPT, F(10)), res(84, 0x1342, ACCEPT, F(11)))
    for prim, d in ((0x1353, 12), (0x1352, 11), (0x1351, 10)):
        c.results(res(88, prim, ACCEPT, F(d)))
    c.beat(end(76), end(80), end(84), end(88))


@case(10, "A ray with twelve candidates blocks only itself and releases its batch at once", flush=150)
def full_ray(c):
    c.open(96, F(100))
    c.open(100, F(100))
    c.open(101, F(100))
    c.open(104, F(100))
    c.beat(*[cand(96, F(1 + k), 0x1400 + k, k, 2) for k in range(4)])
    c.beat(*[cand(96, F(5 + k), 0x1404 + k, 4 + k, 2) for k in range(4)])
    c.beat(cand(100, F(1), 0x1410, 1, 2, last=True), cand(101, F(1), 0x1411, 1, 2, last=True),
           cand(96, F(9), 0x1408, 8, 2), cand(96, F(10), 0x1409, 9, 2))
    for k in range(8):
        c.wait_disp(0x1400 + k, 60)
    c.wait_disp(0x1410, 60)
    c.beat(cand(104, F(2), 0x1420, 2, 5, last=True))
    c.results(res(100, 0x1410, ACCEPT, F(1)))
    c.wait_hit(100, 100)
    c.wait_disp(0x1420, 300)
    c.wait_disp(0x1411, 300)
    c.results(res(104, 0x1420, ACCEPT, F(2)), res(101, 0x1411, IGNORE))
    c.wait_hit(104, 100)
    c.wait_hit(101, 100)
    c.not_dispatched(0x1408)
    c.not_dispatched(0x1409)
    c.no_hit(96)
    c.results(*[res(96, 0x1400 + k, IGNORE) for k in range(8)])
    c.beat(cand(96, F(11), 0x140A, 10, 2), cand(96, F(12), 0x140B, 11, 2, last=True))
    c.settle()
    c.results(res(96, 0x1408, IGNORE), res(96, 0x1409, ACCEPT, F(10)),
              res(96, 0x140A, IGNORE), res(96, 0x140B, IGNORE))


@case(11, "A hit waits for the result of a culled lane, and the ray opens again at once")
def hit_waits_for_culled(c):
    ray = 92
    c.open(ray, F(100))
    c.beat(cand(ray, F(2), 0x1501, 1), cand(ray, F(6), 0x1502, 2))
    c.settle()
    c.results(res(ray, 0x1501, ACCEPT, F(2)))
    c.beat(end(ray))
    c.wait(150)
    c.no_hit(ray)
    c.results(res(ray, 0x1502, IGNORE))
    c.open(ray, F(50))
    c.beat(cand(ray, F(3), 0x1503, 3, policy="accept", last=True))


@case(12, "Culling and commit at equal distances")
def cull_edges(c):
    c.open(136, F(5))
    c.beat(cand(136, F(6), 0x1601, 1, policy="ignore"), cand(136, F(5), 0x1602, 2))
    c.settle()
    c.results(res(136, 0x1602, ACCEPT, F(5)))
    c.beat(end(136))

    c.open(140, F(100))
    c.beat(cand(140, F(4), 0x1611, 7))
    c.settle()
    c.results(res(140, 0x1611, ACCEPT, F(4)))
    c.beat(cand(140, F(4), 0x1612, 3), cand(140, F(4), 0x1613, 9))
    c.settle()
    c.results(res(140, 0x1612, ACCEPT, F(4)), res(140, 0x1613, ACCEPT, F(4)))
    c.beat(end(140))

    c.open(144, F(100))
    c.beat(cand(144, F(2), 0x1621, 1), cand(144, F(2), 0x1622, 2))
    c.settle()
    c.results(res(144, 0x1621, ACCEPT, F(2)))
    c.wait(RESULT_SETTLE)
    c.results(res(144, 0x1622, TERMINATE, F(3)))
    c.beat(end(144))

    c.open(148, F(10))
    c.beat(cand(148, F(5), 0x1631, 1, last=True))
    c.settle()
    c.results(res(148, 0x1631, TERMINATE, F(12)))


@case(13, "Terminates that tie, are demoted, or retire at the head at once")
def terminate_ties(c):
    c.open(152, F(100))
    c.beat(cand(152, F(4), 0x1701, 9), cand(152, F(4), 0x1702, 3))
    c.settle()
    c.results(res(152, 0x1701, TERMINATE, F(4)))
    c.wait(RESULT_SETTLE)
    c.results(res(152, 0x1702, ACCEPT, F(4)))
    c.beat(end(152))

    c.open(156, F(100))
    c.beat(cand(156, F(2), 0x1711, 1), cand(156, F(4), 0x1712, 2))
    c.settle()
    c.results(res(156, 0x1712, TERMINATE, F(4)))
    c.wait(RESULT_SETTLE)
    c.results(res(156, 0x1711, ACCEPT, F(2)))
    c.beat(end(156))

    c.open(160, F(100))
    c.beat(cand(160, F(4), 0x1721, 1), cand(160, F(5), 0x1722, 2))
    c.settle()
    c.results(res(160, 0x1721, TERMINATE, F(6)))
    c.wait(RESULT_SETTLE)
    c.results(res(160, 0x1722, ACCEPT, F(5)))
    c.beat(end(160))


@case(14, "Candidates in the cycle after their open, and an end with no candidate")
def open_then_candidate(c):
    for ray in (164, 165, 166, 167):
        c.open(ray, F(100))
    c.beat(*[cand(ray, F(1 + n), 0x1801 + n, n, n, "accept", last=True) for n, ray in enumerate((164, 165, 166, 167))])
    c.open(168, F(30))
    c.beat(cand(168, F(7), 0x1811, 1, 6, "ignore"))
    c.beat(end(168))
    c.open(172, F(30))
    c.beat(end(172))


@case(15, "A terminate behind a closer candidate in the highest slot waits for it, from every even slot")
def terminate_behind_last_slot(c):
    # Eight candidates fill a fresh ray: the even slots from the start pair
    # first, then the odd ones. The four closest retire and free the even
    # slots, one of the last four stays outstanding and the rest are
    # answered, and a far candidate takes the even slot at the start pair.
    # Every ray moves the slice's start pair on by one. Over sixteen rays a
    # slice puts the outstanding one in the highest slot with the far one in
    # each even slot, whatever start pair the case begins with.
    for rnd in range(16):
        held = 4 + (rnd // 4 - rnd % 4) % 4
        rays = [256 + rnd * 4 + s for s in range(4)]
        base = [0x20000 + rnd * 0x100 + s * 0x10 for s in range(4)]
        for r in rays:
            c.open(r, F(100))
        for k in range(8):
            policy = "hold" if k == held else "ignore"
            c.beat(*[cand(r, F(1 + k), base[n] + k, n, 1, policy) for n, r in enumerate(rays)])
        c.settle()
        c.beat(*[cand(r, F(10), base[n] + 8, n, 1) for n, r in enumerate(rays)])
        c.settle()
        c.results(*[res(r, base[n] + 8, TERMINATE, F(10)) for n, r in enumerate(rays)])
        c.wait(RESULT_SETTLE)
        c.results(*[res(r, base[n] + held, ACCEPT, F(1 + held)) for n, r in enumerate(rays)])
        c.beat(*[end(r) for r in rays])


@case(16, "Distance order of a full ray survives the record's rank encoding, at every start pair")
def full_ray_ranks(c):
    # A full ray whose closest candidate took the first odd slot after the
    # start pair's ones, with the first and third inserts next. After the
    # closest retires, a terminate on the third insert must wait for the first.
    # A lone candidate of another ray moves the start pair on by one a round.
    order = [2, 4, 3, 5, 6, 7, 1, 8]
    for rnd in range(4):
        rays = [224 + rnd * 4 + s for s in range(4)]
        others = [240 + rnd * 4 + s for s in range(4)]
        base = [0x1A00 + rnd * 0x40 + s * 0x10 for s in range(4)]
        for r in rays + others:
            c.open(r, F(100))
        c.beat(*[cand(r, F(1), base[n] + 15, n, 2, "ignore", last=True) for n, r in enumerate(others)])
        for k in range(8):
            policy = "hold" if k in (0, 2) else "ignore"
            c.beat(*[cand(r, F(order[k]), base[n] + k, n, 2, policy) for n, r in enumerate(rays)])
        c.settle()
        c.results(*[res(r, base[n] + 2, TERMINATE, F(3)) for n, r in enumerate(rays)])
        c.wait(RESULT_SETTLE)
        c.results(*[res(r, base[n], ACCEPT, F(2)) for n, r in enumerate(rays)])
        c.beat(*[end(r) for r in rays])


@case(17, "A terminate right behind the closest candidate of a full ray waits for it, at every start pair")
def terminate_behind_closest(c):
    # A full ray whose fourth insert is the closest and whose fifth, next in
    # distance, terminates while the fourth is still outstanding. The rest
    # are answered. A lone candidate of another ray moves the start pair on
    # by one a round, so the two land in a different pair of slots each time.
    order = [3, 4, 5, 1, 2, 6, 7, 8]
    for rnd in range(4):
        rays = [320 + rnd * 4 + s for s in range(4)]
        others = [336 + rnd * 4 + s for s in range(4)]
        base = [0x21000 + rnd * 0x40 + s * 0x10 for s in range(4)]
        for r in rays + others:
            c.open(r, F(100))
        c.beat(*[cand(r, F(1), base[n] + 15, n, 3, "ignore", last=True) for n, r in enumerate(others)])
        for k in range(8):
            policy = "hold" if k in (3, 4) else "ignore"
            c.beat(*[cand(r, F(order[k]), base[n] + k, n, 3, policy) for n, r in enumerate(rays)])
        c.settle()
        c.results(*[res(r, base[n] + 4, TERMINATE, F(2)) for n, r in enumerate(rays)])
        c.wait(RESULT_SETTLE)
        c.results(*[res(r, base[n] + 3, ACCEPT, F(1)) for n, r in enumerate(rays)])
        c.beat(*[end(r) for r in rays])


# ---------------------------------------------------------------------------

def build():
    lines = []
    text = []
    for number, name, title, flush, fn in sorted(CASES):
        c = Case(number, name, title, flush)
        fn(c)
        hits = c.finish()
        lines.extend(c.lines)
        text.append(f"{number:2d} {name}: {title}")
        for h in hits:
            text.append(f"     hit ray {h.ray:3d} found {int(h.found)} terminated {int(h.terminated)} "
                        f"distance {h.dist:08x} primitive {h.prim:06x} instance {h.inst:05x}")
        text.append(f"     counters: {c.model.cand_count} candidates, {c.model.cull_count} culled on arrival, "
                    f"{c.model.hit_count} hits, ERROR {c.model.errors:x}")
    lines.append((word(OP_END), "end of cases"))
    header = "// Generated by model/cases.py from the reference model in model/hs_ref.py. Do not edit.\n"
    hex_text = header + "".join(f"{w:032x} // {note}\n" for w, note in lines)
    txt = ("Directed cases of the top-level testbench and the hits the reference model gives.\n"
           "Generated by model/cases.py. Do not edit.\n\n" + "\n".join(text) + "\n")
    return hex_text, txt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", metavar="DIR", help="write directed.hex and directed.txt into DIR")
    group.add_argument("--check", metavar="DIR", help="fail when the files in DIR are out of date")
    args = parser.parse_args()
    hex_text, txt = build()
    if args.write:
        with open(os.path.join(args.write, "directed.hex"), "w") as f:
            f.write(hex_text)
        with open(os.path.join(args.write, "directed.txt"), "w") as f:
            f.write(txt)
        print(f"wrote {len(hex_text.splitlines())} lines")
        return 0
    for name, want in (("directed.hex", hex_text), ("directed.txt", txt)):
        path = os.path.join(args.check, name)
        try:
            with open(path) as f:
                have = f.read()
        except OSError as e:
            print(f"cannot read {path}: {e}")
            return 1
        if have != want:
            print(f"{path} is out of date: run python3 model/cases.py --write {args.check}")
            return 1
    print("directed cases up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
