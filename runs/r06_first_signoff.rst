R06 First whole sign-off run
============================

The whole sign-off command ran on the routed layout of R05 in 92 minutes and
ended in SIGNOFF FAIL with 28 checks passed. The two failures were outside the
layout:

::

   FAIL  structure  16 latches not listed under [[allow]] what = "latch":
                    scan_lockup_0, scan_lockup_1, ...
                    22 unread inputs not listed under [[allow]] what = "unread_input":
                    s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], ...
   ERROR record     runs/signoff.csv has no row for meander

The latches are the lockup latches of the scan stitching, and the unread
inputs are the AXI4-Lite byte offset and the data and strobe bits above bit
15, which no register holds. Both are intended and are now listed in
``signoff/meander.toml`` with their reasons. The record comes from a run with
``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional mode, slow / typical / fast
     - +0.570 / +2.369 / +2.653 ns
   * - Hold slack, functional mode, slow / typical / fast
     - +0.185 / +0.118 / +0.044 ns
   * - Hold slack, shift mode, fast
     - +0.043 ns
   * - Clock latency and skew (registers)
     - 2.03 ns, 0.236 ns
   * - Port skew, clock slew
     - 0.075 ns, 62 ps
   * - Router violations, DRC markers, LVS
     - 0, 0, pass
   * - Static IR drop, VDD and VSS
     - 0.105%, 0.076%
   * - Power (workload)
     - 129.2 mW
   * - Coverage, lines and branches
     - 99.1%, 98.8%

The bench, gate-level simulations, coverage, mutants, equivalence, crossings,
antennas and goals passed. The project's own checks on the same netlist: the
scan shift passes through all 17 chains, no control output is unknown after
reset, and idle standard-cell power is 4.56% of full load (limit 15%).
