R26 The lowest adc_clk and the latency after an input pause
============================================================

Two figures that the documents gave with the mends of R24 were wrong: the
lowest ``adc_clk`` at which sweeps run whole and back to back (given as
29.4 MHz), and the largest latency of a sweep's last three complete sub-sweeps
when an input pause ends the sweep (given as 588 cycles). This run measures
both again on the RTL of commit 9981e26. The design is unchanged; the
documents and the top-level testbench's allowance for those sub-sweeps
follow the figures below.

Probe bench
-----------

A copy of the top-level testbench of commit 9981e26, not committed, with
these changes and no others:

- the ADC period and the ADC clock's start offset as plusargs, in place of the
  fixed 8 ns and 1.337 ns;
- the latency check switched off by a plusarg (used for the slow clocks,
  where the latency is not the design's figure);
- a count of ADC cycles in which ``s_axis_adc_tvalid`` is high and
  ``s_axis_adc_tready`` low, and of the runs of such cycles;
- a run ``probe`` that plays its cases with the bench's plain player, with no
  throughput or held-start check;
- in one copy ``LATENCY_TAIL_EXTRA`` at 3 in place of 2 (the change that this
  run makes to the bench).

Cases come from the ``Case`` class of ``tests/cases/gen_cases.py`` and its
reference model, with ``core_clk`` at 130 MHz and the output always ready.
Each simulation begins with a whole sweep behind a fade-floor pause, as the
committed runs do. Every simulation judges every word against the model, the
counters at the end, and (where on) every sub-sweep's latency.

Latency after an input pause
----------------------------

All at an ADC period of 8 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Input
     - Simulations
     - Largest latency of a sweep's last three complete sub-sweeps
   * - A whole sweep; at once a sweep of 3,840 samples; ``tvalid`` low for
       303 ADC cycles; a sweep of 4,094 samples. ADC clock offsets 0 to
       7.83 ns in 48 steps.
     - 48
     - 589 in 25 (sweep 1, sub-sweep 11, its third-last complete one), 588 in
       23. The bench with the old allowance failed the 25; with the new one
       all 48 pass.
   * - Five sweeps of random length (1,024 to 4,095 samples), each followed
       by a pause of 300 ADC cycles, then a whole sweep; random offsets.
     - 120 (600 sweeps on a pause)
     - 589 in 18, 588 in 29, 587 in 33, 586 in 40; never more than 589
   * - Five sweeps of random length, each followed by a gap of 1, 2 or 3, 4 to
       40, or 40 to 700 ADC cycles, drawn alike; then a whole sweep.
     - 120
     - 589 in 6, each in a sweep that a gap of 8 to 554 cycles ended (an
       input pause); none after a gap of one to three cycles

The largest figure after an input pause is therefore 589 cycles, one more than
the documents gave, and well inside the limit of 650. The flush starts six
cycles after the sweep's last sample, and its accumulator, capped at four
cycles' worth, gains back one cycle only on every 25 back-to-back steps, so a
sub-sweep that needs only the first steps of the flush leaves nearly the whole
wait late. Every sub-sweep at 589 cycles was an odd one (31 times sub-sweep
11, 5 or 7, in the runs with the old allowance), so on engine 1, whose unwrap
takes one cycle more.

The derivative, with the same probe changes made to its copy of the bench and
its cases written by its copy of the generator at one engine:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Input
     - Simulations
     - Largest latency
   * - The first input above, 48 ADC clock offsets
     - 48
     - 588 in 25, 587 in 23
   * - Random lengths, each ended by a pause of 300 ADC cycles
     - 60
     - 588 in 4, 587 in 11, never more
   * - Random lengths and random gaps, as above
     - 60
     - 588 in 2, 587 in 7, never more

All 168 passed. The derivative's last three sub-sweeps therefore stay within
the base's figures.

The lowest adc_clk
------------------

Latency check off. Two inputs:

- *retrace*: a whole sweep, then four times a gap of ``tvalid`` low so that
  the next sweep start arrives 100 to 400 core cycles (drawn at random) after
  the last sample, while the flush runs, and a whole sweep;
- *back to back*: six whole sweeps with no gap.

A simulation fails when any word or counter differs from the model; an extra
stall is a run of ``tready`` low beyond the four expected retrace stalls, or
any stall in back-to-back sweeps.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ADC period (ns)
     - Simulations
     - Result
   * - 20, 22, 24 to 27 by 1, 27.5, 27.75
     - 16 retrace and 16 back to back at each
     - all pass, no extra stall
   * - 24.0 to 32.0 by 0.125
     - 6 retrace at each (390)
     - none of the 186 at 27.75 ns or faster fails; above it 106 of 204 fail,
       at 21 of the 34 periods, the first at 27.875 ns
   * - 25.0 to 27.75 by 0.25
     - 12 retrace and 6 back to back at each (216)
     - all pass, no extra stall
   * - 28, 29, 30.5, 31, 31.5, 33, 34
     - 16 retrace and 16 back to back at each
     - retrace: 28, 29 and 31.5 pass, 30.5, 31, 33 and 34 fail all 16;
       back to back: a flush in 2 of 16 at 31, 6 at 31.5, 15 at 33 and 11 at
       34 (each failing at 33 and 34), none at 30.5 or faster
   * - 36, 40, 44, 46
     - 2 back to back at each
     - each flushes after a sweep and then loses the next
   * - 47, 47.5, 48, 50
     - 2 back to back at each
     - every sweep ends as a short one (``SHORT_SWEEPS`` reads 6)

In a failing retrace simulation at 30.5 ns, a copy that also prints the
framer's short-sweep cut showed both lost sweeps cut after 16 samples, and
``SHORT_SWEEPS`` read 2 at the end. That matches the mechanism: the framer
takes the start and the 16 samples queued behind it within about 16 core
cycles of the flush's end, the write side learns of the freed room only
through its synchronizer at the slow clock, and the FIFO head stays empty for
the six-cycle pause.

The design meets both statements down to 27.75 ns (36.0 MHz) in every
simulation here. The documents now rate ``adc_clk`` down to 40 MHz (25 ns),
which leaves that margin, and say what happens below 36 MHz. A steady stream
reaches the pause only once the ADC period exceeds six core cycles
(46.15 ns): 46 ns did not, 47 ns did in every sweep.

Stopping adc_clk
----------------

The integration notes let ``adc_clk`` stop two rising edges after the last
handshake. The probe copy gained a plusarg that stops the ADC clock, held
low, once it has risen a given number of times after the edge of the last
sample's handshake. A whole sweep at 8 ns, twelve ADC clock offsets each:

.. list-table::
   :header-rows: 1

   * - Rising edges after the last handshake
     - 0
     - 1
     - 2
     - 3
   * - Simulations that pass
     - 0 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12

With no edge, the last sample stays in the input FIFO's input register and
sub-sweep 14 never comes out. One edge writes it into the FIFO, and the core
side then reads it through the pointer's synchronizer at ``core_clk``. The
notes keep two edges, one of them margin, and now say so.

Bench and checks after the change
---------------------------------

With ``LATENCY_TAIL_EXTRA`` at 3 in the committed bench, sign-off's design and
bench checks (``signoff run --only design,bench``) passed on the base, both
revisions and the derivative, each with throughput 1000 per 1000 and workload
latency 586 cycles; its mutant and coverage checks (``--only
mutants,coverage``) passed on all four: 26 of 30 drawn mutants and 19 of 20
control mutants caught on the base and both revisions, 27 of 30 and 20 of 20
on the derivative, the same survivors as in R24.

Not run
-------

No layout was run: the design is unchanged. The slow-clock simulations ran on
the base only; the derivative has the same input FIFO and framer, and was not
simulated at slow clocks. The sign-off of the four
configurations on this commit is left to the release run.
