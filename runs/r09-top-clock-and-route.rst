Top clock tree and global route
===============================

Revision A of the top was taken through placement, its own clock trunk and
global routing twice: first against stand-in views of both partitions, then
against the routed slice's views (``make abstract-ray_slice`` at ce8333e) and
a stand-in of the batch partition's 60.48 um outline that carries the slice's
clock figures. Both runs used the flow of ``flow/hit_scheduler`` on 4 threads.

Clock
-----

The trunk starts at the southwest corner and runs in the link channel. The
first run had seven BUFx24 stages to slice 3 and branches of matched length;
the second has four stages, one every 113 um over the 453 um to slice 3's
clock pin, and every other side (partitions, the top's register taps, clock
gates) hangs off the trunk where it passes and is padded to the latest side.
Clock gates whose registers spread more than 110 um are cloned, which keeps
the gated trees at a depth of two to three.

.. list-table::
   :header-rows: 1

   * - Point (SS, placement estimate)
     - First run (stand-in views)
     - Second run (slice views)
   * - Slice clock pins before balancing (ps)
     - 352 to 367
     - 145, 208, 273, 324
   * - Every clock side after balancing (ps)
     - 639 to 679
     - 653 to 709
   * - Insertion to the slices' registers (ps)
     - about 680
     - about 730 to 780 (pins 334 to 388 plus the slice's own 232 to 392)
   * - Hold buffers after the tree
     - 3,667 reported
     - 11,482
   * - Setup / hold after repair (ps)
     - -5.4 / -17.3
     - +2.2 / +10.3

With the clock entering at the southwest corner, slice 3's pin alone is
about 330 ps away, so the 595 ps limit across the hierarchy needs the slice's
own tree at about 265 ps or less, where it is 392 ps today. The slice's own
spread (about 160 ps including its SRAM clock pins) is already over the
100 ps skew limit. Neither figure can be met by the top alone.

Global route
------------

The first run's global route left 3,188 overflowed edges, 2,656 of them on M7
over the batch partition: placement had put scan-net buffers on the rows south
of the batch partition, whose nets then crossed it vertically. The second run
blocks placement on those rows except two windows at the partition's port
rows, and removes the 70 taps that land under the blockages. M7 is then clean,
but 1,281 edges overflow in the windows themselves (M6 1,166, M4 61, M2 54),
where about 600 ``disp_`` and ``res_`` port buffers crowd. The incremental
route after design repair stopped with GRT-0232, and detailed routing was not
started.

The next change we would make is to double the rows under the batch partition
from 4.32 to 8.64 um, taking the height from the north strip (23.76 to
19.44 um, its minimum being 16.2 um), which moves every partition and changes
both revisions' outlines inside the same die.

Scan ports in functional mode
-----------------------------

In functional mode ``scan_en`` is held at 0, so nothing entering on
``scan_in`` is captured. The kit's scan flop has a setup arc from its scan
input that does not depend on the enable, so case analysis alone leaves the
path from ``scan_in`` to a slice-3 scan flop timed (about 1,036 ps). The
functional constraints carry a setup-only false path from ``scan_in`` and to
``scan_out`` with that reason; hold stays checked, and ``shift`` mode times
these paths at 10 ns.

Placement
---------

Against the routed slice's views and the batch partition's stand-in, revision
A placed at +120.4 ps and revision B at +18.6 ps (``make place-top-A``,
``make place-top-B``, ideal clocks), and the revision check passed on the two
placed databases:

.. code-block:: text

   A: die (0.0, 0.0, 522.72, 261.36), B: die (0.0, 0.0, 470.448, 261.36), strip from x = 470.448
   pins compared: north 362, south 1096, west 372, east 89 by order; B objects read: 21718 instances, 89240 wires
   check_revisions: PASS

What failed or was not checked
------------------------------

Revision B was not run past placement, so the revision check on routed
layouts was not run. No final database or GDS of the top exists, so a whole
sign-off run of the top can judge only its function and constraint items. Every
figure here is a placement estimate against views, and the batch partition's
view is a stand-in.
