Verification
============

Project checks
--------------

Sign-off runs the testbench on the RTL and on the netlists, but it never
shifts the scan chains, it runs the RTL in two states and starts its netlist
runs from random values rather than unknown ones, and its power figure is not
split into load and idle. Four checks of our own cover the rest. Each has a make target, and a ``-bad`` target that
feeds it a broken input and passes only if the check then fails. The
simulator and the power tool that they call are set in ``tools/``.

Scan shift
~~~~~~~~~~

In shift mode (``scan_en`` and ``test_mode`` high, all three resets released)
every clock gate is open and every reset synchronizer is bypassed, so each
chain is a plain shift register from ``scan_in[i]`` to ``scan_out[i]``. The
testbench ``tests/scan/scan_shift_tb.sv`` runs both clocks at 25 MHz and shifts
a pseudo-random pattern into all 17 chains at once, chain 16 on ``adc_clk``.
Once a chain of N flops has taken N bits, every further bit must come out of
``scan_out`` exactly N edges after it went in. We check 512 bits per chain,
so a chain that is shorter, longer, broken or inverting fails.

The lengths come from the chain list that the scan script writes
(``scan_chains.tsv``). Before the run, ``scripts/scan_shift.py`` holds that
list against the netlist: 17 chains, chain 16 alone on ``adc_clk``, positions
without gaps, and every listed flop present as a scan flop. Lockup latches
are listed without a position and add no bit.

::

   make scan-shift NETLIST=path/to/netlist.v CHAINS=path/to/scan_chains.tsv

``NETLIST`` and ``CHAINS`` default to the layout flow's ``6_final.v`` and
``scan_chains.tsv``. ``make scan-shift-bad`` makes a copy of the netlist in
which the flops at positions 100 and 300 of chain 5 take each other's scan
input (``tests/cases/scan_bad/swap_scan_inputs.py``), which cuts 200 flops out
of that chain.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Run time
   * - routed (``6_final.v``) of release 1.0, 11,207 flops, 680 to 693 per
       ``core_clk`` chain and 318 on ``adc_clk``
     - pass, 512 bits per chain
     - 1.4 s
   * - routed base and late change of release 1.1 (R15), 11,349 flops with
       the spares, 688 or 689 per ``core_clk`` chain and 326 on ``adc_clk``
     - pass, 512 bits per chain
     - not timed
   * - routed revision 2 of release 1.2 (R18), the same chains, with its
       32 copy flops among the spares
     - pass, 512 bits per chain
     - not timed
   * - placed (from ``3_place.def``), same chains
     - pass
     - 1.4 s
   * - routed, chain 5 broken
     - fail: chain 5 differs in 264 of 512 bits, the other 16 pass
     - 1.4 s

Four-state reset
~~~~~~~~~~~~~~~~

``tests/four_state/reset_tb.sv`` starts the block with every register unknown
and holds the three resets low for 12 core cycles, with both clocks and
``axil_phase`` running, then releases them together. From the fourth cycle of
the reset on, at every falling edge of ``core_clk``, no control output may be
X or Z: ``s_axis_adc_tready``, ``m_axis_phase_tvalid``, ``m_axis_phase_tlast``,
``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready`` and
``s_axil_rvalid``. After 400 idle cycles ``s_axis_adc_tready`` must be high.
The bench then reads ``ID``, ``STATUS`` and ``CTRL``, writes ``FADE_FLOOR`` and
reads it back, and idles for 100 more cycles. Read data and responses must be
known, and ``ID`` must read 0x4F464452. ``scan_out`` is not checked, because it
only carries chain data in shift mode.

The simulator runs four-state. A netlist runs on the kit's Verilog cell and
SRAM models with their specify blocks off.

::

   make four-state                            # RTL
   make four-state NETLIST=path/to/netlist.v

``make four-state-bad`` runs the RTL with a copy of ``rtl/registers.sv`` in
which ``s_axil_bvalid`` has lost its reset
(``tests/cases/four_state_bad/drop_reset.py``).

.. list-table::
   :header-rows: 1

   * - Design
     - Result
     - Run time
   * - RTL
     - pass, 558 falling edges checked
     - 0.2 s
   * - placed netlist
     - pass
     - 0.3 s
   * - routed netlist (``6_final.v``)
     - pass
     - 0.3 s
   * - RTL without the reset of ``s_axil_bvalid``
     - fail: ``s_axil_bvalid`` is X at the first checked edge (30.8 ns)
     - 0.2 s

Four-state testbench
~~~~~~~~~~~~~~~~~~~~

The top-level testbench also runs in the simulator, four-state from unknown
values, with the RTL's assertions on. Among them are the phase unit's
``reference_idle_after_read``, ``reference_capture_edge`` and
``reference_clock_open``, on which the multicycle path from the reference
store in ``constraints/meander.sdc`` rests. ``make four-state-bench`` runs
every run that ``design.json`` lists, one after another. A run passes when the
simulator exits with 0, the bench prints ``BENCH PASS`` and no assertion has
failed. The bench prints ``BENCH FAIL`` with exit code 0, so the exit code
alone is not enough.

::

   make four-state-bench
   make four-state-bench FOUR_STATE_RTL='$(ECO_RTL)' \
       FOUR_STATE_BENCH='$(ECO_SRC)/tb/meander_tb.sv' FOUR_STATE_DESIGN='$(ECO_DESIGN)'

The second form runs the revision 1 copy with its twelve runs, after
``make eco-sources``. ``FOUR_STATE_BENCH`` defaults to the power check's
bench. ``make four-state-bench-bad`` runs ``idle`` on a copy of the phase unit
in which ``capture_valid`` follows ``store_reading`` directly, so the
reference word is taken on the first edge after the read
(``tests/cases/four_state_bench_bad/move_capture.py``). The zero-delay
simulation still gives the right words, and only the assertions catch it.

The bench starts from the power-on of the integration notes: all three resets
low for eight core cycles with ``test_mode`` low, so every clock gate stays
shut in the reset and an engine's clock may not tick until the first window
table write. The capture assertions therefore keep their history of
``store_reading`` in two flops that the reset clears, rather than in
``$past``, which would reach back to the unknown values of the one tick before
the reset, or across a core reset to a read that the reset cancelled. The run
``reset_core`` asserts its core reset two engine edges after a reference read
for that reason.

.. list-table::
   :header-rows: 1

   * - Design and bench (run R24)
     - Result
   * - RTL, 11 runs, and the copies of revision 1 and 2 (12 runs) and of
       ``meander_single`` (12 runs)
     - pass
   * - RTL with the phase unit's former ``$past`` history, 11 runs
     - fail: four failures of ``reference_capture_edge`` after the power-on in
       every run, and two more after the core reset in ``reset_core``
   * - RTL with the capture one edge early, ``idle``
     - fail, in ``reference_capture_edge`` and ``reference_idle_after_read``,
       with every word correct

Netlists were not run in this check.

Idle power
~~~~~~~~~~

With the input paused for the laser retrace, standard-cell power must be at
most 15% of that at full load. Both windows are the testbench's own, from its
``workload`` run. The load window runs from the handshake of sample 1,024 to
that of sample 3,072 of the third sweep (16,384 ns), with both engines busy
and words leaving. The idle window is 3,000 ns long and opens ten core cycles
after the last word has left.

``make idle-power`` runs the workload on the netlist three times: once to
read the windows from its ``FIGURE`` lines and to see it pass, then once for
each window with the activity of every net recorded from the window's start.
Each recording run stops at the end of its window. The power tool reads SAIF
activity only on cell pins, so ``scripts/idle_power.py`` gives every cell pin
the activity of its net. ``scripts/idle_power.tcl`` then reads the typical
Liberty (1.2 V, 25 C, the corner of sign-off's own power figure), the
netlist, ``constraints/meander.sdc`` and, when a SPEF lies beside the netlist,
its parasitics. It reports power once for each window and sums the
sequential, combinational and clock groups, which leaves the macros out. It
prints both powers, the ratio and PASS or FAIL, and exits non-zero on a miss,
on a missing input, or when a SAIF file covers less than its window.

::

   make idle-power NETLIST=path/to/netlist.v SPEF=path/to/netlist.spef

``NETLIST`` defaults to the flow's ``6_final.v`` and ``SPEF`` to the file of
the same name ending in ``.spef``, if there is one. ``make idle-power-bad``
reports the activity of the last run against a limit of 1% and must fail.

The last run was on the routed netlist with its extracted parasitics, and
took 145 seconds, most of it in the two recording runs. Every one of
the 314,007 cell pins had activity in both windows.

.. list-table::
   :header-rows: 1

   * - Window
     - Length
     - Standard cells
     - Clock group
     - Macros, left out
   * - load
     - 16,384 ns
     - 111.4 mW
     - 22.0 mW
     - 58.7 mW
   * - idle
     - 3,000 ns
     - 5.07 mW
     - 2.77 mW
     - 0.002 mW

The idle power is 4.56% of the load power, which passes. At a limit of 1%
the same activity fails, as it should.

OpenSTA 3.1.0 gives 137.9 and 7.29 mW (5.29%) on the same files. The whole
difference lies in the flops' internal power. On a single
``sg13g2_sdfrbpq_1`` clocked at 100 MHz with its data held, the Liberty
tables give 0.022 pJ per cycle, which is 2.21 uW. The power tool that we use
reports 2.23 uW and OpenSTA 4.43 uW, so OpenSTA counts each clock edge's
energy twice. Note that sign-off's own power figure may carry the same
factor.

Some effects are not covered. The simulation has no delays, so glitch power
is not counted. The routed netlist lacks the antenna diodes that its SPEF
names, and the tool drops those 48 references with a warning. Only the
typical corner is reported.

Revision 1 testbench
--------------------

``eco/tb.patch`` makes the copy of the top-level testbench a revision 1
bench. It expects ``CONFIG`` to read revision 1, reads its cases from the
copy (``build/eco/src/tests/cases/``), and the copy's case generator runs the
model at revision 1. Every base run is kept, and the patch adds the twelfth
run ``late_change``: seven sweeps with the fade floor at each sweep's median
magnitude or at 0, so that about half the bins fade and a reference word mixes
kept and written lanes. Each word is compared with the model and sorted into a
case by the faded and no-reference flags of its bin's history, and the log has
a line for each case.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Case of ``late_change``
     - Words, revision 1
     - On the base revision's RTL
   * - A bin that fades after good sweeps (old reference kept, zero step,
       unwrapped phase held)
     - 4,313, all equal
     - 4,312 differ
   * - A bin that recovers after fading (difference against the kept
       reference)
     - 3,507, all equal
     - 3,501 differ
   * - A bin faded in the first sweep after the engines are enabled, with no
       reference (new phase written, ``U = 0``)
     - 4,177, all equal
     - 1,950 differ
   * - Other words
     - 14,883, all equal
     - 7,913 differ

On the base RTL nine of the other eleven runs fail too (``tables`` on
``CONFIG``), and only ``idle`` passes. An RTL variant that lets a faded bin
without a reference keep its lane fails in the third case. The patched
generator at revision 0 writes every base case file byte for byte, and at
revision 1 only the expected words of nine runs change.

Revision 1 unit testbench
-------------------------

For the late change, patches in ``eco/`` turn the phase unit's and the unwrap
unit's testbenches in the copy of the sources into revision 1 benches. ``make eco-units`` builds the
copy and runs all its unit testbenches on its RTL. The bench sends eight
sweeps of sub-sweeps 0, 7 and 14 with a new fade floor in each (3000, 1300,
700, 12000, 300, 2400, 1300 and 0), so bins fade and recover. Its own
reference takes a bin's new phase unless the bin is faded and has a valid
reference, and every difference of the next sweep is checked against it.
Every write-back is also compared with that reference as it happens. The
bench queues the word that the store must hold after each group (address and
all four lanes, kept lanes with their old phase), checks the address of each
write, and reads the written word from the SRAM model's array on the next
falling edge. After the last sweep it reads all 192 words of the three
sub-sweeps once more, because nothing else reads the last write-back. The
number of compared words must equal the unit's write count, and at least one
kept lane must be among them. Bins are 1 to 7 idle cycles apart, and half of
them come at the full rate of one idle cycle, because only then can a bin
pass while a later group's read holds a write-back off. The bench counts
those cycles from the unit's write-back handshake, and fails unless at least
one of them sees a passing bin whose lane-write bit differs from that of the
waiting word.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - RTL
     - Result
   * - revision 1
     - pass, 6,144 bins, 1,536 write-backs and 192 words read back compared,
       2,211 lanes kept, 1,962 differences taken against a kept phase, 75
       cycles of write-back wait with a bin passing, 21 of them with another
       lane-write bit
   * - base revision
     - fail with 4,053 errors (1,906 differences and 2,147 store lanes)
   * - revision 1 with the first three lane-write bits taken when the write
       is issued
     - fail with 54 errors (25 differences and 29 store lanes)
   * - revision 1, lane 2 always written
     - fail with 1,089 errors, the first being ``store write-back, sweep 1
       sub-sweep 0 word 4 lane 2 (bin 18, kept): 46240, expected 34174``
   * - revision 1, lane 0's mask bit inverted
     - fail with 2,904 errors
   * - revision 1, lane 1 not written in the last sweep only
     - fail with 372 errors, all of them store lanes, which the bench before
       release 1.1 passed

``tests/units/phase_mask_bad.sh`` builds the three broken masks from the
patched RTL and requires the bench to fail on each and pass on the good copy
(about 40 s).

Before release 1.1, ten further seeds passed on revision 1 with 66 to 105
wait cycles, 19 to 30 of them with another bit. A second patch gives the unwrap unit's testbench the
revision 1 rule (a faded bin with a reference takes a zero step). It checks
2,048 words on revision 1 without error, and fails on the base revision's
unwrap with 281 errors, 187 of them faded bins with a reference and 94 later
words of the same bins. The other unit testbenches run unchanged in the copy
and pass.

Revision 2 testbench
--------------------

``eco/rev2/tb.patch`` turns the copy of revision 1's bench, generator and
model into revision 2's (``build/rev2/src/``). The bench expects ``CONFIG``
to read revision 2, and ``late_change`` gains three sweeps, each after a
disable and enable of the engines, so that no bin has a reference and the
other fields of a word do not depend on its faded flag. In each of them the
host writes ``FADE_FLOOR`` once for every sub-sweep from the second on,
alternating between the sweep's 40th and 60th percentile magnitudes. The
bench finds each sub-sweep's bin-0 edge from its bin-0 word, which the
interface description places 12 (engine 0) or 13 (engine 1) core cycles
after it, expects the next edge 266 cycles later, and aims the write's
response edge one cycle before, on, one or two cycles after, or about 128
cycles after that edge, in turn for each engine. Every faded flag of these
sweeps is then checked against the floor of the last write whose response
edge, as measured at the ports, came before its sub-sweep's bin-0 edge, with
the magnitudes from the model (``magnitudes.hex``). The run fails unless each
engine has at least one write one cycle before, on, one cycle after and in
mid-sub-sweep after its bin-0 edge. The bench has twelve runs, the most that
sign-off takes, so the check joins ``late_change`` rather than forming a run
of its own.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - RTL, ``late_change`` four-state with assertions
     - Result
   * - revision 2
     - pass: 38,400 words of 150 sub-sweeps, 11,520 faded flags checked
       against their sub-sweep's floor; of 42 writes, 9 landed one cycle
       before the bin-0 edge they were aimed at, 8 two to five cycles
       before, 7 on it, 8 one cycle after, 2 two cycles after and 8 126 to
       128 cycles after, each engine in every class that the run requires
   * - revision 1 (``make rev2-bench-bad``)
     - fail: the first timed sub-sweep is judged against two floors, since
       the write aimed at the next sub-sweep lands in its second half; the
       bench stops after eight such flags

The phase unit's bench at revision 2 (``eco/rev2/units.patch``) changes the
floor in four sweeps at -1, 0, +1 and +100 cycles from the edge that takes
sub-sweep 7's bin 0 into the result register, 16 edges after its entry
register, and expects sub-sweep 7 to take the new floor only at -1 and
sub-sweep 14 to take it in every case. It passes on revision 2 with 6,144
bins, and fails on revision 1's phase unit, whose faded flags in sub-sweep 7
follow the floor of their own cycle.

No mutant that sign-off drew on revision 2 touched the floor copy: not the
default draw of R18 and R19, nor the review draws of seeds 1 and 2 (below).
``tests/units/phase_floor_bad.sh`` (``make rev2-units-bad``, part of CI)
therefore builds five broken copies of revision 2's phase unit, runs the
phase bench at revision 2 on each in the four-state simulator, and requires
it to fail on each and to pass on the good copy (about 10 seconds). With a
copy whose edit changes nothing (the copy ANDed with all ones) in place of
the last, the check printed ``the bench did not report FAIL`` for it and
exited 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Revision 2's phase unit, broken copy
     - Phase bench at revision 2
   * - the copy loads on every result, not only bin 0's
     - fail with 475 errors
   * - the copy loads on bin 1's edge
     - fail with 86 errors
   * - the copy loads one edge after bin 0's, from the result register's
       valid and index
     - fail with 55 errors
   * - the compare reads the register file's floor, not the copy
       (revision 1's rule)
     - fail with 475 errors
   * - the copy loses bit 13, which only the floors from 8,192 up carry
     - fail with 489 errors

Review draws of mutants on revision 2 and the derivative
--------------------------------------------------------

``signoff run signoff/meander_rev2.toml --only mutants --seed N`` and the
same for ``signoff/meander_single.toml`` ran with seeds 1 and 2 on two cores
each in run R21 (sign-off 1.6d), before and after the bench gained three
checks: a host reset against a write whose response is held, 0 to 7 core
cycles after its handshake (``reset_axil``), the length of the ADC side's
restart after an ADC reset (``reset_adc``, at least 12 ADC cycles) and that
of the host side's after a core reset (``reset_core``, at least 7 core
cycles). Each check was first seen to fail in the four-state simulator on the
mutants that it is for (run R21 lists them). A review draw is no sign-off,
and the default draw passes on every configuration. The "before" runs used
commit 4a03933 (revision 2 in the project's checkout, the derivative in a
clone), the "after" runs commit c95612a, with the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 8 22 22 32

   * - Configuration
     - Seed
     - Before: all, control
     - After: all, control
     - Survivors after
   * - ``meander-rev2``
     - 1
     - 26 of 30, 19 of 20 (pass)
     - 27 of 30, 19 of 20 (pass)
     - caught now: the ADC reset's synchronizer bypassed (``reset_adc``);
       equivalent: ``table_request_held``, ``framer.step`` and
       ``window.out_keep`` never reset; stays: CORDIC stage 7's valid in
       ``busy``
   * - ``meander-rev2``
     - 2
     - 26 of 30, 16 of 20 (pass)
     - 27 of 30, 17 of 20 (pass)
     - caught now: ``stopped_seen`` in tready's room-for-one branch
       (``reset_adc``), ``request_answered`` (``reset_axil``); equivalent:
       ``host_capture`` never reset, engine 1's CORDIC tag bit 8, the read
       request's select bit, engine 1's ``clock_hold``, ``stopped_seen`` in
       tready's branch for a taken sample; stays: the packer's room bound
   * - ``meander_single``
     - 1
     - 26 of 30, 20 of 20 (pass)
     - 27 of 30, 20 of 20 (pass)
     - caught now: the ADC reset's synchronizer bypassed (``reset_adc``);
       equivalent: ``framer.step`` never reset, the multiplier's negative
       saturation bound; stays: ``store_write`` in ``writeback_last``
   * - ``meander_single``
     - 2
     - 28 of 30, 16 of 20 (pass)
     - 29 of 30, 18 of 20 (pass)
     - caught now: ``stopped_seen`` in tready's room-for-one branch
       (``reset_adc``), ``request_answered`` (``reset_axil``), the core
       reset's synchronizer bypassed (``reset_core``); equivalent:
       ``stopped_seen`` in tready's branch for a taken sample,
       ``read_pending`` cleared after one cycle; stays: the packer's room
       bound

All the survivors lie in RTL that the four configurations share, and none
in revision 2's change. The testbench notes, under "Review draws", give for
each the run that now catches it, the reason from the RTL why no input can
tell it apart, or the reason it stays. Three stay, each a change of the
cycle of one event that the bench does not time exactly: the CORDIC's
stage-7 valid in ``busy`` (a lone bin one cycle late, within the latency
tolerance), the packer's room bound (the steps stop two words later under
backpressure) and the derivative's ``store_write`` in ``writeback_last`` (a
reference-valid bit set some cycles early). The release 1.2 draws, on the sign-off
version installed then, drew other mutants with the same seeds (seed 1 then
caught 25 of 30, with ``framer.clear_references`` never reset among its
survivors); that mutant is not in these draws, and the testbench notes give
the reason why it is equivalent.

The sign-off function checks of ``meander-rev2`` (design, bench, gatesim on
the synthesized and routed netlists, mutants, coverage, rtl, structure and
crossings) passed in 12 minutes on the layout of commit 986544b. The mutant
check left the same five survivors as revision 1, listed in the testbench
notes.

Single-engine testbench
-----------------------

``single/tb.patch`` turns a copy of revision 2's bench and case generator
into the derivative's (``build/single/src/``). The bench takes its engine
count from the define ``MEANDER_NUM_ENGINES``, like the RTL, and 2 where it
is undefined. The generator writes every case from the model at one engine
and revision 2, so the expected words hold only even sub-sweeps. Every run
keeps its purpose. What changes with one engine is this:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run or check
     - At one engine
   * - ``CONFIG``
     - expected to read 0x0201
   * - ``WINDOW1`` accesses (``tables``, ``reset_core``, the table loads)
     - expected to answer DECERR and read 0, where the engines are off as
       well as while they run
   * - Order of words
     - no word pairs with another engine's; each sub-sweep's words must
       still leave in arrival order
   * - ``late_change``, floor writes at bin-0 edges
     - each write is aimed at the next processed sub-sweep's edge, 532
       cycles after the last instead of 266, and only engine 0 is reported
       and required to have a write one cycle before, on, one cycle after
       and in mid-sub-sweep after its edge
   * - ``backpressure``, mid-sweep stall
     - 800 cycles instead of 400, because one engine fills the output FIFO
       at half the rate; at 400 the input was never held off and the run
       failed on that check
   * - ``backpressure``, flush stalls
     - 800 and 860 cycles instead of 400 and 460, and only even sub-sweeps
       compared; with the base's lengths the flush steps stopped for too
       short a time, and the framer's credit cap mutant survived (below)

The model's self-checks gain four cases at one engine and revision 2
(``single/model.patch``, ``make single-model``): only even sub-sweeps in
engine 0, phases and differences equal to the two-engine model's even
sub-sweeps, unwrapped phases that follow the even sub-sweeps alone, and a
floor per sub-sweep.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Run
     - Result
   * - sign-off's design and bench checks at one engine
     - pass, 16 runs; throughput 1000 per 1000, latency 586 cycles
   * - ``late_change`` at one engine, derivative's RTL
     - pass: 6,144 faded flags checked against their sub-sweep's floor; of
       15 writes for engine 0, 5 landed one cycle before the bin-0 edge, 2
       on it, 4 one cycle after and 4 in mid-sub-sweep after it
   * - ``late_change`` at one engine, revision 1's RTL
       (``make single-bench-bad``)
     - fail: sweep 7's sub-sweep 2 is judged against the floor of its own
       cycle, and the bench stops after eight such flags
   * - mutants, default draw, at one engine (R20)
     - pass: 27 of 30 caught over all modules (1 set aside), 20 of 20 in
       control logic
   * - coverage at one engine (R20)
     - pass: 99.1% of lines, 98.3% of branches

The first mutant run at one engine, with the base's flush stalls, caught
19 of 20 in control logic. It left the framer's cap on the flush pacing
credit (``credit_sum > CREDIT_LIMIT`` stuck at 0), which the base's
``backpressure`` catches. At one engine the flush steps stopped for only
about 30 and 90 cycles of the 400 and 460, so the credit's wrap moved the
end of the flush by less than the two cycles that the bench allows. With
stalls of 800 and 860 cycles, the same mutant made the sweep that waits for
the second flush leave four cycles early against the first, and the bench
failed. The other three survivors are those of the base (the reference-valid
bit taken at every bin, and the clock of the reference store and of the
second delay line inverted), whose reasons the testbench notes give.

No RTL fault showed at one engine: the bench, the four-state checks and
sign-off's function, rtl and equivalence checks all passed on the RTL as it
was, and the only RTL change for the derivative is the define.
