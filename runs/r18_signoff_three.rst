R18 Sign-off of the three revisions, release 1.2
================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
f2e6ef5, beside the locked limits, with ``build/`` a link to an empty scratch
folder. In one call it rebuilt the base layout from synthesis, made the late
change on it, checked the rebuilt revision 1's base layers against
``flow/rev1_base.digest``, made revision 2 on revision 1's routed database,
wrote the mask list, ran the whole sign-off command on the three
configurations side by side with the kit's extra DRC rules, and then ran the
project's own checks on the three layouts. It exited 0 after 6 hours 41
minutes, at 19:29 UTC.

::

   SIGNOFF PASS meander: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS meander-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS meander-rev2: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 11034 s    (meander)
   PASS  drc          3 of 3 items passed, 11438 s    (meander-eco)
   PASS  drc          3 of 3 items passed, 10890 s    (meander-rev2)
   PASS  frozen       9 of 9 items passed, 894 s      (meander-rev2)
           note: clock_tree: frozen.except allows 3 changes
   PASS  goals        4 of 4 items passed             (meander-rev2: base_cells_changed = 0, at most 0)
   PASS  goals        4 of 4 items passed             (meander-eco: eco_instances = 23, at most 300)
   sign-off runs: 369 min, peak memory in use     43476 MB

Timeline
--------

The make call started at 12:48 UTC. Each sign-off run had five of the 15
cores (``SIGNOFF_CORES``). The second run started ten minutes after the
first (``SIGNOFF_STAGGER``); the third waited, after its ten minutes, until
24 GB of memory were free (``SIGNOFF_FREE_GB``).

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Minutes
   * - Synthesis, the three layouts, digest check and mask list
     - 12:48
     - 12:58
     - 10
   * - Sign-off of ``meander``
     - 12:58
     - 16:05
     - 187
   * - Sign-off of ``meander-eco``
     - 13:08
     - 16:22
     - 194
   * - Sign-off of ``meander-rev2`` (waited for memory from 13:18)
     - 16:05
     - 19:07
     - 182
   * - Own checks on the three layouts
     - 19:07
     - 19:29
     - 22

Memory in use, logged every 30 seconds, peaked at 43,476 MB of 48 GB
(at 13:51, with both earlier runs in their DRC, the partial run below and the hand-off views of revision 2 alongside). From 12:59 to 13:41, a partial run of ``meander-rev2``
(``--only lvs,frozen,goals``, two cores, its own output folder) shared the
machine to see revision 2's LVS early: LVS and frozen passed, and goals could
not be judged without the bench and placement figures of a whole run. It
wrote no figure and is not part of R18's verdicts; it held about 6.6 GB
while it ran, which kept revision 2's sign-off waiting longer for its
memory.

Extra DRC rules
---------------

Sign-off splits the kit's extra rules into six decks beside the main deck
and runs them side by side. Every deck found no marker on any layout. The
deck times, from the logs' first and last lines, are longer than in R15,
because three runs shared this machine's 2.0 GHz cores.

.. list-table::
   :header-rows: 1

   * - Deck
     - Base (s)
     - Revision 1 (s)
     - Revision 2 (s)
   * - Main deck, part ``front``
     - 947
     - 956
     - 1,171
   * - Main deck, part ``back``
     - 892
     - 886
     - 1,068
   * - Extra part 0 (181 rules, wells and implants first)
     - 9,717
     - 9,845
     - 9,107
   * - Extra part 1
     - 1,407
     - 1,419
     - 1,460
   * - Extra part 2
     - 2,315
     - 2,260
     - 2,292
   * - Extra part 3
     - 2,146
     - 2,290
     - 2,219
   * - Extra part 4 (latch-up rules LU.c and LU.c1)
     - 8,454
     - 8,055
     - 8,593
   * - Extra part 5
     - 1,246
     - 1,156
     - 1,129
   * - Whole drc check
     - 11,034
     - 11,438
     - 10,890

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R15 base
     - R18 base
     - R15 revision 1
     - R18 revision 1
     - R18 revision 2
   * - Setup slack, slow corner (func)
     - +0.612 ns
     - +0.612 ns
     - +0.381 ns
     - +0.381 ns
     - +0.332 ns
   * - Hold slack, fast corner (both modes)
     - +0.035 ns
     - +0.035 ns
     - +0.035 ns
     - +0.035 ns
     - +0.035 ns
   * - Hold slack, slow corner (func)
     - +0.188 ns
     - +0.188 ns
     - +0.196 ns
     - +0.196 ns
     - +0.195 ns
   * - Setup slack, shift mode (40 ns)
     - +10.56 ns (reset)
     - +10.56 ns (reset)
     - +10.56 ns (reset)
     - +10.56 ns (reset)
     - +10.55 ns (reset)
   * - Port skew, slow corner
     - 0.075 ns
     - 0.075 ns
     - 0.075 ns
     - 0.075 ns
     - 0.071 ns
   * - Static IR drop, VDD and VSS
     - 0.080%, 0.086%
     - 0.080%, 0.086%
     - 0.080%, 0.086%
     - 0.080%, 0.086%
     - 0.080%, 0.086%
   * - Power on the workload
     - 129.4 mW
     - 129.4 mW
     - 129.4 mW
     - 129.4 mW
     - 129.5 mW
   * - Synthesized cells
     - 77,053
     - 77,053
     - 77,812
     - 77,812
     - 77,934
   * - Placed cells, utilization
     - 90,282, 64.17%
     - 90,282, 64.17%
     - 90,282, 64.17%
     - 90,282, 64.17%
     - 90,282, 64.17%
   * - Wire length
     - 4.019 m
     - 4.019 m
     - 4.029 m
     - 4.029 m
     - 4.092 m
   * - Cells added, moved, removed, resized (frozen check)
     - n/a
     - n/a
     - 23, 0, 171, 0
     - 23, 0, 171, 0
     - 0, 0, 0, 0
   * - Nets rerouted (frozen check)
     - n/a
     - n/a
     - not recorded
     - 332
     - 286
   * - Coverage, lines and branches
     - 99.1%, 99.0%
     - 99.1%, 99.0%
     - 99.1%, 99.0%
     - 99.1%, 99.0%
     - 99.1%, 99.0%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The base and revision 1 layouts that R18 rebuilt are the same as R15's, and
every figure of theirs repeats. Revision 2 loses 0.049 ns of setup slack
against revision 1, on the new copy paths, and 12 ps of shift-mode reset
slack; its hold slack, IR drop and power stay within 1 ps, 0.001% and
0.04 mW of revision 1's, its port skew falls by 4 ps, and its rerouted nets
add 62 mm (1.6%) of wire.

Worst paths of revision 2
-------------------------

Setup at the slow corner, functional mode. All three start at engine 0's
copy of fade floor bit 8 (``spare_grid_11_1_13``, 533 um from the compare)
and run through a spare inverter and the compare into revision 1's
lane-write registers:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
   * - ``spare_grid_11_1_13`` (engine 0's copy of bit 8)
     - ``u_engine0.u_phase.lane_writes[2]``
     - +0.332
   * - ``spare_grid_11_1_13``
     - ``u_engine0.u_phase.lane_writes[1]``
     - +0.345
   * - ``spare_grid_11_1_13``
     - ``u_engine0.u_phase.lane_writes[0]``
     - +0.350

The fourth, into ``u_engine0.u_phase.write_lanes[3]``, has +0.352 ns.
Revision 1's worst path (``u_unwrap.stage_hold`` to ``write_data[31]``) follows
at +0.375 ns, 6 ps below its +0.381 ns in revision 1, from the rerouted
neighbours. The register file's paths end at the copies' D inputs with a
whole cycle.

Hold at the fast corner, both modes: ``g_engine1...u_window.table_data_register[1]``
into the window table SRAM's data pin, +0.035 ns, revision 1's path and
untouched by the edit. At the slow corner the worst hold path is
``u_unwrap.write_data[10]`` into the unwrap store, +0.195 ns.

Sign-off reports the five worst paths of each group, and no copy path is
among its worst hold paths. ``make rev2-copy-paths`` (8118339) lists the
copy paths on their own, in one timing session a corner on R18's revision 2
layout with the block's functional constraints, but on the flow's extraction
rather than sign-off's: there the worst setup path out of a copy reads
+0.863 ns against sign-off's +0.332 ns on the same path, so its setup figures
are not sign-off's. Its hold figures at the fast corner:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst end
     - Hold slack, fast (ns)
   * - into a copy (the register file's bit through its BUF2 and the hold
       MUX2)
     - ``spare_grid_10_2_14/D`` (engine 0, bit 5)
     - +0.323
   * - out of a copy (its scan output into the next chain flop)
     - ``g_engine1...u_phase.reference_valid[4]/SCD``
     - +0.191

The session lists the three worst ends of each kind. The three worst out of
a copy are all scan paths; the copies' paths into the compare were not
listed apart from them.

Spares used and nets rerouted
-----------------------------

The edit used 130 spares and changed no cell: 32 flops, 32 MUX2, 30
inverters, 10 NOR2, 4 NAND2, 2 AND2 and 20 BUF2 (``make rev2-spares``
lists them with the edit's record in
``build/flow/reports/ihp-sg13g2/meander/rev2/rev2_edit.tsv``). The frozen
check counted 286 nets rerouted; the edit's record lists the 268 nets that
it touched. Each copy flop, with its clock and its distance from its own
unit's compare (Manhattan distance between cell centres, the compare taken
as the unit's ``out_faded`` register), from ``make rev2-spares`` on R18's
layout:

.. list-table::
   :header-rows: 1

   * - Copy of
     - Spare
     - Clock leaf
     - Distance (um)
   * - engine 0, ``subsweep_floor[7]``
     - ``spare_grid_11_2_13``
     - ``clknet_leaf_118_u_engine0_u_phase__00065_``
     - 355
   * - engine 0, ``subsweep_floor[9]``
     - ``spare_grid_11_2_14``
     - ``clknet_leaf_120_u_engine0_u_phase__00065_``
     - 374
   * - engine 0, ``subsweep_floor[5]``
     - ``spare_grid_10_2_14``
     - ``clknet_leaf_86_u_engine0_u_phase__00065_``
     - 411
   * - engine 0, ``subsweep_floor[3]``
     - ``spare_grid_10_2_13``
     - ``clknet_leaf_86_u_engine0_u_phase__00065_``
     - 430
   * - engine 0, ``subsweep_floor[8]``
     - ``spare_grid_11_1_13``
     - ``clknet_leaf_57_u_engine0_u_phase__00065_``
     - 533
   * - engine 0, ``subsweep_floor[12]``
     - ``spare_grid_12_2_13``
     - ``clknet_leaf_137_u_engine0_u_phase__00065_``
     - 535
   * - engine 0, ``subsweep_floor[10]``
     - ``spare_grid_11_1_14``
     - ``clknet_leaf_110_u_engine0_u_phase__00065_``
     - 551
   * - engine 0, ``subsweep_floor[14]``
     - ``spare_grid_12_2_14``
     - ``clknet_leaf_139_u_engine0_u_phase__00065_``
     - 554
   * - engine 0, ``subsweep_floor[6]``
     - ``spare_grid_10_1_14``
     - ``clknet_leaf_62_u_engine0_u_phase__00065_``
     - 589
   * - engine 0, ``subsweep_floor[1]``
     - ``spare_grid_9_2_14``
     - ``clknet_leaf_40_u_engine0_u_phase__00065_``
     - 591
   * - engine 0, ``subsweep_floor[4]``
     - ``spare_grid_10_1_13``
     - ``clknet_leaf_79_u_engine0_u_phase__00065_``
     - 608
   * - engine 0, ``subsweep_floor[0]``
     - ``spare_grid_9_2_13``
     - ``clknet_leaf_40_u_engine0_u_phase__00065_``
     - 610
   * - engine 0, ``subsweep_floor[11]``
     - ``spare_u_engine0_u_phase_u_reference_63``
     - ``clknet_leaf_101_u_engine0_u_phase__00065_``
     - 641
   * - engine 0, ``subsweep_floor[13]``
     - ``spare_grid_12_1_13``
     - ``clknet_leaf_96_u_engine0_u_phase__00065_``
     - 713
   * - engine 0, ``subsweep_floor[15]``
     - ``spare_grid_12_1_14``
     - ``clknet_leaf_96_u_engine0_u_phase__00065_``
     - 731
   * - engine 0, ``subsweep_floor[2]``
     - ``spare_grid_9_1_14``
     - ``clknet_leaf_33_u_engine0_u_phase__00065_``
     - 769
   * - engine 1, ``subsweep_floor[9]``
     - ``spare_grid_11_6_13``
     - ``clknet_leaf_115_g_engine1_u_engine1_u_phase__00065_``
     - 350
   * - engine 1, ``subsweep_floor[11]``
     - ``spare_grid_11_6_14``
     - ``clknet_leaf_115_g_engine1_u_engine1_u_phase__00065_``
     - 369
   * - engine 1, ``subsweep_floor[7]``
     - ``spare_grid_10_6_14``
     - ``clknet_leaf_62_g_engine1_u_engine1_u_phase__00065_``
     - 378
   * - engine 1, ``subsweep_floor[5]``
     - ``spare_grid_10_6_13``
     - ``clknet_leaf_64_g_engine1_u_engine1_u_phase__00065_``
     - 397
   * - engine 1, ``subsweep_floor[10]``
     - ``spare_grid_11_7_13``
     - ``clknet_leaf_96_g_engine1_u_engine1_u_phase__00065_``
     - 528
   * - engine 1, ``subsweep_floor[14]``
     - ``spare_grid_12_6_13``
     - ``clknet_leaf_137_g_engine1_u_engine1_u_phase__00065_``
     - 530
   * - engine 1, ``subsweep_floor[12]``
     - ``spare_grid_11_7_14``
     - ``clknet_leaf_96_g_engine1_u_engine1_u_phase__00065_``
     - 547
   * - engine 1, ``subsweep_floor[15]``
     - ``spare_grid_12_6_14``
     - ``clknet_leaf_139_g_engine1_u_engine1_u_phase__00065_``
     - 549
   * - engine 1, ``subsweep_floor[8]``
     - ``spare_grid_10_7_14``
     - ``clknet_leaf_72_g_engine1_u_engine1_u_phase__00065_``
     - 556
   * - engine 1, ``subsweep_floor[3]``
     - ``spare_grid_9_6_14``
     - ``clknet_leaf_32_g_engine1_u_engine1_u_phase__00065_``
     - 558
   * - engine 1, ``subsweep_floor[6]``
     - ``spare_grid_10_7_13``
     - ``clknet_leaf_72_g_engine1_u_engine1_u_phase__00065_``
     - 574
   * - engine 1, ``subsweep_floor[1]``
     - ``spare_grid_9_6_13``
     - ``clknet_leaf_32_g_engine1_u_engine1_u_phase__00065_``
     - 577
   * - engine 1, ``subsweep_floor[13]``
     - ``spare_u_engine1_u_phase_u_reference_66``
     - ``clknet_leaf_130_g_engine1_u_engine1_u_phase__00065_``
     - 683
   * - engine 1, ``subsweep_floor[4]``
     - ``spare_grid_9_7_14``
     - ``clknet_leaf_69_g_engine1_u_engine1_u_phase__00065_ (pin moved)``
     - 736
   * - engine 1, ``subsweep_floor[0]``
     - ``spare_grid_8_6_14``
     - ``clknet_leaf_26_g_engine1_u_engine1_u_phase__00065_ (pin moved)``
     - 738
   * - engine 1, ``subsweep_floor[2]``
     - ``spare_grid_9_7_13``
     - ``clknet_leaf_32_g_engine1_u_engine1_u_phase__00065_ (pin moved)``
     - 754

Every copy ticks on its unit's ``datapath_clk``. The last three copies of
engine 1 are grid flops whose clock pin the edit moved onto a leaf of that
branch, which held only 13 free flops (``frozen.except`` lists them).

Mask list
---------

``make rev2-masks`` compared revision 2's GDS with revision 1's layer by
layer (``build/flow/results/ihp-sg13g2/meander/rev2/masks.tsv``, copied into
the hand-off views as ``meander_masks.tsv``):

* changed: Metal1, Metal2, Metal3, Metal4 and Metal5 drawing; Via1, Via2,
  Via3 and Via4 drawing;
* unchanged: TopVia1 and TopMetal1 drawing, every pin, text and resistor
  marker layer, and every base layer: Activ, GatPoly, Cont, pSD, NWell,
  Recog.diode, SRAM, DigiBnd, TEXT and prBoundary.

::

   BASE LAYERS PASS: components and 10 base layers as committed
   MASKS PASS: only metal and via layers changed

Own checks
----------

The three layouts passed every own check in the same make call.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Revision 1
     - Revision 2
   * - Floorplan and scan targets (outline, pins, revision ties, chains of
       688 or 689 flops)
     - pass
     - pass
     - pass
   * - Clock tree, ``core_clk``, slow corner
     - 1.614 to 1.970 ns, skew 0.356 ns
     - 1.614 to 1.970 ns, skew 0.356 ns
     - 1.615 to 1.970 ns, skew 0.355 ns
   * - Scan shift, 17 chains, 512 bits each
     - pass
     - pass
     - pass
   * - Four-state reset, RTL and netlist
     - pass
     - pass
     - pass
   * - Four-state top bench with assertions (11, 12 and 12 runs)
     - pass
     - pass
     - pass
   * - Idle power against full load
     - 4.27% (4.735 of 110.871 mW)
     - 4.27% (4.735 of 110.964 mW)
     - 4.26% (4.734 of 111.035 mW)

Hand-off views
--------------

``make handoff-rev2`` ran in the same clone on R18's revision 2 layout,
alongside the sign-off runs. Its SDC of each mode, read alone, gave every
clock's worst slack within 2.3 ps of the source constraints, and the timing
views' residuals without CRPR lay between -6.1 and +5.3 ps, within the
check's bounds. The base and revision 1 views were not written again: their
layouts are R15's.

Continuous integration
----------------------

``make ci`` passed in a clean clone of commit f4d9157 with an empty HOME in
73 minutes (74 min 13 s for ``.ci/run`` with its package checks), from 16:05
to 17:20 UTC, while revision 2's sign-off run of R18 and the end of
revision 1's shared the machine. That commit runs the source-only checks in
one half beside the layouts in the other (8ef66f1). Its three equivalence
proofs ended at 16:34, 16:54 and 17:20: 29 minutes for synthesis, the base
flow, the early and layout checks and the base proof, 20 for the late
change's edit, checks and proof, and 26 for the digest, revision 2's edit,
synthesis, mask list, checks and proof. The target is about 30
minutes; CI was not measured alone on this machine, and at 73 minutes under
load it is well over that. The serial order took 110 minutes at 58f367b,
also under load.

Not checked
-----------

Metal fill and density are the chip's. The SRAMs are black boxes to DRC and
LVS. The rtl check rests 896 of the FFT's product compare points on random
cycles in each revision, as in R07, and equivalence proves every netlist in
full (revision 2's on a copy in which each copy flop carries its register's
name, from the edit's record). The IR drop is static, at the typical corner,
fed at the chip grid's crossings of R08. The copy nets carry up to 254 fF on
flops that may drive 300 fF, so a later fix that loads them has little room.
The east half of the core keeps 12 free flops and 181 gates after revision
2. Within 800 um of a compare, only three free flops lie on engine 0's
``datapath_clk`` and none on engine 1's, so a later fix that needs new state
there must move clock pins again. None of the 30 mutants drawn on revision 2
touched its floor copy or the copy's load select, so that logic rests on the
revision 2 bench runs and the phase unit's bench.

``signoff run --release`` ran after R18, as R19, on the commit that records
R18 (:doc:`r19_release`).
