"""Transaction-level reference model of the hit shader scheduler, as seen at its ports."""

import copy
from dataclasses import dataclass

PENDING = 8
RAYS = 512

IGNORE, ACCEPT, TERMINATE, ILLEGAL = 0, 1, 2, 3

ERR_CAND_CLOSED = 0
ERR_OPEN_BUSY = 1
ERR_RESULT_FREE = 2
ERR_RESULT_BAD = 3

# candidate states while it holds a slot
QUEUED = "queued"
DISPATCHED = "dispatched"
DONE = "done"
DONE_TERM = "done_terminate"
CULLED = "culled"
FREE = "free"


class ModelError(Exception):
    pass


@dataclass
class Committed:
    dist: int
    inst: int = 0
    prim: int = 0
    found: bool = False

    def key(self):
        return (self.dist, self.found, self.inst, self.prim)


def beats(dist, inst, prim, committed):
    """Commit rule: does the hit (dist, inst, prim) replace the committed one."""
    if dist < committed.dist:
        return True
    return dist == committed.dist and committed.found and (inst, prim) < (committed.inst, committed.prim)


@dataclass
class Hit:
    ray: int
    found: bool
    terminated: bool
    dist: int
    prim: int
    inst: int

    def fields(self):
        return (self.ray, int(self.found), int(self.terminated), self.dist, self.prim, self.inst)


@dataclass
class Candidate:
    ray: int
    dist: int
    prim: int
    inst: int
    type: int
    seq: int
    tag: object = None
    state: str = None
    dispatched: bool = False
    culled_on_arrival: bool = False
    culled: bool = False
    resulted: bool = False


class Ray:
    def __init__(self, ray_id):
        self.id = ray_id
        self.state = "closed"
        self.end_seen = False
        self.committed = None
        self.search_ended = False
        self.live = []
        self.waiting = []
        self.seq = 0

    def busy(self):
        return len(self.live)


class Scheduler:
    """Applies port transactions one at a time, in the order given."""

    def __init__(self, pending=PENDING):
        self.pending = pending
        self.reset()

    def reset(self):
        self.rays = [Ray(r) for r in range(RAYS)]
        self.errors = 0
        self.cand_count = 0
        self.cull_count = 0
        self.hit_count = 0
        self.hits = []

    # ray open
    def open(self, ray, max_dist):
        r = self.rays[ray]
        if r.state != "closed":
            self.errors |= 1 << ERR_OPEN_BUSY
            return False
        r.state = "open"
        r.end_seen = False
        r.committed = Committed(max_dist)
        r.search_ended = False
        r.live = []
        r.waiting = []
        return True

    # candidate lane
    def candidate(self, ray, dist, prim, inst, shader_type, tag=None):
        self.cand_count += 1
        r = self.rays[ray]
        if r.state != "open" or r.end_seen:
            self.errors |= 1 << ERR_CAND_CLOSED
            return None
        c = Candidate(ray, dist, prim, inst, shader_type, r.seq, tag)
        r.seq += 1
        r.waiting.append(("cand", c))
        self._admit(r)
        return c

    # end lane
    def end(self, ray):
        r = self.rays[ray]
        if r.state != "open" or r.end_seen:
            self.errors |= 1 << ERR_CAND_CLOSED
            return False
        r.end_seen = True
        r.waiting.append(("end", None))
        self._admit(r)
        return True

    def _admit(self, r):
        while r.waiting:
            kind, c = r.waiting[0]
            if kind == "end":
                r.waiting.pop(0)
                r.state = "ended"
                continue
            if r.busy() >= self.pending:
                break
            r.waiting.pop(0)
            if r.search_ended or c.dist > r.committed.dist:
                c.culled_on_arrival = True
                c.state = FREE
                self.cull_count += 1
            else:
                c.state = QUEUED
                r.live.append(c)
        self._finish(r)

    # dispatch choice: the model lets any queued candidate go
    def dispatch(self, c):
        if c.dispatched:
            raise ModelError(f"candidate {c.prim:#x} of ray {c.ray} dispatched twice")
        if c.state not in (QUEUED, CULLED):
            raise ModelError(f"candidate {c.prim:#x} of ray {c.ray} dispatched in state {c.state}")
        c.dispatched = True
        if c.state == QUEUED:
            c.state = DISPATCHED

    # gather found the slot culled
    def drop(self, c):
        if c.state != CULLED or c.dispatched:
            raise ModelError(f"drop of candidate {c.prim:#x} in state {c.state}")
        r = self.rays[c.ray]
        self._free(r, c)
        self._admit(r)

    def drop_culled(self, ray):
        r = self.rays[ray]
        for c in list(r.live):
            if c.state == CULLED and not c.dispatched:
                self._free(r, c)
        self._admit(r)

    def result_free(self):
        self.errors |= 1 << ERR_RESULT_FREE

    def result_illegal(self):
        self.errors |= 1 << ERR_RESULT_BAD

    def result(self, c, action, rep):
        if action == ILLEGAL:
            self.errors |= 1 << ERR_RESULT_BAD
            return
        if c is None or c.state in (FREE, None):
            self.errors |= 1 << ERR_RESULT_FREE
            return
        r = self.rays[c.ray]
        if c.state in (DONE, DONE_TERM):
            raise ModelError(f"second result for candidate {c.prim:#x} of ray {c.ray}")
        c.resulted = True
        if c.state == CULLED:
            self._free(r, c)
            self._admit(r)
            return
        c.state = DONE
        if action in (ACCEPT, TERMINATE) and beats(rep, c.inst, c.prim, r.committed):
            r.committed = Committed(rep, c.inst, c.prim, True)
            if action == TERMINATE:
                c.state = DONE_TERM
            for o in r.live:
                if o is c:
                    continue
                if o.state in (QUEUED, DISPATCHED) and o.dist > rep:
                    o.state = CULLED
                    o.culled = True
                elif o.state == DONE_TERM and o.dist > rep:
                    o.state = DONE
        self._retire(r)
        self._admit(r)

    def _order(self, r):
        return sorted((c for c in r.live if c.state != CULLED), key=lambda c: (c.dist, c.seq))

    def _retire(self, r):
        while True:
            order = self._order(r)
            if not order or order[0].state not in (DONE, DONE_TERM):
                return
            head = order[0]
            terminating = head.state == DONE_TERM
            self._free(r, head)
            if terminating and not r.search_ended:
                r.search_ended = True
                for o in r.live:
                    if o.state in (QUEUED, DISPATCHED):
                        o.state = CULLED
                        o.culled = True

    def _free(self, r, c):
        r.live.remove(c)
        c.state = FREE

    def _finish(self, r):
        if r.state == "ended" and not r.live and not r.waiting:
            cm = r.committed
            if cm.found:
                hit = Hit(r.id, True, r.search_ended, cm.dist, cm.prim, cm.inst)
            else:
                hit = Hit(r.id, False, r.search_ended, cm.dist, 0, 0)
            self.hits.append(hit)
            self.hit_count += 1
            r.state = "closed"

    def snapshot(self):
        """Comparable summary of every ray and counter."""
        rays = []
        for r in self.rays:
            if r.state == "closed" and not r.live:
                continue
            cm = r.committed
            rays.append((r.id, r.state, r.end_seen, r.search_ended,
                         cm.key() if cm else None,
                         tuple(sorted((c.prim, c.state, c.dispatched) for c in r.live)),
                         len(r.waiting)))
        hits = tuple(sorted(h.fields() for h in self.hits))
        return (tuple(rays), hits, self.errors, self.cand_count, self.cull_count)

    def clone(self):
        return copy.deepcopy(self)


# Hit judgement from port order alone
#
# The block applies results within a few cycles of their handshake, and a
# candidate that waits for a slot is judged later still, so a trace fixes
# the order of results per ray but not where candidates fall between them.
# With every reported distance at or above its candidate distance, a result
# for a culled slot can never win the commit rule, so a ray whose search was
# not ended by a terminate must commit the best of all its results. A search
# ended by a terminate stops applying results; its hit must be the best of
# some prefix of the results in which a terminate still stands.


def apply_results(max_dist, results):
    """Yields (committed, standing terminates) after each result, in order."""
    cm = Committed(max_dist)
    standing = []
    for action, rep, cdist, cinst, cprim in results:
        if action in (ACCEPT, TERMINATE) and beats(rep, cinst, cprim, cm):
            cm = Committed(rep, cinst, cprim, True)
            standing = [t for t in standing if t <= rep]
            if action == TERMINATE:
                standing.append(cdist)
        yield Committed(cm.dist, cm.inst, cm.prim, cm.found), list(standing)


def best_of(max_dist, results):
    cm = Committed(max_dist)
    standing = []
    for cm, standing in apply_results(max_dist, results):
        pass
    return cm, standing


def judge_hit(max_dist, results, found, terminated, dist, prim, inst):
    """Returns (ok, best committed over every result, reason)."""
    best, standing = best_of(max_dist, results)
    actual = Committed(dist, inst if found else 0, prim if found else 0, bool(found))
    if not found and (prim != 0 or inst != 0):
        return False, best, "no hit found but primitive or instance not zero"
    if not terminated:
        if actual.key() != best.key():
            return False, best, "committed hit is not the best result"
        if standing:
            return False, best, "a winning terminate was never demoted but the hit is not terminated"
        return True, best, ""
    for cm, stand in apply_results(max_dist, results):
        if stand and cm.found and cm.key() == actual.key():
            return True, best, ""
    return False, best, "no prefix of the results ends the search with this hit"
