R05 Clock tree and first routed layout
======================================

The netlist of 77,460 cells (commit 7db1ace and later, the same netlist at
73ff536) went through the clock tree, routing and the final stage for the
first time. The tree needed two tries before it met its targets, measured by
``scripts/clock_tree_report.tcl`` over all 10,935 register and SRAM clock pins
of ``core_clk`` and ``axil_clk`` at the slow corner.

.. list-table::
   :header-rows: 1

   * - Try
     - Tree settings
     - Insertion
     - Skew
     - Setup WNS
     - Hold buffers
   * - E0
     - cluster 8, buffers every 100 um, no skew bound
     - 3.347 ns
     - 0.964 ns
     - +0.003 ns
     - 456
   * - E1
     - skew bound 0.45 ns, no buffer distance
     - 2.720 ns
     - 0.823 ns
     - +0.37 ns
     - 587
   * - Final
     - skew bound 0.25 ns
     - 2.105 ns
     - 0.380 ns
     - +0.656 ns
     - 931

In E0 the tree builder traded skew for setup slack. It clocked the SRAMs at
2.38 ns against 3.35 ns at engine 1's FFT registers, and the 100 um buffer
distance made the tree 27 to 40 levels deep. In E1 the SRAMs still sat at 1.90
to 2.20 ns and the framer, register file and lockup latches at 2.6 to 2.7 ns.
A bound of 0.25 ns, which includes the builder's reserve for routing, left the
routed tree at 0.38 ns of skew. The script fails at a skew limit of 0.01 ns
(``make check-clock-tree-bad``).

With the final tree, global routing ended without overflow after 15 extra
iterations (35% of Metal2 used, 29% of Metal3, 24% of Metal4, 16% of Metal5).
Detailed routing went from 595 violations to 0 in four iterations, and
antenna repair left none. Signal wire is 3.97 m, with 671,131 vias. Standard
cells take 1.449 mm2 (89,694 cells without fill) beside 1.035 mm2 of macros,
63.9% of the 2,413 x 1,610 um core. The whole flow from the netlist to GDS
takes 1 min 55 s on four threads.
