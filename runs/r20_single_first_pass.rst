R20 The single-engine derivative's first full pass
==================================================

``meander_single`` was taken from its sources to GDS and through the whole
sign-off command in a clean clone of commit d86f0f6, with ``build/`` a link
to an empty scratch folder: ``make single-layout`` (2 min 45 s on four
threads), then ``signoff run signoff/meander_single.toml -j 7`` with the
kit's extra DRC rules, in both modes (72 minutes, 52 of them in the extra
DRC decks). The own checks ran on the same layout (``make single-checks``,
``make single-equiv`` and ``make single-check-floorplan-bad``), and CI was
measured alone at the end. Every check passed except ``record``, for which ``runs/signoff.csv`` holds no figures of
the derivative yet. That miss is listed in ``signoff/pending``. Release 1.3's
recorded ``make signoff`` run writes the figures.

.. image:: single_layout.png

::

   PASS  slack        39 of 39 items passed, 500 s
   PASS  drc          3 of 3 items passed, 4296 s
   PASS  lvs          13 of 13 items passed, 1146 s
   PASS  mutants      2 of 2 items passed, 1185 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for meander_single: run once with --record, and commit it
   SIGNOFF FAIL meander_single (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The clone lies outside the project's folder, so sign-off found no locked
limits to compare there (``lock`` not applicable). In the project's folder
``signoff run signoff/meander_single.toml --only lock`` passed, 2 of 2.

Layouts
-------

Three layouts of the derivative were placed and routed in this run's work.
The first showed two faults, each fixed before the next.

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed setup (ns)
     - Global route setup (ns)
     - Gcell edges over the adjusted capacity
     - Routed setup (ns)
     - Router violations
   * - first (commit 47623b2 without the tie step)
     - +0.42
     - +0.43
     - 20 (39 tracks)
     - +0.56
     - 0
   * - revision ties on free sites
     - +0.40
     - +0.74
     - 19 (19 tracks)
     - +0.69
     - 0
   * - output FIFO a halo short of the east edge (R20)
     - +0.45
     - +0.42
     - 1 (1 track)
     - +0.56
     - 0

The slacks are the flow's own, at the slow corner with the locked
uncertainties, 5% derates, scan flops and clock gates; placed and global
route figures use ideal clocks. All three lie well inside 5% of the period
(0.385 ns) at placement.

On the first layout the floorplan check failed: legalization had put the
tie-high cell of revision bit 6 21 um from its gate, past the check's 20 um,
because the eight revision gates sit close together in a dense corner of
the register file. ``flow/single/ties.tcl`` now legalizes first and gives
each tie the free site nearest its gate. On the second, the congestion map
at global route had 19 gcell edges over the adjusted capacity, all in the
die's 10 um margin east of the output FIFO (x 1,821.6 to 1,832.6 um, y 475
to 612 um). The FIFO then ended flush with the core's east edge, so the
CORDIC stage outputs and scan input 15 that run between the core's
south-east and north-east had no other way past its east end. One halo
further west, the FIFO leaves a routing channel there. What remains is one
Metal3 edge over by one track at (662, 302) um, above the first delay line.
None of the three edges sets exceeds the real track count, and each layout
routed with no violation.

Density by region (``make single-density``, placed layout):

.. list-table::
   :header-rows: 1

   * - Region
     - Rows, mm2
     - Density
     - Peak bin
   * - ``u_engine0.u_fft``
     - 0.72
     - 63.8%
     - 81.9%
   * - ``u_engine0.u_phase``
     - 0.26
     - 60.8%
     - 84.1%
   * - window, framer, input FIFO, packer, register file, unwrap
     - 0.02 to 0.05 each
     - 55.1% to 63.1%
     - 72.2% to 82.1%
   * - south half
     - 0.57
     - 62.0%
     - 81.9%
   * - north half
     - 0.64
     - 61.3%
     - 84.1%

Worst paths
-----------

Setup at the slow corner, functional mode, ``core_clk``:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - From
     - To
   * - +0.522
     - ``u_engine0.u_fft.twiddle32[17]``
     - ``u_engine0.u_fft.u_multiplier32.imag_by_imag[30]``
   * - +0.568
     - ``u_engine0.u_fft.twiddle32[17]``
     - ``u_engine0.u_fft.u_multiplier32.imag_by_imag[28]``
   * - +0.607
     - ``u_engine0.u_fft.stage8_register[30]``
     - ``u_engine0.u_fft.u_multiplier8.imag_by_real[30]``

These are the twiddle multipliers of the flop stages, which the base also
has among its worst paths, now in the north-east beside the phase unit.
``adc_clk`` has +2.740 ns and ``axil_clk`` +2.830 ns at the slow corner, and
the shift mode +10.55 ns (the reset's recovery).

Hold at the fast corner, both modes: +0.021 ns from
``u_engine0.u_fft.delay64_write_data[9]`` into the third delay line's
``A_DIN[9]``. At the slow corner the worst hold path is +0.182 ns, from
``u_packer.write_data[0]`` into the output FIFO's ``B_DIN[0]``.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 41,142 synthesized (39,866 without buffers and ties, against 115,500
       at most), 48,961 placed
   * - Die
     - 1,832.64 x 1,232.28 um, 2,258,325.6 um2; core 2,192,375.8 um2
   * - Utilization
     - 62.94% at the floorplan, 63.19% placed (floorplan check)
   * - Static IR drop, fed at the chip grid's 192 + 192 crossings
     - 0.089% VDD, 0.081% VSS
   * - Port skew
     - 0.069 ns on ``core_clk`` at the slow corner, limit 0.5 ns
   * - ``core_clk`` tree, 6,019 register and SRAM clock pins, slow corner
       (``make check-clock-tree``)
     - 1.709 to 1.984 ns insertion, 0.274 ns skew
   * - Idle standard-cell power (``make idle-power``)
     - 4.420 mW idle against 62.922 mW at full load, 7.03%
   * - Throughput, latency (bench ``workload``)
     - 1000 per 1000, 586 cycles
   * - Mutants, coverage
     - 27 of 30 and 20 of 20 caught; 99.1% of lines, 98.3% of branches
   * - rtl check
     - 5,792 of 6,240 register next states proved; the 448 others (432
       product registers of the FFT's twiddle multipliers and the window's
       16 sample bits, the multiplier outputs) compared in 64 random runs of
       20,000 cycles with no difference
   * - Own checks
     - floorplan and scan targets, scan shift through the 17 chains (374 or
       375 flops on ``core_clk``, 326 on ``adc_clk``), four-state reset on
       RTL and netlist, four-state bench (12 runs), equivalence of the
       routed netlist with the RTL at one engine: all pass

The idle power check first stopped at its own tolerance, because the
activity files covered 16,382.0 of 16,384 ns and 2,997.3 of 2,999 ns: a
file's duration ends at its last change, up to half a clock period early.
The check now allows 4 ns (commit e1b0bb0) and was run again on this
layout.

CI
--

``.ci/run`` ran with an empty HOME in clean clones, alone on the machine
(15 cores, 48 GB), with memory in use logged every 30 seconds.

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Time
     - Peak memory in use
   * - ea0fca3
     - fail after 86 s: sign-off refused two lists of open items
       (``tb/pending`` and ``signoff/pending``), and the layout halves,
       under one job server, checked layouts not yet built
     - 1 min
     -
   * - f52cd06
     - fail: the layout half stopped after 4 minutes, because the base's
       flow cleared the derivative's results while it was building and the
       flow's make took its stages side by side; the run was then ended
     - 6 min
     -
   * - e4dd4a7
     - pass
     - 42 min 48 s
     - 6.9 GB
   * - 06bd11d
     - pass
     - 33 min 35 s
     - 9.6 GB

In the passing runs the three released layouts equalled release 1.2's
digests, so their layout checks did not run (CI printed so for each), while
their benches and the four equivalence proofs did. At e4dd4a7 the layouts
took 11 minutes (the derivative's beside the released ones, done in 5), the
mask list and digests 8, and the checks 24, of which the derivative's
layout checks on a quarter of the cores were the last 19. With half of the
cores for those and the digests side by side, the checks took 10 minutes at
06bd11d, and the function half (the base's mutants and coverage) ended
about when the layout half did. Release 1.2's CI took 35.6 minutes at peak
34.2 GB, most of that memory in the released layouts' checks.

Not checked
-----------

- ``record``: no recorded figures yet (pending row).
- The derivative's hand-off views, release and ``make signoff``'s recorded
  run: the next part of release 1.3.
- Metal fill and density are the chip's, as for ``meander``.
- The rtl check's random comparison stands in for a proof on 448 multiplier
  registers here, as on the base's 896.
- The first two layouts' sign-off: the first layout's run passed every
  check that it finished and was stopped in its DRC; the second layout was
  judged by the flow's reports and the floorplan check only.
