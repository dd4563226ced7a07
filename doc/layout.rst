Layout pictures
===============

The routed top of revision A's fifth build, routed at 579fbac against the routed views of
both partitions (``make picture-top-A``, drawn by ``scripts/layout_picture.py`` from its
final DEF). M5 is blue, M6 red and M7 green, and the partition outlines are grey. The slice
row sits above the batch partition, the north strip runs along the top edge, the link
channel lies between the two rows and the hit collector's column is at the east edge (run
record: Top, fifth build of both revisions).

.. image:: images/top_routed_A.png

The routed batch partition of the new layout (RTL of 406241e), its third ECO round
(``eco3``), the hand-off (``make picture-batch_partition``; run record: The batch
partition's second and third ECO rounds, and the tops against them). M4 is blue, M5 red and
M6 green, power straps included. M6 carries the long east-west links over most of its
width.

.. image:: images/batch_partition_routed.png

The routed slice of the new layout (RTL of 406241e), its ECO variant, the hand-off
(``make picture-ray_slice`` at e52d6bc; run record: New layout, the batch partition's ECO
route and the tops). M4 is blue, M5 red and M6 green, power straps included. The top's
picture above is of an earlier build; the README's head shows revision A of the new layout.

.. image:: images/ray_slice_routed.png
