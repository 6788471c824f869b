R12 Sign-off of both revisions
==============================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
2ddb060. It rebuilt the base layout from synthesis (spare flops in the
chains, the widened spare mix), made the late change on it, and ran the whole
sign-off command on both revisions, then the project's own checks on both
layouts. The two sign-off runs first went side by side with two separate runs
of the kit's extra DRC rules, and the late change's run was killed when the
machine ran out of memory. It was started again alone and passed. The
figures went into ``runs/signoff.csv``.

::

   SIGNOFF PASS meander: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS meander-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed      (meander-eco)
           note: clock_tree: frozen.except allows 46 changes
   PASS  goals        4 of 4 items passed      (meander-eco: eco_instances = 30, at most 300)

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Late change
   * - Setup slack, slow corner (func)
     - +0.554 ns
     - +0.416 ns
   * - Hold slack, fast corner (both modes)
     - +0.053 ns
     - +0.053 ns
   * - Hold slack, slow corner (func)
     - +0.183 ns
     - +0.183 ns
   * - Setup slack, shift mode (40 ns)
     - +11.66 ns (reset paths), +17.45 ns on ``core_clk``
     - +11.66 ns, +17.45 ns
   * - Static IR drop, VDD and VSS
     - 0.107%, 0.081%
     - 0.107%, 0.081%
   * - Power on the workload
     - 131.6 mW
     - 131.7 mW
   * - Placed cells, utilization
     - 89,112, 63.95%
     - 89,119, 63.95%
   * - Cells added, moved, removed (frozen check)
     - n/a
     - 30, 0, 170
   * - Coverage, lines and branches
     - 99.1%, 98.8%
     - 99.1%, 98.8%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The 170 removed cells are filler cells that the edit's legalization
replaced beside the new and used cells. The frozen check counts the 23 spare
flops that the edit renamed as added, with the 7 new cells.

A first attempt at commit 910acb3, with ``--release`` and ``--record``
together, stopped at once, because sign-off writes the record in a run of its
own. Its own checks then found the base layout's chain 15 broken:

::

   FAIL chain 15: g_engine1...u_cordic.g_stage[11].u_stage.out_x[5] does not follow spare_u_engine1_u_phase_u_reference_59
   SCAN FAIL

Timing-driven placement had put a buffer between a flop and its chain
successor, so moving the SCD loads of the flop's output missed the successor,
and four spare flops hung on a dead branch. The spare now takes over its
neighbour's own SCD pin (commit 2ddb060), and both layouts passed the
floorplan, clock tree and scan shift checks on a scratch rebuild before this
run.

Worst paths
-----------

Setup at the slow corner, functional mode:

.. list-table::
   :header-rows: 1

   * - Revision
     - Start
     - End
     - Slack
     - Largest stage
   * - Base
     - ``g_engine1...u_window.out_position[0]``
     - ``g_engine1...u_fft.twiddle512[2]``
     - +0.554
     - NAND4 of the twiddle address decode, 0.93 ns
   * - Base
     - ``u_engine0.u_fft.twiddle128[4]``
     - ``u_engine0.u_fft.u_multiplier128.imag_by_real[30]``
     - +0.657
     - the multiplier's partial products
   * - Base
     - ``g_engine1...u_fft.stage6_register[29]``
     - ``g_engine1...u_fft.u_multiplier32.imag_by_imag[30]``
     - +0.673
     - the multiplier's partial products
   * - Late change
     - ``u_unwrap.stage_hold``
     - ``u_unwrap.write_data[31]``
     - +0.416
     - the difference multiplexer (a spare MUX2), 0.47 ns
   * - Late change
     - ``g_engine1...u_window.out_position[0]``
     - ``g_engine1...u_fft.twiddle512[2]``
     - +0.554
     - as in the base
   * - Late change
     - ``u_unwrap.stage_hold``
     - ``u_unwrap.write_data[30]``
     - +0.623
     - the difference multiplexer

In shift mode the worst setup paths are the reset paths from ``core_rst_n``
(+11.66 ns) and, on ``core_clk``, the paths from the lockup latches
``scan_lockup_3``, ``_7`` and ``_6`` (+17.45 to +17.55 ns), in both
revisions. The worst hold path at the fast corner is the same in both modes
and both revisions: ``g_engine1...u_window.table_data_register[8]`` to the
window table SRAM's data pin, +0.053 ns, which the SRAM's hold time
dominates.

Own checks
----------

Both layouts passed every own check in the same make call.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Late change
   * - Floorplan and scan targets
     - pass
     - pass
   * - Clock tree, ``core_clk``, slow corner
     - 1.889 to 2.252 ns, skew 0.363 ns
     - 1.889 to 2.252 ns, skew 0.363 ns
   * - Scan shift, 17 chains
     - pass
     - pass
   * - Four-state reset, RTL and netlist
     - pass
     - pass
   * - Idle power against full load
     - 4.31% (4.953 of 114.999 mW)
     - 4.30% (4.954 of 115.118 mW)

Not checked
-----------

The kit's extra DRC rules are not part of these runs (``[decks]
extra_rules = false``, as at a release). They ran separately on the same
layouts (R13). Metal fill and density are the chip's. The
SRAMs are black boxes to DRC and LVS. The rtl check rests the FFT's product
registers on random cycles, as in R07. The IR drop is static, at the typical
corner, with the chip grid of R08.
