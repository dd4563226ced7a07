Placement of the top, revision A
================================

The top of revision A was placed (``make place-top-A``) with the floorplan of
``flow/hit_scheduler/floorplan.py``: a die of 522.720 x 261.360 um, the four
slices in a row over the batch partition, the candidate distribution in a
32.4 um strip along the north edge, and the east strip of revision B
(x from 470.448 um) holding only top-level rows and the east pins. The
partitions were placed from stand-in views (LEF and Liberty of the right size
and ports, written under build/ only), because the partitions' own views were
not ready, so every path into or out of a partition is an estimate.

.. code-block:: text

   detailed place report_tns      tns max 0.00
   detailed place report_wns      wns max 0.00
   detailed place report_worst_slack   worst slack max 60.11
   instances 23,416

The worst reported path is the held read data of the register handshake into
the fabric domain, which is bounded by its maximum delay of 1.176 ns rather
than by a period. Revision B was still placing when this was recorded, so the
comparison of the two revisions' pins has run on its small test cases only.
The top has not been placed against the partitions' real views, whose outlines
are now final (slice 100.656 x 159.840 um, batch partition 422.064 x 51.840 um).

Final runs of both revisions
----------------------------

Later runs of the same flow, with setup repair on a legalized placement and the
hit collector's buffers fenced, placed both revisions against the same
stand-in views: revision A at +27.3 ps and revision B at +24.3 ps, TNS 0. The
worst paths are the hit collector's arbitration into its edge queue (A) and the
edge queue's read mux into ``hit_inst`` (B). ``make check-top-revisions`` on
the two placed databases compared 362 north, 1,096 south and 372 west pins
with no difference and 89 east pins in order, and found nothing of B in the
strip.
