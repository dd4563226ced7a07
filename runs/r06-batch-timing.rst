Batch partition timing
======================

The rate-carrying RTL of the batch partition placed at -209.9 ps (run record:
Placement of the rate-carrying RTL). Four RTL changes followed, in the order
the path classes were listed there, and the partition was placed again with
``make place-batch_partition PARTITION_CORES=4``.

Changes
-------

* Reset. ``rst_n`` is registered at the partition edge and again in each unit,
  ten flops in all, each with a few hundred flops behind it. The copies carry
  ``keep`` because synthesis merges equal registers. The logic now enters and
  leaves reset two cycles after the partition's ``rst_n``.
* Output ports. ``disp_valid``, ``disp_last`` and ``res_ready`` had also fed
  the logic behind them. Each now has an internal copy, so every port flop
  drives only its port.
* Inputs. ``ready_*``, ``gather_req_credit``, ``cfg_run`` and
  ``cfg_flush_cycles`` go straight into a flop. The receiving FIFO of each
  ``ready_`` link drops from 8 to 7 entries, as the 8 credits cover the FIFO and
  the head. ``disp_ready``, ``res_*`` and ``gather_rsp_*`` keep logic ahead of
  their first flop (specification, Partition budgets).
* Flush markers. Each slice has a marker register, and searches start from
  those registers only, so no slice's heads wait on another's in one cycle.
  The one-hot beat select became an encoded one to stay inside the scan
  chains' 500 flops.

A first version of the marker path without a bypass dropped the workload to
1,494 candidates per 1,000 cycles. The direct path from the input register to
the marker register, and leaving the search's first cycle open to handles,
brought it back.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps, ideal clocks)
   * - Before (commit dd3a34d)
     - -209.9
     - -17,463.9
     - -3.7
   * - Intermediate RTL
     - +1.2
     - 0
     - -2.1
   * - Final RTL (commit 6d1c257, pins before the fix below)
     - -19.7
     - -19.7
     - -2.5
   * - Final RTL, pins fixed (commit 6d1c257)
     - -2.5
     - -9.9
     - not read

Before and after, worst paths at the slow corner:

.. code-block:: text

   before
   -209.9  12  (top)      u_queue  rst_n -> u_queue.beat_lane_valid[0]/D
   -110.9   5  u_gather   (top)    u_gather.gather_req_row[29] -> gather_req_row[29]
   after (pins before the fix)
    -19.7   4  u_dispatch (top)    g_output_lane[6].dist_q[1]/QN -> disp_dist[193]
      2.9   7  (top)      u_gather gather_rsp_inst[130] -> g_response[3]...entry_q[10]/D
      5.0  20  u_intake   u_intake g_slice[1].in_flush -> g_slice[1].u_fifo.entry[79]/D

The last failing path in the run before the pin fix is a port net: the flow's
port buffer sits far from its pin and drives 60.9 fF, which takes 263 ps on
that net alone.

The link pins of the batch partition were found in the wrong zones during
this work: a bus came from ``get_ports`` most significant bit first, so slice
``s``'s share of each link port lay under slice ``3 - s``. The pin placement procedure now
shares out from bit 0 and keeps each zone's order as the slices have it, and
the last row is the placement with the pins under their own slices.

The workload figure is 1,528 (seed 1) and 1,539 (seed 11), every bench run
passes, and ``make batch-test`` passes its ten cases. The partition has 56,244
cells after synthesis (55,758 before) and 15,962 scan flops in 32 chains of
493 to 499. Utilization at placement is 50.1% of the rows.

Not done here: the clock tree, routing and hold repair, and the placement
against the top's real loads. Flat timing at placement showed the dispatch
outputs driving about 54 fF of top-level wire through the partition's own
buffer, which the partition's 4 fF load budget does not see (an estimate).
