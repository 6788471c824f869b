R28 The latency of a sweep's last sub-sweeps, and pauses inside a sweep
=======================================================================

The documents gave up to 588 cycles for a sweep's last three complete
sub-sweeps after a close next start and up to 589 after an input pause (R26),
and the testbench allowed 589. Both figures were measured case by case and
missed inputs in which the two waits add. This run measures the latency on the
RTL of commit 3a90fe0 over those inputs and over pauses of ``tvalid`` inside a
sweep, on all four configurations. The design is unchanged. The specification
now gives one rule, up to 600 cycles for a sweep's last three complete
sub-sweeps, and the other documents and the bench's allowance follow it.

Probe bench
-----------

Each configuration's copy of the top-level testbench of commit 3a90fe0 (the
base's, and the copies that ``make eco-sources rev2-sources single-sources``
patches), not committed, with these changes and no others:

- the ADC clock's start offset as a plusarg, in place of the fixed 1.337 ns;
- ``LATENCY_TAIL_EXTRA`` at 60, so that every run ends and gives its largest
  figure (the check that a late sub-sweep is among its sweep's last three
  stays);
- a line with the latency of every timed sub-sweep;
- a run ``probe`` that plays its cases with the bench's plain player.

Cases come from each configuration's ``Case`` class and reference model, at
``core_clk`` 130 MHz and ``adc_clk`` 125 MHz, with the output always ready.
Each case begins with a whole sweep behind a fade-floor pause, then
``tvalid`` low for 300 ADC cycles. In the inputs below, W is a whole sweep,
S\ *n* a sweep of *n* samples with its start, and G\ *n* ``tvalid`` low for
*n* ADC cycles. Every simulation judges every word against the model, the
counters at the end and every sub-sweep's latency.

Results
-------

The largest latency of a sweep's last three complete sub-sweeps, over ADC
clock offsets of 0 to 7.8 ns in 200 ps steps unless noted. The base and both
revisions gave the same figures in every row.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16

   * - Input
     - Simulations per configuration
     - Base, revisions 1 and 2
     - Derivative
   * - W, G3, S266 to S269, G300, W
     - 160
     - 593
     - 588
   * - W, G3, S266 to S269, G4, W
     - 160
     - 592
     - 588
   * - W, G3, S13, G300, W
     - 40
     - 592
     - 592
   * - W, G3, S13, G4, W
     - 40
     - 591
     - 591
   * - W, S256, G300, W and W, S268, G300, W
     - 80
     - 590
     - 586
   * - S2300 to S3900 (six lengths drawn at random), G4, W
     - 240
     - 588
     - 586
   * - Random: W, G0 to G3, S1 to S4095, then G4, G5, G6 or G300, W; or
       S512 to S4095, then the same ends, W; random offsets
     - 800 base, 400 each other
     - 592 base, 591 revisions
     - 590
   * - W, G3, S256 to S280 by 3, G5 or G300, W (base); W, G3, S1 to S37
       by 4, G5 or G300, W (derivative)
     - 720 base, 800 derivative
     - 593 (14 of 720)
     - 592

All 6,400 simulations of the table passed with the probe's allowance, and no
late sub-sweep fell outside its sweep's last three. The largest figure anywhere is
593 cycles, on sub-sweep 13 of the whole sweep in the first row.

The cause is in the framer. A step is taken only with a sample or a flush
step, so a sub-sweep whose last FFT steps come after its sweep's last sample
is delayed by every core cycle without a step before them. A probe line on
the framer's steps gave, for W, G3, S268, G300, W, three cycles without a step
before the continuing sweep's start (the four-cycle watch allows at most
three) and six before the flush that the input pause starts (the most, for a
pause or for a start that cuts the short sweep). A short sweep of 266 to 269
samples ends before it has pushed out the whole sweep's sub-sweep 13, so both
waits fall on it. The flush credit is capped at 100, which the waits always
reach, so every flush begins with exactly 100 back-to-back steps and then
runs in groups of 25 (seen on the same probe line for every flush). It thus
gains back one cycle in 25 steps and four cycles at most, and a sub-sweep that
needs only its first steps leaves nearly the whole wait late. The waits come
to at most nine cycles over a steady stream, so 600 cycles leaves seven
cycles over the largest figure measured. The earlier statement that a flush
resumes after at most four back-to-back steps was wrong, as was the statement
that the wait before a flush is made up at its start.

Pauses inside a sweep
---------------------

A whole sweep with ``tvalid`` low for four ADC cycles, ten offsets each, on
every configuration:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Pause
     - Latency
   * - Once, before sample 2,000
     - sub-sweeps 4 and 5 take 586 to 588, the others 582 to 586
   * - After every 64 samples
     - sub-sweeps 0 to 12 take 618 to 621, sub-sweep 13 599 to 600
   * - After every 16 samples
     - 718 to 721, past the limit of 650, on every sub-sweep measured before
       the bench stopped at its error limit

Each pause delays every sub-sweep whose FFT steps are still to come by its
length. No sub-sweep but a sweep's last three may pass 586 in the bench, so
it failed every run of the last two rows, and of the first row every run on
the base and both revisions and 2 of 10 on the derivative, whose sub-sweep 4
reached 587 at those offsets only. The specification now says that the latency figures hold
while the samples of each sweep arrive on consecutive ADC cycles.

Bench and checks after the change
---------------------------------

``LATENCY_TAIL_EXTRA`` is now 14, so the bench allows a sweep's last three
complete sub-sweeps up to 600 cycles. The base bench with this change, on
W, G3, S268, G300, W at 40 offsets, passed all 40 (largest 593). A copy with
the allowance at 6 (up to 592) failed 6 of the 40, each with one error::

    ERROR [120068.274 ns] probe: sweep 1 sub-sweep 13 latency 593 cycles, expected 584 within 2

With the committed bench, sign-off's design and bench checks (``signoff run
--only design,bench``) passed on the base, both revisions and the derivative,
each with throughput 1000 per 1000 and workload latency 586 cycles. Its
mutant and coverage checks (``--only mutants,coverage``) passed on all four,
with 26 of 30 drawn mutants and 19 of 20 control mutants caught on the base
and both revisions and 27 of 30 and 20 of 20 on the derivative, the same
survivors as in R26.

Not run
-------

No layout was run, since the design is unchanged. The pauses inside a sweep
were tried at four ADC cycles only. The bench's own runs were not extended
with the inputs above, so the bench holds the 600-cycle rule only on the
sweeps that its runs play.
