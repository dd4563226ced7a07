First placement of the partitions
=================================

Both partitions of the first complete RTL (commit 613ebb1) were taken through
placement with ``make place-ray_slice`` and ``make place-batch_partition``:
synthesis at the WC corner, the scan swap to SDFH after the floorplan, chains
stitched by location after global placement, timing-driven global placement,
repair and detailed placement, with the slow and fast corners loaded.

The first slice run failed its own timing target by a small margin on paths
that should not exist in functional mode:

.. code-block:: text

   -6.5    14  (top)   u_admission   scan_en -> u_admission.u_side.entry[587]$_DFF_P_/SE

``scan_en`` is held at 0 in functional mode, so the functional SDC now sets it
by case analysis there. The flow itself leaves ``scan_en`` free (the SDC reads
``SCAN_ENABLE_FREE``) and marks it a false path for setup only, so that hold
repair still covers the scan-in checks. Shift mode times ``scan_en`` at 10 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Hold WNS (ps), before repair
     - Utilization
     - Scan
   * - ``ray_slice``, first run
     - -6.5 (``scan_en``)
     - not read
     - 54.9% at the floorplan
     - 5,762 flops, not stitched
   * - ``ray_slice``, with case analysis
     - +114.2
     - -7.4
     - 50.7%
     - 16 chains of 347 to 361
   * - ``batch_partition``
     - +6.9
     - -2.2
     - 50.0%
     - 32 chains of 466 to 495

Both met the trial target of -59 ps with room. The batch partition's worst
paths are the ready-queue intake and the result router (about 17 levels of
logic). Neither clock tree, routing nor hold repair was run in these runs.
