"""Self-tests of the reference model on the cases the design review worked through."""

import os
import struct
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from hs_ref import (ACCEPT, IGNORE, TERMINATE, ILLEGAL, CULLED, Scheduler, judge_hit, PENDING)


def F(x):
    return struct.unpack(">I", struct.pack(">f", x))[0]


class Ray:
    """Opens one ray and sends candidates, dispatching each at once."""

    def __init__(self, model, ray=5, max_dist=F(100)):
        self.m = model
        self.ray = ray
        self.c = {}
        model.open(ray, max_dist)

    def cand(self, name, d, inst=0, prim=None, dispatch=True):
        c = self.m.candidate(self.ray, F(d), prim if prim is not None else len(self.c) + 1, inst, 0, name)
        self.c[name] = c
        if dispatch and c is not None and c.state == "queued":
            self.m.dispatch(c)
        return c

    def res(self, name, action, rep=None):
        c = self.c[name]
        self.m.result(c, action, F(rep) if rep is not None else c.dist)

    def end(self):
        self.m.end(self.ray)

    def hit(self):
        hits = [h for h in self.m.hits if h.ray == self.ray]
        return hits[-1] if hits else None


class CommitAndCull(unittest.TestCase):
    def test_reported_distance_does_not_move_the_order_key(self):
        m = Scheduler()
        r = Ray(m)
        r.cand("a", 2)
        r.cand("b", 4)
        r.cand("c", 6)
        r.res("b", TERMINATE, 7)
        r.cand("d", 5)
        r.res("a", IGNORE)
        self.assertEqual(r.c["c"].state, CULLED)
        self.assertEqual(r.c["d"].state, CULLED)
        r.res("c", ACCEPT, 6)
        r.res("d", ACCEPT, 5)
        r.end()
        h = r.hit()
        self.assertEqual((h.found, h.terminated, h.dist), (True, True, F(7)))

    def test_terminate_with_held_results_behind_it(self):
        m = Scheduler()
        r = Ray(m)
        r.cand("a", 1)
        r.cand("b", 2)
        r.cand("c", 3)
        r.res("b", IGNORE)
        r.res("c", ACCEPT, 3)
        r.res("a", TERMINATE, 1)
        r.end()
        h = r.hit()
        self.assertIsNotNone(h)
        self.assertEqual((h.terminated, h.dist, h.prim), (True, F(1), r.c["a"].prim))

    def test_terminated_ray_culls_later_candidates(self):
        m = Scheduler()
        r = Ray(m)
        r.cand("a", 8)
        r.res("a", TERMINATE, 8)
        c = r.cand("b", 3)
        self.assertTrue(c.culled_on_arrival)
        self.assertEqual(m.cull_count, 1)

    def test_terminate_order_does_not_change_the_hit(self):
        outcomes = []
        for first in ("accept", "terminate"):
            m = Scheduler()
            r = Ray(m)
            r.cand("a", 3, prim=10)
            r.cand("b", 5, prim=11)
            steps = [("a", ACCEPT, 3), ("b", TERMINATE, 5)]
            if first == "terminate":
                steps.reverse()
            for name, action, rep in steps:
                r.res(name, action, rep)
            c = r.cand("c", 2, prim=12)
            self.assertFalse(c.culled_on_arrival)
            r.res("c", IGNORE)
            r.end()
            h = r.hit()
            outcomes.append((h.found, h.terminated, h.dist, h.prim))
        self.assertEqual(outcomes[0], outcomes[1])
        self.assertEqual(outcomes[0], (True, False, F(3), 10))

    def test_tie_breaks_by_instance_then_primitive(self):
        m = Scheduler()
        r = Ray(m)
        r.cand("a", 4, inst=9, prim=1)
        r.cand("b", 4, inst=3, prim=7)
        r.cand("c", 4, inst=3, prim=5)
        for name in ("a", "b", "c"):
            r.res(name, ACCEPT, 4)
        r.end()
        self.assertEqual(r.hit().prim, 5)

    def test_equal_to_maximum_distance_commits_nothing(self):
        m = Scheduler()
        r = Ray(m, max_dist=F(5))
        self.assertTrue(r.cand("a", 6).culled_on_arrival)
        r.cand("b", 5)
        r.res("b", ACCEPT, 5)
        r.end()
        self.assertFalse(r.hit().found)

    def test_full_ray_waits_and_its_end_stays_behind(self):
        m = Scheduler()
        r = Ray(m)
        for k in range(PENDING + 2):
            r.cand(k, 1 + k)
        self.assertEqual(m.rays[5].busy(), PENDING)
        r.end()
        self.assertEqual(m.rays[5].state, "open")
        for k in range(PENDING):
            r.res(k, IGNORE)
        for k in range(PENDING, PENDING + 2):
            m.dispatch(r.c[k])
            r.res(k, IGNORE)
        self.assertFalse(r.hit().found)

    def test_errors(self):
        m = Scheduler()
        m.candidate(7, F(1), 1, 0, 0)
        m.open(8, F(1))
        m.open(8, F(2))
        m.result_free()
        m.result_illegal()
        self.assertEqual(m.errors, 0xF)


class Judge(unittest.TestCase):
    def test_best_of_all_results_without_terminate(self):
        results = [(ACCEPT, F(5), F(5), 1, 10), (ACCEPT, F(3), F(3), 2, 11), (IGNORE, 0, F(4), 3, 12)]
        ok, best, _ = judge_hit(F(100), results, True, False, F(3), 11, 2)
        self.assertTrue(ok)
        ok, _, _ = judge_hit(F(100), results, True, False, F(5), 10, 1)
        self.assertFalse(ok)

    def test_terminated_hit_must_be_a_prefix(self):
        results = [(TERMINATE, F(5), F(5), 1, 10), (ACCEPT, F(6), F(6), 2, 11)]
        ok, _, _ = judge_hit(F(100), results, True, True, F(5), 10, 1)
        self.assertTrue(ok)
        ok, _, _ = judge_hit(F(100), results, True, False, F(5), 10, 1)
        self.assertFalse(ok)

    def test_demoted_terminate_leaves_no_terminated_hit(self):
        results = [(TERMINATE, F(5), F(5), 1, 10), (ACCEPT, F(3), F(3), 2, 11)]
        ok, _, _ = judge_hit(F(100), results, True, False, F(3), 11, 2)
        self.assertTrue(ok)
        ok, _, _ = judge_hit(F(100), results, True, True, F(3), 11, 2)
        self.assertFalse(ok)

    def test_no_hit(self):
        ok, _, _ = judge_hit(F(9), [(IGNORE, 0, F(1), 0, 1)], False, False, F(9), 0, 0)
        self.assertTrue(ok)
        ok, _, _ = judge_hit(F(9), [(IGNORE, 0, F(1), 0, 1)], False, False, F(9), 1, 0)
        self.assertFalse(ok)


if __name__ == "__main__":
    unittest.main()
