Runs
====

Each row is one run of the flow on the full block. Slacks are setup slack on
``core_clk`` at the slow corner unless noted. A record of each run that
decided something is listed beside its row.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - R01
     - 3b09aa1
     - synthesis
     - -0.91 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.12
     - :doc:`r01_first_synthesis`
   * - R02
     - 5fc75e6
     - placement
     - +0.34 (260 um channel)
     - 0
     - not repaired
     - n/a
     - n/a
     - 1.33
     - :doc:`r02_channel_width`
   * - R03
     - e621146
     - synthesis
     - -0.65 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.18
     - :doc:`r03_twiddle_register`
   * - R04
     - 3c46960
     - placement
     - +0.53
     - 0
     - not repaired
     - n/a
     - n/a
     - 1.40
     - :doc:`r04_first_placement`

   * - R05
     - 73ff536
     - GDS
     - +0.656 (flow), +0.570 (sign-off)
     - 0
     - +0.044 (fast, sign-off)
     - 0
     - 0
     - 1.449
     - :doc:`r05_clock_tree`
   * - R06
     - caeee66
     - sign-off
     - +0.570
     - 0
     - +0.044
     - 0
     - 0
     - 1.449
     - :doc:`r06_first_signoff`

   * - R07
     - dede722
     - sign-off, PASS
     - +0.570
     - 0
     - +0.043 (fast, shift)
     - 0
     - 0
     - 1.449
     - :doc:`r07_signoff_pass`

   * - R08
     - 7ee952f
     - sign-off, power and ir only
     - +0.570 (layout of R05)
     - 0
     - +0.043
     - 0
     - 0
     - 1.449
     - :doc:`r08_supply_feed`
   * - R09
     - scratch, before 051ec67
     - late change, GDS
     - -1.015 (flow)
     - -29.24
     - n/a
     - 0
     - 0
     - n/a
     - :doc:`r09_eco_enable_gate`
   * - R10
     - scratch, before 051ec67
     - late change, GDS
     - +0.303 (flow)
     - 0
     - -0.002 (flow)
     - 0
     - 0
     - n/a
     - :doc:`r10_eco_bit_mask`
   * - R11
     - 15d5462
     - base and late change, GDS
     - +0.678 base, +0.364 late change (flow)
     - 0
     - +0.066 (flow)
     - 0
     - 0
     - n/a
     - :doc:`r11_eco_closed`

   * - R12
     - 2ddb060
     - sign-off of both revisions, PASS
     - +0.554 base, +0.416 late change
     - 0
     - +0.053 (fast)
     - 0
     - 0
     - 1.450
     - :doc:`r12_signoff_both`

   * - R13
     - ad5c4c5 (``v1.0``)
     - release of both revisions, PASS
     - +0.554 base, +0.416 late change
     - 0
     - +0.053 (fast)
     - 0
     - 0
     - 1.450
     - :doc:`r13_release`

   * - R14
     - 63604b6
     - route, base and late change (flow reports)
     - +0.46 base in the flow (release 1.0 rebuilt: +0.71), +0.407 at sign-off
     - 0
     - +0.041 (fast)
     - 0
     - 0
     - 1.465
     - :doc:`r14_spare_grid`

   * - R15
     - cebf472
     - sign-off of both revisions with the extra DRC rules, PASS
     - +0.612 base, +0.381 late change
     - 0
     - +0.035 (fast)
     - 0
     - 0
     - 1.458
     - :doc:`r15_signoff_both`

   * - R16
     - fb0d65d (``v1.1``)
     - release of both revisions, PASS
     - +0.612 base, +0.381 late change
     - 0
     - +0.035 (fast)
     - 0
     - 0
     - 1.458
     - :doc:`r16_release`

   * - R17
     - 986544b
     - revision 2's edit, four tries, judged by sign-off's frozen, slack,
       electrical and equiv checks
     - +0.332 revision 2
     - 0
     - +0.035 (fast)
     - 0
     - 0
     - 1.458
     - :doc:`r17_rev2_edit`

   * - R18
     - f2e6ef5
     - sign-off of the three revisions with the extra DRC rules, PASS
     - +0.612 base, +0.381 revision 1, +0.332 revision 2
     - 0
     - +0.035 (fast)
     - 0
     - 0
     - 1.458
     - :doc:`r18_signoff_three`

   * - R19
     - a9d805c
     - release of the three revisions, PASS
     - +0.612 base, +0.381 revision 1, +0.332 revision 2
     - 0
     - +0.035 (fast)
     - 0
     - 0
     - 1.458
     - :doc:`r19_release`

   * - R20
     - d86f0f6
     - ``meander_single``, the derivative's first full pass: every check
       but ``record`` (no recorded figures yet)
     - +0.522
     - 0
     - +0.021 (fast)
     - 0 (1 gcell edge over the adjusted capacity)
     - 0
     - 0.804
     - :doc:`r20_single_first_pass`

   * - R21
     - 077e5f9 (derivative), dbcf22d (released layouts)
     - ``meander_single`` routed again with the vias at the LEF's
       resistance; sign-off's slack, electrical, clocks, routing and antenna
       checks; flow and sign-off timing compared; review draws of mutants
       before and after two new bench checks
     - +0.739
     - 0
     - +0.028 (fast)
     - 0
     - 0 (router)
     - n/a
     - :doc:`r21_timing_correlation`

   * - R22
     - 4a03933
     - ``make signoff SIGNOFF_FLAGS=--record``, four configurations in 175
       minutes: everything passed but the derivative's ``record`` (a stale
       pending row), own checks on the four layouts passed
     - +0.612 base, +0.381 revision 1, +0.332 revision 2, +0.739 derivative
     - 0
     - +0.035, +0.028 derivative (fast)
     - 0
     - 0
     - 1.458, 0.798 derivative
     - :doc:`r22_signoff_four`

   * - R23
     - 1c7e9c6
     - ``meander_single`` signed off with its record compared: SIGNOFF PASS
     - +0.739
     - 0
     - +0.028 (fast)
     - 0
     - 0
     - 0.798
     - :doc:`r23_single_record`

   * - R24
     - c5ed7f8 to 35053ae
     - four mends in the shared RTL with their bench runs, before and after;
       the four configurations laid out again, sign-off's timing, crossing,
       structure, frozen and mutant checks and the equivalence proofs
     - +0.529 base and revisions, +0.751 derivative
     - 0
     - +0.035, +0.063 derivative (fast)
     - n/a
     - n/a
     - n/a
     - :doc:`r24_rtl_mends`

   * - R25
     - e7daa14
     - ``make signoff SIGNOFF_FLAGS=--record`` on the mended RTL, four
       configurations in 188 minutes: SIGNOFF PASS on all four, every own
       check passed, exit 0
     - +0.529 base and revisions, +0.751 derivative
     - 0
     - +0.035, +0.063 derivative (fast)
     - 0
     - 0
     - 1.470, 0.800 derivative
     - :doc:`r25_signoff_four`

   * - R26
     - 9981e26
     - simulation only: the lowest ``adc_clk`` and the latency after an input
       pause measured with a probe copy of the bench; the bench's allowance
       for a sweep's last three sub-sweeps raised to three cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r26_clock_and_pause_figures`

   * - R27
     - 58769cf
     - release 1.3: ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone,
       four configurations in 75 minutes: SIGNOFF PASS with ``--release`` on
       all four, every own check passed, exit 0; the same layouts and hand-off
       views as R25's
     - +0.529 base and revisions, +0.751 derivative
     - 0
     - +0.035, +0.063 derivative (fast)
     - 0
     - 0
     - 1.470, 0.800 derivative
     - :doc:`r27_release`

   * - R28
     - 3a90fe0
     - simulation only: the latency of a sweep's last three complete
       sub-sweeps over inputs in which two waits add (at most 593 cycles) and
       under pauses inside a sweep, with a probe copy of the bench on all four
       configurations; the bench's allowance raised to 600 cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r28_tail_latency`

``signoff.csv`` holds the figures that sign-off recorded in R25 for the four
configurations. ``floorplan.png`` shows the placed base layout with its spare
cells and ``layout.png`` the routed base layout, ``rev2_edit.png`` revision
2's layout with the spares that its edit used, and ``single_floorplan.png``
and ``single_layout.png`` the derivative's placed and routed layouts, all of
R24's flow at commit 35053ae, which R25 rebuilt unchanged.
