R15 Sign-off of both revisions, release 1.1
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
cebf472. It rebuilt the base layout from synthesis (fixed outline and pins,
spare grid, revision ties), made the late change on it, and ran the whole
sign-off command on the base revision with the kit's extra DRC rules, then
the project's own checks on both layouts. It took 78 minutes, 68 of them in
the base revision's DRC.

The late change's sign-off did not run from ``make``. Its DRC would have
taken another hour after the base revision's, so we started it by hand in
the same checkout, on the same layout files, as soon as the base
revision's DRC was down to its two longest deck parts (two single-core
processes). ``make``'s own call of it then stopped at once, because that
run was using its output folder, and ``make`` ended with an error for that
reason alone. Memory in use read 17 to 31 GB whenever we looked during the
overlap. Both runs wrote their
figures into ``runs/signoff.csv``.

::

   SIGNOFF PASS meander: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS meander-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 4062 s     (meander)
   PASS  drc          3 of 3 items passed, 4161 s     (meander-eco)
   PASS  frozen       6 of 6 items passed, 273 s      (meander-eco)
           note: clock_tree: frozen.except allows 46 changes
   PASS  goals        4 of 4 items passed             (meander-eco: eco_instances = 23, at most 300)

The lock check printed N/A because the checkout lay outside the folder that
holds the locked limits. The release runs (R16) checked the lock.

Extra DRC rules
---------------

Sign-off splits the kit's extra rules into six decks beside the main deck
and runs them side by side. Every deck found no marker on either layout.

.. list-table::
   :header-rows: 1

   * - Deck
     - Base (s)
     - Late change (s)
   * - Extra part 0 (181 rules, wells and implants first)
     - 3,475
     - 3,668
   * - Extra part 1
     - 597
     - 467
   * - Extra part 2
     - 829
     - 680
   * - Extra part 3
     - 720
     - 778
   * - Extra part 4 (latch-up rules LU.c and LU.c1)
     - 2,713
     - 2,719
   * - Extra part 5
     - 407
     - 396
   * - Whole drc check
     - 4,062
     - 4,161

The separate one-core runs of release 1.0 (R13) had not finished after two
hours, because every part ran in one process there.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 base
     - R15 base
     - R12 late change
     - R15 late change
   * - Setup slack, slow corner (func)
     - +0.554 ns
     - +0.612 ns
     - +0.416 ns
     - +0.381 ns
   * - Hold slack, fast corner (both modes)
     - +0.053 ns
     - +0.035 ns
     - +0.053 ns
     - +0.035 ns
   * - Hold slack, slow corner (func)
     - +0.183 ns
     - +0.188 ns
     - +0.183 ns
     - +0.196 ns
   * - Setup slack, shift mode (40 ns)
     - +11.66 ns (reset), +17.45 ns
     - +10.56 ns (reset), +17.51 ns
     - +11.66 ns, +17.45 ns
     - +10.56 ns, +17.51 ns
   * - Static IR drop, VDD and VSS
     - 0.107%, 0.081%
     - 0.080%, 0.086%
     - 0.107%, 0.081%
     - 0.080%, 0.086%
   * - Power on the workload
     - 131.6 mW
     - 129.4 mW
     - 131.7 mW
     - 129.4 mW
   * - Synthesized cells
     - 77,460
     - 77,053
     - 77,876
     - 77,812
   * - Placed cells, utilization
     - 89,112, 63.95%
     - 90,282, 64.17%
     - 89,119, 63.95%
     - 90,282, 64.17%
   * - Cells added, moved, removed (frozen check)
     - n/a
     - n/a
     - 30, 0, 170
     - 23, 0, 171
   * - Coverage, lines and branches
     - 99.1%, 98.8%
     - 99.1%, 99.0%
     - 99.1%, 98.8%
     - 99.1%, 99.0%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

Setup at the slow corner rose by 0.06 ns in the base revision, because the
worst path of R12 (the twiddle address decode) gained slack in the new
placement, and fell by 0.035 ns in the late change, whose worst path is
still the unwrap's hold select. Fast-corner hold fell from +0.053 to
+0.035 ns on the same kind of path, the window table register into its SRAM,
whose hold time dominates.

Worst paths
-----------

Setup at the slow corner, functional mode:

.. list-table::
   :header-rows: 1

   * - Revision
     - Start
     - End
     - Slack (ns)
   * - Base
     - ``g_engine1...u_fft.u_multiplier8.imag_by_real[1]``
     - ``g_engine1...u_fft.u_multiplier8.product_word[17]``
     - +0.612
   * - Base
     - ``u_packer.u_fifo.u_macro`` (read data)
     - ``u_packer.queue_last[2]``
     - +0.639
   * - Base
     - ``u_packer.u_fifo.u_macro`` (read data)
     - ``u_packer.queue_last[0]``
     - +0.640
   * - Late change
     - ``u_unwrap.stage_hold``
     - ``u_unwrap.write_data[31]``
     - +0.381
   * - Late change
     - ``u_unwrap.stage_hold``
     - ``u_unwrap.write_data[30]``
     - +0.468
   * - Late change
     - ``u_registers.fade_floor[1]``
     - ``g_engine1...u_phase.lane_writes[2]``
     - +0.531

In shift mode the worst setup paths are the reset paths from ``core_rst_n``
(+10.56 ns) and, on ``core_clk``, the path from the lockup latch
``scan_lockup_7`` (+17.51 ns), in both revisions. The worst hold path at the
fast corner is the same in both modes and both revisions:
``g_engine1...u_window.table_data_register[1]`` to the window table SRAM's
data pin, +0.035 ns. At the slow corner it is ``u_unwrap.write_data[10]`` to
the unwrap store's data pin, +0.188 ns (base) and +0.196 ns (late change).

Own checks
----------

Both layouts passed every own check in the same make call.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Late change
   * - Floorplan and scan targets (outline, pins, revision ties, chains of
       688 or 689 flops)
     - pass
     - pass
   * - Clock tree, ``core_clk``, slow corner
     - 1.614 to 1.970 ns, skew 0.356 ns
     - 1.614 to 1.970 ns, skew 0.356 ns
   * - Scan shift, 17 chains
     - pass
     - pass
   * - Four-state reset, RTL and netlist
     - pass
     - pass
   * - Four-state top bench with assertions (11 and 12 runs)
     - pass
     - pass
   * - Idle power against full load
     - 4.27% (4.735 of 110.871 mW)
     - 4.27% (4.735 of 110.964 mW)

Continuous integration
----------------------

``make ci`` passed in a clean clone of commit 66b1c19 with an empty HOME in
25 min 37 s, while a sign-off run and a layout build shared the machine.

Not checked
-----------

Metal fill and density are the chip's. The SRAMs are black boxes to DRC and
LVS. The rtl check rests 896 of the FFT's product compare points on random
cycles, as in R07, and equivalence proves both netlists in full. The IR drop
is static, at the typical corner, fed at the chip grid's crossings of R08.
The frozen check reads the 23 spare flops that the edit renamed as added,
and counts 171 filler cells removed beside the used spares.
