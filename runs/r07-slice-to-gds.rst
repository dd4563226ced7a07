Ray slice to GDS
================

The slice (RTL of commit 7fe0cc8, flow of commit ce8333e) was taken from its
placement through the clock tree, routing, fill and GDS with ``make
final-ray_slice`` (8 threads for detailed routing), and its views of three
corners were written with ``make abstract-ray_slice``.

Flow
----

The SRAM clock pins are taken off the clock net before the tree is built and
hung on the nearest ungated leaf of the register tree after it, so that the
tree builder does not put the ten SRAMs on a macro tree of their own. Timing
repair waits for the post-tree hook, which reads the constraints again with
the tree built. Clock wires are estimated on M5. Hold repair runs at both
corners with a margin of 8 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Parasitics
   * - Placement (run record: Placement of the rate-carrying RTL)
     - +77.6
     - 
     - 
     - estimated, ideal clocks
   * - Clock tree
     - +37.4
     - +17.8
     - +7.2
     - estimated
   * - Global route
     - +4.9
     - met
     - met
     - global routes
   * - Final, extracted for each corner
     - +1.3
     - +17.0
     - -1.2 (2 endpoints)
     - extracted

Global routing ended with no overflow on M2 to M6 (M3 the fullest at 46.9%),
and detailed routing with no violation and no antenna violation. Setup at FF
is +271.3 ps.

.. code-block:: text

   setup slow   WNS      1.3 ps  TNS        0.0 ps  failing 0
   hold  slow   WNS     17.0 ps  TNS        0.0 ps  failing 0
   setup fast   WNS    271.3 ps  TNS        0.0 ps  failing 0
   hold  fast   WNS     -1.2 ps  TNS       -2.1 ps  failing 2
     281.5         network latency u_cand_queue.entry[444]$_DFF_P_/CLK
             460.3 network latency u_memories.g_pair[3].u_dist.u_macro/rclk

The slice holds 43,843 cells (7,350 flops, 24 clock gates, 8,416 buffers,
25,708 logic cells, 2,345 taps) and 10 SRAMs. Hold repair added 1,714 buffers
after the tree and 104 at global route. SLVT is 5.4% of the cells. Utilization
after routing is 57.9% of the rows against the 54% target, which the project's
floorplan check fails (it allows 52 to 56% in the routed block).

Registers see 281 to 375 ps of insertion delay at SS (about 94 ps of skew) and
157 to 212 ps at FF. The SRAM clock pins come as late as 460 ps at SS, because
two of them hang on a leaf 42 to 45 um away. That lateness causes the hold
miss at FF, on the read address of distance SRAM 1.

Run times on 8 threads with the machine loaded: clock tree 4.4 minutes, global
route 11, detailed route 92, fill, final report and GDS 6, views 3.5.

Sign-off
--------

``make signoff-ray_slice`` (the whole run, both modes and every corner, 4
jobs) passed lock, design, bench, coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, antenna, power, ir, lvs,
corners, parasitics, sdc, constrained and exceptions. Gate-level simulation of
the synthesized and the final netlist took 40 minutes of the run. These stay
open:

.. code-block:: text

   routing     rules/Corner_Spacing/M3  _06329_ and net5482 at 27.747 55.287 um
   drc         rule/M3.S.6  1 at (27.75, 55.29)
   slack       hold/func/FF  -0.000934 ns  u_gather.entry[46] -> u_dist.u_macro/raddr_in[3] (also shift)
   clocks      slew/func/TT  114.95 ps (at most 60)  21 of 7350 pins over (also shift)
   electrical  slew/func/SS  5 pins over, worst 0.3494 ns (at most 0.32); port_buffers: 15 scan_out ports
   record      no row in runs/signoff.csv

The hold miss comes from the late SRAM clock above. The clock slew is one
overloaded leaf of the BUFx12 tree. The 15 ``scan_out`` ports have no buffer
because the chains are stitched after the flow has buffered the ports. The
repairs follow as a scripted ECO on the routed database (``make
eco-ray_slice``), judged by a run of its own.
