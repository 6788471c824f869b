R17 Revision 2's edit in metal alone
====================================

Revision 2 was made on revision 1's routed database (``make rev2-layout``,
``flow/rev2.tcl``) in four tries, each judged by sign-off's frozen, slack,
electrical and equiv checks (``signoff run signoff/meander_rev2.toml --only
...``) on the scratch build of the working tree. The last try is the one
committed in 986544b and signed off in R18. Each try took under a minute to
edit and route, and about four minutes to judge.

.. list-table::
   :header-rows: 1

   * - Try
     - Edit
     - Setup, slow (ns)
     - Result
   * - 1
     - copy flops renamed after the RTL register, compare pins moved to the
       copy or to a spare inverter beside them, multiplexers fed from the
       register file's net, unloaded tie nets removed
     - +0.372
     - frozen: 32 renamed flops read as removed and added in the clock
       tree; goals: 78 cells changed, 14 of them tie cells left without a
       net; capacitance: ``u_registers.fade_floor[10]`` 318.8 fF and
       ``fade_floor[13]`` 311.8 fF, limit 300
   * - 2
     - names kept, no net removed; the cut moved up the old buffer and
       inverter tree to the last cell whose whole fan-out lies in the unit
     - +0.110
     - frozen and goals pass; the compare now runs through the old tree's
       inverters, which sit between the register file and the compare:
       ``spare_grid_9_2_14/Q`` drives 180 fF (1.11 ns) to
       ``u_engine0.u_phase._08170_``, which drives 176 fF (1.02 ns);
       capacitance still over on two bits
   * - 3
     - cut at the compare pins again, and the old tree's cells left without
       a load tied to a nearby tie-low net, so that the register file's net
       sheds their wires
     - +0.235
     - capacitance over on three bits (333 fF): the register file's flop now
       drives the two engines' multiplexers, 1,100 to 1,700 um away, alone
   * - 4
     - as 3, with one spare BUF2 per register file bit, chosen near the
       register file, driving both engines' multiplexers
     - +0.332
     - every check of the subset passes

The fourth try uses 130 spares and adds, removes, resizes and moves no cell:
32 flops, 32 MUX2, 30 inverters, 10 NOR2, 4 NAND2, 2 AND2 and 20 BUF2. It
ties off 27 cells of the old fade-floor trees and reroutes 286 nets (the
frozen check's count; the edit's own record lists 268 nets that it touched,
before the router's neighbours). No antenna, router or DRC violation was
found after the incremental detailed route, so no wire needed mending.
``runs/rev2_edit.png`` marks the used spares.

Copy flops
----------

Engine 1's ``datapath_clk`` branch held 13 free spare flops. The edit takes
the three nearest grid flops of another branch, outside both phase units,
and moves their clock pin onto the nearest leaf of engine 1's branch with
fewer than eight sinks. Their cells, places and scan pins are unchanged:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Clock pin moved to
   * - ``spare_grid_8_6_14``
     - ``sg13g2_sdfrbpq_1``
     - 1481.28, 1175.58
     - ``clknet_leaf_26_g_engine1_u_engine1_u_phase__00065_``
   * - ``spare_grid_9_7_13``
     - ``sg13g2_sdfrbpq_1``
     - 1642.56, 1353.24
     - ``clknet_leaf_32_g_engine1_u_engine1_u_phase__00065_``
   * - ``spare_grid_9_7_14``
     - ``sg13g2_sdfrbpq_1``
     - 1661.28, 1353.24
     - ``clknet_leaf_69_g_engine1_u_engine1_u_phase__00065_``

The copies lie 355 to 769 um from engine 0's compare and 350 to 754 um from
engine 1's: engine 0's in the grid clusters of rows 1 and 2 and one at its
reference store site, engine 1's in rows 6 and 7 and one at its site. The
worst clock slew of the layout is now at ``spare_grid_9_7_13/CLK``, 70.3 ps
against 150.

Worst paths
-----------

The three worst setup paths at the slow corner all start at engine 0's copy
of bit 8 (``spare_grid_11_1_13``, 533 um from the compare) and run through
its spare inverter and the compare into revision 1's lane-write registers:

::

   spare_grid_11_1_13/Q (sg13g2_sdfrbpq_1)        253.9 fF  1.407 ns  3.378
   spare_grid_11_6_5/Y (sg13g2_inv_1)             135.5 fF  1.563 ns  4.941
   u_engine0.u_phase._08187_ ... _12033_ (compare)               6.587
   spare_u_unwrap_u_store_3/Y (sg13g2_nand2_1)    168.4 fF  1.474 ns  8.061
   spare_u_engine0_u_phase_u_reference_26/X (sg13g2_mux2_1)      8.680
   u_engine0.u_phase.lane_writes[2]/D    slack +0.332 ns

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
   * - ``spare_grid_11_1_13`` (copy bit 8, engine 0)
     - ``u_engine0.u_phase.lane_writes[2]``
     - +0.332
   * - ``spare_grid_11_1_13``
     - ``u_engine0.u_phase.lane_writes[1]``
     - +0.345
   * - ``spare_grid_11_1_13``
     - ``u_engine0.u_phase.lane_writes[0]``
     - +0.350

Revision 1's worst path (``u_unwrap.stage_hold`` to ``write_data[31]``) is
now fifth at +0.375 ns. The register file's paths end at the copies' D inputs
with a whole cycle and do not appear among the 25 worst. The worst hold path
at the fast corner is revision 1's, ``g_engine1...u_window.table_data_register[1]``
into the window table SRAM's data pin, +0.035 ns; at the slow corner it is
``u_unwrap.write_data[10]`` into the unwrap store, +0.195 ns.

Not checked
-----------

The capacitance of the copy nets (up to 254 fF on a flop that may drive
300 fF) leaves little room for a later fix that loads them. The flow's
report and sign-off agree on the edit's slack within 0.08 ns (+0.41 in the
flow's global-route estimate). The tries were judged on the subset above
only; R18 runs every check.
