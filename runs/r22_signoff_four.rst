R22 Recorded sign-off of the four configurations
================================================

One ``make signoff SIGNOFF_FLAGS=--record`` call ran in a clean clone of
commit 4a03933 beside the locked limits (so that ``lock`` was compared), with
``build/`` a link to an empty scratch folder and nothing else of the project
running on the machine but the review draws of R21 on two cores (15 cores,
48 GB). It rebuilt the four layouts from their sources, ran the whole sign-off
command on each with the kit's extra DRC rules, compared the released layouts
with release 1.2's digests and ran every own check on the four layouts.

Result: every check of all four configurations passed except one, the
derivative's ``record``, which failed because ``signoff/pending`` still listed
``meander_single:record`` while the run wrote the derivative's figures:
"nothing fails under the pending row meander_single:record: remove the row".
The call therefore exited with an error. Its figures were written to
``runs/signoff.csv`` and committed, and the row left ``signoff/pending``
(commit 1c7e9c6). The derivative's full sign-off with its record compared is
run R23. The one recorded call that exits 0 stays open for the next session,
from a commit without the row.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Verdict
   * - four layouts, revision 1's base layers, revision 2's mask list,
       syntheses
     - 14:14
     - 14:20
     - built
   * - lane 1: ``signoff-run`` (base, ``-j 7``)
     - 14:20
     - 15:27
     - SIGNOFF PASS meander: 29 passed; not applicable: frozen, rebuilt,
       levels, faults, record (written)
   * - lane 1: ``signoff-single-run`` (``-j 7``)
     - 15:27
     - 16:01
     - SIGNOFF FAIL meander_single: 29 passed; failed: record (the pending
       row); not applicable: frozen, rebuilt, levels, faults
   * - lane 2: ``signoff-rev2-run`` (``-j 7``, ten minutes after lane 1)
     - 14:30
     - 15:38
     - SIGNOFF PASS meander-rev2: 30 passed; not applicable: rebuilt, levels,
       faults, record (written)
   * - lane 2: ``signoff-eco-run`` (``-j 7``)
     - 15:38
     - 16:49
     - SIGNOFF PASS meander-eco: 30 passed; not applicable: rebuilt, levels,
       faults, record (written)
   * - digests of the released layouts, own checks on the four layouts
     - 16:49
     - 17:10
     - the three released layouts equal to their digests; every own check
       passed on the four layouts

The sign-off runs took 149 minutes in all (``sign-off runs: 149 min``), with a
peak of 41,273 MB of memory in use (at 14:43, both lanes in their layout
checks). The call took 175 minutes (14:14:24 to 17:10:22), within the five hours that the release
allows. Times are UTC.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``meander``
     - ``meander-eco``
     - ``meander-rev2``
     - ``meander_single``
   * - setup, slow corner (ns)
     - +0.612
     - +0.381
     - +0.332
     - +0.739
   * - hold, fast corner (ns)
     - +0.035
     - +0.035
     - +0.035
     - +0.028
   * - synthesized cells
     - 77,053
     - 77,812
     - 77,934
     - 41,142
   * - power at the workload (mW)
     - 129.37
     - 129.44
     - 129.48
     - 70.54
   * - die area (um2)
     - 3,973,188
     - 3,973,188
     - 3,973,188
     - 2,258,326 (goal: at most 2,258,400)
   * - DRC with the extra rules (s)
     - 4,017
     - 4,252
     - 4,075
     - 2,025
   * - other
     -
     - 23 instances added by the late change (goal)
     - 0 base cells changed (goal)
     - IR drop 0.129% VDD, 0.083% VSS; port skew 0.084 ns

The three released configurations' figures equal R18's, and their layouts
equal release 1.2's digests. The derivative's are those of its layout with
the vias at the LEF's resistance (R21): ``adc_clk`` setup +2.633 ns,
``axil_clk`` +2.642 ns, shift-mode setup +12.25 ns, slow-corner hold
+0.183 ns, clock skew 0.190 ns, 48,803 placed cells at 64.4%. Its worst fast
hold path runs into the write address of engine 0's third delay line; the
figure rests on the SRAM's characterized fast Liberty (R21).

Own checks
----------

Every own check passed on the four layouts, in the same call: the floorplan
checks (with the derivative's pins, macro places and grid checked by edge,
since its tables came later), scan shift through the 17 chains, the
four-state reset on the RTL and the routed netlist, the four-state top bench,
the clock tree and idle power. The clock tree check now reads the slow
corner's own parasitics (R21), so its figures are higher than R18's.

.. list-table::
   :header-rows: 1

   * - Check
     - ``meander``
     - ``meander-eco``
     - ``meander-rev2``
     - ``meander_single``
   * - ``core_clk`` tree, slow corner: latency, skew (ns)
     - 1.723 to 2.092, 0.368
     - 1.724 to 2.092, 0.368
     - 1.725 to 2.092, 0.367
     - 2.092 to 2.405, 0.312
   * - idle power of the standard cells, share of full load
     - 4.735 mW, 4.27%
     - 4.735 mW, 4.27%
     - 4.734 mW, 4.26%
     - 4.135 mW, 6.84%

The call's exit status was 2: ``make signoff`` ends with an error when a
lane fails, and lane 1 failed on the derivative's ``record``.

Not checked
-----------

- The derivative's ``record`` against the recorded figures: failed here on
  the stale pending row, compared in R23.
- Release bars (``--release``) of the four configurations: next session.
- Metal fill and density are the chip's.
- The review draws of R21 ran beside this call on two cores and may have
  lengthened it by a few minutes.
