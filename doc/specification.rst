Meander-OFDR beat demodulator: specification
============================================

Meander-OFDR demodulates the beat signal of a segmented-sweep fiber strain
interrogator. ADC samples arrive at 125 MS/s. Each 4096-sample sweep is cut
into 15 half-overlapped sub-sweeps of 512 samples, and every sub-sweep gives a
phase sample for each of the 256 positive frequency bins, each bin being one
stretch of fiber. Two identical engines take the sub-sweeps in turn, a shared
unwrap unit keeps a running phase for every bin, and a packer sends one 32-bit
word per bin to the host's packet builder.

The block is one flat level, ``meander``, in IHP SG13G2, clocked at 130 MHz.
This document is the reference for the RTL, the reference model and the
testbench. Ports and registers are tabulated in the interface description
(*Meander-OFDR interface*). Numbers that the testbench checks are given here
once.

.. contents::
   :local:
   :depth: 1

Data flow
---------

::

   ADC stream ──► input FIFO ──► framer ──┬─► engine 0: window ─ FFT ─ phase ──┐
   (adc_clk)     (16 words)    (core_clk) └─► engine 1: window ─ FFT ─ phase ──┤
                                                                              ▼
                                           phase stream ◄── packer ◄── unwrap
                                           (32-bit words)  (256-word FIFO)

Samples cross from ``adc_clk`` into ``core_clk`` through a 16-word FIFO. The
framer counts samples within the sweep and hands each one to the engine, or
both engines, whose sub-sweep covers it. Sub-sweep ``j`` (0 to 14) covers
samples ``256 j`` to ``256 j + 511``. Engine 0 takes the even sub-sweeps
(8 per sweep) and engine 1 the odd ones (7 per sweep), so every sample past the
first 256 and before the last 256 goes to both engines.

Each engine windows its frame, takes a 512-point FFT and turns every positive
bin into a phase and a magnitude. It subtracts the phase that the same bin of
the same sub-sweep had one sweep earlier, and stores the new phase for the next
sweep. The unwrap unit turns the stream of phase differences of each bin into a
continuous phase. The packer puts one bin into each output word.

With ``NUM_ENGINES = 1`` only engine 0 is built, and only the even sub-sweeps
are processed. The output then carries a phase sample for every bin every 512
samples instead of every 256.

Number formats
--------------

All values are two's complement unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Quantity
     - Format
     - Meaning
   * - ADC sample
     - signed 16 bit
     - as received in ``s_axis_adc_tdata``
   * - Window coefficient
     - unsigned 16 bit
     - ``w / 65536``; written by the host
   * - FFT data
     - signed 16 + 16 bit
     - real part in bits 15:0, imaginary part in bits 31:16 of a delay-line word
   * - Twiddle factor
     - signed 16 + 16 bit
     - Q2.14, so that 1.0 is 16384 exactly
   * - Phase
     - 16 bit
     - a full turn (2 pi) is 65536; taken modulo 65536
   * - Magnitude
     - unsigned 16 bit
     - about 0.8234 times the bin's modulus
   * - Phase difference
     - signed 16 bit
     - -32768 to 32767, that is -pi to just under pi
   * - Unwrapped phase
     - signed 32 bit
     - a full turn is 65536; wraps after 32768 turns

Window
------

The frame position ``i`` (0 to 511) of a sample selects the table address
``i`` for ``i < 256`` and ``511 - i`` otherwise, so the 256-entry table holds
the first half of a symmetric window. With the sample ``s`` and the coefficient
``w``, the FFT input is

::

   x_re = (s * w + 32768) >>> 16
   x_im = 0

where ``>>>`` is an arithmetic shift right, which rounds towards minus
infinity. The result always fits in 16 bits.

FFT
---

Definition
~~~~~~~~~~

The transform is a 512-point radix-2\ :sup:`2` decimation-in-frequency FFT.
It is defined here on an array ``x[0..511]`` of complex values in input order.
Nine stages are applied in turn, and after the last one the array element at
position ``p`` holds bin ``bitrev9(p)`` of the transform, scaled by 1/512.
The hardware streams the array positions in order, so the rules below also give
the exact bits of every output.

Stage ``s`` (1 to 9) splits the array into blocks of ``M = 512 >> (s - 1)``
elements, with ``H = M / 2``. Within a block starting at ``base``, for each
``n`` from 0 to ``H - 1``, with ``a = x[base + n]`` and ``b = x[base + n + H]``:

* odd stages (1, 3, 5, 7, 9) use ``t = b``;
* even stages (2, 4, 6, 8) use ``t = b`` where ``base & M`` is 0, and
  ``t = -j b = (b_im, -b_re)`` where it is not, that is in the second half of
  the block of the stage before;
* then ``x[base + n] = (a + t) >>> 1`` and ``x[base + n + H] = (a - t) >>> 1``,
  on the real and imaginary parts separately, computed at 17 bits.

The halving can't overflow, so no stage saturates. After each even stage
``s`` the array is multiplied by twiddle factors. The block of the stage before
has ``N = 2 M`` elements and four quarters of ``Q = M / 2`` elements. The
element at ``base_N + q Q + n`` (quarter ``q`` from 0 to 3, ``n`` from 0 to
``Q - 1``) is multiplied by ``W(N, m)`` with ``m = n * r(q)`` and
``r = (0, 2, 1, 3)``::

   W(N, m)_re = round( 16384 * cos(2 pi m / N))
   W(N, m)_im = round(-16384 * sin(2 pi m / N))

   y_re = sat16((x_re * W_re - x_im * W_im + 8192) >>> 14)
   y_im = sat16((x_re * W_im + x_im * W_re + 8192) >>> 14)

``round`` takes a half away from zero, and ``sat16`` clips to -32768 and
32767. Since ``W(N, 0)`` is exactly 1.0, quarter 0 passes unchanged. The four
twiddle stages use ``N`` = 512, 128, 32 and 8. The tables are written by the
same generator for the RTL and the model.

Because the input is real, the positive bins 0 to 255 sit at the even positions
``p = 2 a``, and ``bitrev9(2 a) = bitrev8(a)``. Bin ``k = bitrev8(a)`` is the
``a``-th positive bin to leave the FFT, and ``a`` is called its arrival index.

Pipeline
~~~~~~~~

The hardware is a single-path delay feedback pipeline. Stage ``s`` has a delay
line of ``512 >> s`` words: 256, 128, 64, 32, 16, 8, 4, 2 and 1. The three
longest are SRAMs and the rest are flip-flops. The whole FFT, its pipeline
registers included, moves only on a step (see below), so its output position
advances by one on each step. Position ``p`` of a frame leaves the FFT a fixed
number of steps after position ``p`` of the same frame entered it.

Phase and magnitude
-------------------

Each positive bin goes through a 16-iteration CORDIC in vectoring mode. With
the bin's parts ``re`` and ``im``, at 20 bits::

   x = re << 2,  y = im << 2,  z = 0
   if x < 0:  x = -x,  y = -y,  z = 32768
   for i in 0 .. 15:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   phase     = z mod 65536
   magnitude = x >>> 3

Both updates of ``x`` and ``y`` in one iteration use the values from before
it. The angle table is ``A[i] = round(65536 atan(2^-i) / (2 pi))``:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - A[i]
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1
     - 1
     - 0

A bin is faded when its magnitude is below the fade floor (``FADE_FLOOR``,
unsigned compare). A floor of 0 fades nothing. Up to revision 1 each bin is
compared with the register's value in its own cycle. From revision 2 a
sub-sweep is judged against one floor (see *Revision 2*).

Reference store and phase difference
------------------------------------

Each engine keeps the phase of every bin of each of its sub-sweeps from the
sweep before, in a 512 x 64 single-port SRAM. A word holds four phases of one
sub-sweep in arrival order: arrival index ``a`` lies in word
``64 slot + a / 4``, bits ``16 (a mod 4) + 15`` down to ``16 (a mod 4)``. The
slot of sub-sweep ``j`` is ``j / 2``, so engine 0 uses slots 0 to 7 and
engine 1 slots 0 to 6. Each word is read once and written once for every four
bins.

Every sub-sweep has a reference-valid bit. All 15 are cleared by a core reset
and when the framer arms after ``CTRL.ENABLE`` goes from 0 to 1 (see
*Enable*). If ``ENABLE`` rises while the engines still finish a sweep, the
bits are cleared once they have finished it, before the next sweep start is
taken, and ``REFERENCE_VALID`` reads the old bits until then. A bit is set when
its sub-sweep's write-back has completed, that is after the word that holds
arrival index 255 has been written.

For a bin with a valid reference ``r``, the phase difference is
``d = (phase - r) mod 65536`` read as signed. For a bin whose sub-sweep has no
valid reference, ``d`` is not defined and the bin goes out with
``no_reference`` set. In both cases the new phase is written back, so the bin
has a reference one sweep later.

The base revision only flags faded bins. Their phases are used like any other.

Unwrap
------

The unwrap store holds one 32-bit word ``U`` for each of the 256 bins, the
unwrapped phase of the bin's latest difference. Its low 16 bits are that
difference itself, and its high 16 bits count whole turns. For each bin that
leaves an engine:

* without a valid reference: ``U = 0``, and the old word is not read;
* otherwise: ``step = (d - U[15:0]) mod 65536`` read as signed, and
  ``U = U + step`` (modulo 2\ :sup:`32`).

The output carries the new ``U``. Because the first sub-sweep of every bin after
``CTRL.ENABLE`` rises has no valid reference, every word of the store is written
before it is read.

Engine 1's bins reach the unwrap one core cycle after they leave its phase
unit. Each engine gives a positive bin at most on every other step, and a step
takes at least one core cycle, so the two engines never use the store in the
same cycle.

Output words
------------

Each output word carries one bin.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 31:14
     - ``U[17:0]``, the unwrapped phase modulo 4 turns (2 pi = 65536)
   * - 13
     - ``faded``
   * - 12
     - ``no_reference``; the phase field is then 0
   * - 11:8
     - sub-sweep number ``j``, 0 to 14
   * - 7:0
     - bin number ``k``, 0 to 255

A sub-sweep's bins leave in arrival order, ``k = bitrev8(a)`` for ``a`` from 0
to 255, so its first three bins are 0, 128 and 64 and its last is 255.
``m_axis_phase_tlast`` marks bin 255. While both engines deliver, their words
alternate, engine 0's first: on each step that yields a positive bin in both
engines, engine 0's word for arrival index ``a`` is followed by engine 1's word
for arrival index ``(a + 128) mod 256``. TLAST therefore marks the end of one
sub-sweep but does not delimit it, and the host sorts words by the sub-sweep
field. A sub-sweep that is discarded (see the error cases) gives no words at
all.

Steps, flush and backpressure
-----------------------------

Steps
~~~~~

The engines advance together on a step. A step is a core cycle in which either
a framed sample enters or a flush step is taken. On a sample step the framer
gives each engine its frame position and the sample. Engine 0 is at frame
position ``n mod 512`` for sample ``n`` of the sweep, and engine 1 at
``(n - 256) mod 512``. A sweep start sets engine 0's position to 0 and engine
1's to 256, which continues engine 1's count seamlessly when the sweep before
had exactly 4096 samples.

A frame is kept when all its 512 samples belong to one sweep, its sub-sweep
number is 0 to 14, and no flush step fell within it. Engine 1's frame that
starts at sample 3840 would be sub-sweep 15 and is always discarded.

Sweep end and flush
~~~~~~~~~~~~~~~~~~~

When the 4096th sample of a sweep has been stepped, the framer watches the
input FIFO for four core cycles. If the next sweep's first sample
(``tuser = 1``) reaches the head of the FIFO within them, the new sweep simply
continues, with no flush: 4096 is a multiple of 512, so engine 0's frames stay
aligned and the new samples push its last bins out. Otherwise the engines
flush.

A sweep also ends when its input pauses. If no sample has reached the head of
the input FIFO for six core cycles before the 4096th sample, the framer ends
the sweep there as a short one and the engines flush. The sub-sweeps already
complete then leave without waiting for more input, and the samples of that
sweep that arrive after the pause are dropped as samples before a sweep start.
At 125 MS/s a pause of ``tvalid`` of up to four ADC cycles never ends a
sweep, and one of six or more always does. A pause that does not end the
sweep delays its sub-sweeps (*Throughput and latency*).

Flush steps carry zero samples and are paced at the sample rate by a
fractional counter. From the cycle after the sweep's last step, an accumulator
adds 25 in every core cycle; a flush step may be taken in a cycle in which it is
at least 26, and then takes 26 off. The accumulator holds at most 100, four
cycles' worth. A flush that starts after a wait, or that backpressure has
stopped, therefore takes up to 100 steps back to back and gains back at most
four cycles, one in every 25 steps, before it runs at the sample rate again.
The sub-sweeps that need only the first flush steps leave nearly the whole
wait before the flush late (*Throughput and latency*). A flush is 546 steps,
enough for both engines' last kept frames to leave the FFT.

A sweep start that arrives while a flush runs waits at the head of the input
FIFO until the flush has ended, and ``s_axis_adc_tready`` falls once the FIFO
is full. Samples with ``tuser = 0`` that arrive after a complete sweep are
dropped as they arrive, flush or not.

Backpressure
~~~~~~~~~~~~

Units after the FFT carry a valid bit and never stall. A step is taken only
while the output FIFO has room for every word that the steps so far can still
produce. When ``m_axis_phase_tready`` is low for long, steps stop, the input
FIFO fills and ``s_axis_adc_tready`` falls. No sample and no word is dropped.

Throughput and latency
----------------------

The block takes one sample per core cycle at most, and keeps up with 125 MS/s
while the output is ready: over any run of back-to-back sweeps, and over sweeps
separated by gaps longer than a flush, it takes every sample offered (1000 per
1000). A retrace gap that ends while a flush runs stalls the input. That
happens when the next sweep start reaches the block between about 4 and 560
core cycles after the last sample of the sweep before.

Latency is counted in core cycles from the ADC handshake of a sub-sweep's last
sample to the output handshake of its last bin (bin 255), with the output always
ready (the interface description, *Latency*, gives the count exactly). The
figures hold at 125 MS/s while the samples of each sweep arrive on consecutive
ADC cycles. Every step needs a sample, so a pause of ``tvalid`` that does not
end the sweep delays every sub-sweep in flight by its length. For example,
pauses of four ADC cycles after every 64 samples bring every sub-sweep to
about 620 cycles, and after every 16 samples past the limit of 650 (run R28).

Every sub-sweep lies within two cycles of the design's figure
``LATENCY_CYCLES`` (582 to 586), except a sweep's last three complete
sub-sweeps, which take up to 600 cycles. Their last FFT steps come after the
sweep's last sample, and every cycle that the input waits before those steps
delays them. There are two such waits. One is the gap before a sweep start
that continues a whole sweep, up to three cycles inside the four-cycle watch.
The other is the wait before a flush, which is the gap before a start that cuts
a short sweep or the six cycles of an input pause. When a short sweep follows a
whole one and ends before it has pushed out the whole sweep's last
sub-sweeps, both waits fall on those sub-sweeps and add. The samples of a
continuing sweep arrive at the sample rate and a flush gains back only one
cycle in 25 steps (*Sweep end and flush*), so these sub-sweeps leave nearly
both waits late. Together the waits come to at most nine cycles beyond a
steady stream. Simulations of all four configurations measured up to 593
cycles (run R28), and the figure of 600 leaves margin over them.

Sweeps run back to back without a flush while the next sweep start reaches the
framer inside the four-cycle watch, and a sweep whose start waits behind a
flush runs whole while the input FIFO refills before its head stays empty for
the six-cycle input pause. With ``core_clk`` at 130 MHz both hold for
``adc_clk`` down to 40 MHz (a period of 25 ns), the lowest rate the block is
rated for. Simulations found neither fault down to 36.0 MHz (27.75 ns) and
both below it (run R26):

- A sweep whose start waited at the head of the input FIFO behind a flush can
  end after its first 16 samples. When the flush ends, the framer takes the
  start and the 16 samples queued behind it in about 16 core cycles, the write
  side learns of the freed room only through its synchronizer at the slow
  clock, and the FIFO head stays empty for six core cycles. The sweep is
  counted in ``SHORT_SWEEPS``, none of its words come out, and its other
  samples are dropped as samples before a sweep start. Seen from 35.9 MHz
  (27.875 ns) downward, at some periods and not at others.
- In back-to-back sweeps the next start can reach the framer after the
  four-cycle watch. The engines then flush and ``s_axis_adc_tready`` falls for
  about 128 ADC cycles, and the sweep behind it can be lost as above. Seen from
  32.3 MHz (31 ns) downward.

Below 21.7 MHz (a period of more than six core cycles) every gap between the
samples of a steady stream reaches the input pause, and every sweep ends at
once as a short one.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Stage
     - Plan estimate
     - Design
   * - Input FIFO and synchronizers, to the framer's pop
     - 5
     - 4 to 5
   * - Framer and window (1 cycle and 4 steps)
     - 5
     - 5
   * - FFT, 510 further steps at 130/125 of a cycle each
     - 531
     - 531
   * - FFT pipeline registers (13 steps)
     - 30
     - 14
   * - CORDIC, 16 iterations with entry and exit registers
     - 18
     - 19
   * - Phase difference and reference read
     - 4
     - 0 (read ahead)
   * - Unwrap (engine 1 one cycle more)
     - 4
     - 5
   * - Packer, output FIFO and output register
     - 4
     - 5
   * - Total, mid-sweep (limit 650)
     - 601
     - 582 to 583

The latency figure of the design is ``LATENCY_CYCLES``, given in the interface
description as measured on the RTL (584 cycles, below the estimate above); the
testbench holds every sub-sweep to it within two cycles, and to the limit of
650.

Control and error cases
-----------------------

Enable
~~~~~~

While ``CTRL.ENABLE`` is 0 the framer takes samples from the input FIFO and
drops them, so the front end is never held off. When ``CTRL.ENABLE`` rises, the
framer arms once the engines have been idle for three cycles, clears the
reference-valid bits and then waits for a sweep start. A sweep start that
arrives before the framer has armed, for example while the flush of a sweep
that the disable cut short still runs, waits at the head of the input FIFO as
it does behind a flush. Samples with ``tuser = 0`` are dropped in that time.
When ``CTRL.ENABLE`` falls during a sweep, the sweep ends as a short one. The
window tables may be written and read only while the engines are idle
(``STATUS.BUSY`` is 0).

Sweep lengths
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - First sweep after enable
     - Every kept sub-sweep goes out with ``no_reference`` set and phase 0.
       The second sweep has valid references for the sub-sweeps that the
       first one completed.
   * - Short sweep: a sweep start, a fall of ``CTRL.ENABLE``, an ADC reset or
       an input pause of six core cycles before the 4096th sample
     - ``SHORT_SWEEPS`` counts it. The sweep start waits in the FIFO while
       the engines flush. Sub-sweeps whose 512 samples all arrived go out as
       usual; the others are discarded, with no word out, and their
       reference words and valid bits are left as they were.
   * - Long sweep: samples with ``tuser = 0`` after the 4096th
     - The extra samples are dropped. ``LONG_SWEEPS`` counts the sweep once and
       ``DROPPED_SAMPLES`` counts every sample. The sweep's output is that of a
       normal sweep.
   * - Samples before the first sweep start
     - Dropped, not counted.
   * - Disable and re-enable
     - Like a short sweep, then like a first sweep.

Resets
~~~~~~

Each domain has its own active-low reset, and each can be asserted alone.

``core_rst_n`` is asserted asynchronously and released through a
synchronizer. It clears every register of the core: settings (``CTRL.ENABLE``
is 0 afterwards), counters, the framer, the engines, the unwrap and packer
control, and the read side of the input FIFO. The SRAMs keep their contents,
but nothing read from them is used before it is written again. It also clears
the write side of the input FIFO at once, so ``s_axis_adc_tready`` is low while
the core is in reset. ``m_axis_phase_tvalid`` falls at once, also in the middle
of a sub-sweep and without ``TLAST``. The window tables are kept.

The AXI4-Lite interface is not cleared by ``core_rst_n``, because its host is
not in reset. It sees the core reset through a two-stage synchronizer, four core
edges after the assertion at most, and from then on until the same synchronizer
has seen the release it takes no transfer: ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` stay low. A transfer that was taken is
always answered, and a standing response stays valid until the host takes it.
A response formed while the core reset is seen is SLVERR, with read data 0, and
such a write has no effect. A read that is answered at once in the first core
cycles of the reset may return OKAY with a register's reset value. A write
answered OKAY may still be lost if the core reset follows it within a few
cycles. The reset clears every setting anyway, and a window table entry then
holds either its old or its new value. After the release, ``s_axil_arready``
rises no earlier than the sixth core edge.

``adc_rst_n`` clears the write side of the input FIFO at once, with
``s_axis_adc_tready`` low. The read side learns of it through a synchronizer and
stops before the write side clears its pointer, so no stale entry is read. The
framer then ends the running sweep as a short one. Settings and tables are
kept.

``axil_rst_n`` is synchronized to ``core_clk`` on both edges before it clears
anything, because it would otherwise change register inputs asynchronously
while the core runs. It takes effect within three core cycles and clears the
AXI4-Lite interface alone: a transaction in progress is dropped without a
response, and host writes are blocked while it is held. Settings, counters and
tables are kept. Since it is the only reset of the AXI4-Lite interface, it must
be asserted at power-up together with the other two.

After any reset, ``s_axis_adc_tready`` rises only once both sides of the input
FIFO are out of reset and empty, and the framer waits for a sweep start. In
``test_mode`` the reset synchronizers pass their reset input straight through.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - ``core_clk``
     - port
     - 7.692 ns
     - engines, framer, unwrap, packer, register file, FIFO read side
   * - ``adc_clk``
     - port, asynchronous
     - 8.000 ns
     - input FIFO write side
   * - ``axil_clk``
     - ``core_clk`` through a clock gate opened by ``axil_phase``
     - 15.385 ns
     - AXI4-Lite interface

The chip's clock controller divides ``core_clk`` by two for the host fabric and
drives ``axil_phase`` high, on ``core_clk``, in the cycle before each rising
edge of the divided clock. The block's AXI4-Lite registers are therefore
clocked on the host's edges, and paths between ``axil_clk`` and ``core_clk`` are
synchronous.

The modes are ``func`` and ``shift``. Scan is full, with mux-D scan
flip-flops and clock gates that have a test enable. In ``shift`` both
``core_clk`` and ``adc_clk`` run at 25 MHz, ``scan_en`` and ``test_mode`` are
high, every clock gate is open and ``axil_clk`` is ``core_clk`` itself. There
are 16 chains on ``core_clk`` and one on ``adc_clk``. No chain ends on a
synchronizer's first stage.

Clock gating and idle power
---------------------------

Root clock gates sit ahead of each engine, each macro and the shared back end.
Each gate opens for a step, a valid word in its unit, a host access to its
table, or, for the packer and its FIFO, a word still to send. Every enable comes
one cycle ahead from a flip-flop, because the gates see the clock about 2.5 ns
before the registers. A flush and the drain after it count as load. Idle begins
once the last word of a sweep has left the block. From then on only the clock
root, the input FIFO, the framer's state and the register file are clocked,
and standard-cell power must be at most 15% of that at full load.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Instance
     - Macro
     - Use
   * - ``u_engine*/u_window/u_table``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - half window; one read per step, host access while idle
   * - ``u_engine*/u_fft/u_delay256``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - stage 1 delay line; one write and one read per step
   * - ``u_engine*/u_fft/u_delay128``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - stage 2 delay line, two words per entry; read on even steps, written
       on odd steps
   * - ``u_engine*/u_fft/u_delay64``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - stage 3 delay line, 64 of 256 entries
   * - ``u_engine*/u_phase/u_reference``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - previous sweep's phases; read data captured two cycles after the read
   * - ``u_unwrap/u_store``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - unwrapped phase per bin; one read and one write per cycle at most
   * - ``u_packer/u_fifo``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - output FIFO

Each macro sits behind a wrapper (``sram_1p_256x16``, ``sram_2p_256x32``,
``sram_1p_64x64``, ``sram_1p_512x64``) that ties the BIST inputs off, ties
``A_DLY`` and ``B_DLY`` to 1, and holds the chip enables low when idle. The
reference store's read data comes 6.4 ns after its clock at the slow corner, so
it is captured on the second edge after the read, and the store is not accessed
in the cycle between. Assertions in the phase unit check both conditions in
every simulation.

Timing budgets
--------------

Every path gets the 7.692 ns period at the slow corner (1.08 V, 125 C), less
0.231 ns of setup uncertainty and 5% derates, early and late. That leaves
about 7.09 ns for a path between two registers of one clock branch.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - Budget
     - Rule
   * - SRAM read data, 5.0 to 5.3 ns clock to output (5.6 ns derated)
     - about 1.5 ns
     - straight into a register beside the macro's pins
   * - Reference store read data, 6.4 ns (6.7 ns derated)
     - two cycles
     - captured on the second edge after the read; the store is idle in
       between
   * - Root clock gate enable
     - about 4.5 ns
     - the gate sees the clock about 2.5 ns before the registers, so each
       enable comes straight from a flip-flop, or an OR of two
   * - SRAM address and data hold, 0.85 to 1.0 ns at the slow corner
     - one delay cell per input
     - each macro's input registers sit on the macro's own gated branch, so
       their clock path shares no derated segment with the macro's
   * - Clock tree of ``core_clk``
     - 3.0 ns insertion, 0.6 ns skew
     - counted over every register and macro clock pin at the slow corner

Size
----

The plan estimated 105,000 cells. The first synthesis at full size gave the
figures below, counted before scan replacement. ``NUM_ENGINES`` stays at 2,
because one engine gives about 40,000 cells, further from the plan.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesis
   * - Window, each engine
     - 2,000
     - 1,262
   * - FFT, each engine
     - 33,000
     - 27,509
   * - Phase unit, each engine
     - 12,000
     - 7,560
   * - Input FIFO, framer, unwrap, packer, register file, clock and reset
       control
     - 11,000
     - 4,810
   * - Total with two engines
     - 105,000
     - 77,472

The phase unit is the furthest below its row, because the 16-iteration CORDIC
at 20 bits takes about 5,500 cells. The shared units are small because both of
their large stores are SRAMs. The floorplan (*Floorplan*, "Core size") derives
the outline from these areas.

RTL freeze and outline
----------------------

The RTL is frozen at commit 3c46960. From there on an RTL change needs a
reason from a report, a review or a failing test, and the late change is made
as a patch on the routed database.

At 63% utilization the frozen netlist (77,460 cells, 1.411 mm2 with scan
flops, and 1.035 mm2 of SRAMs) gives a core of 2,412.96 x 1,610.28 um and a
die of 2,433.12 x 1,632.96 um, that is 3,973,188 um2, with a 3:2 outline.
The outline and the pins of release 1.0 are fixed from then on. Cells added
later, such as the spare grid and the revision ties of release 1.1, raise the
utilization instead of the die (62.86% for the release 1.1 netlist at the
floorplan, with scan flops counted).

The RTL changes made after the freeze, each with its reason:

* Release 1.1 takes the revision field from tie pairs that a metal edit can
  swap (see *Revision field*), because a fix made in metal alone must be able
  to set a new revision.
* Release 1.3 leaves a sweep start at the head of the input FIFO while the
  framer waits to arm after ``CTRL.ENABLE`` rises, because the framer dropped
  it, and with it the whole sweep, when ``ENABLE`` rose while the engines
  still finished a sweep (testbench run ``tables``).
* Release 1.3 ends a sweep after an input pause of six core cycles, because
  the complete sub-sweeps of a short sweep followed by a retrace gap waited
  for the next sweep start, up to 1,115 cycles against the limit of 650 (run
  ``short_long``).
* Release 1.3 clears the AXI4-Lite interface with ``axil_rst_n`` alone and lets
  it answer SLVERR while it sees the core reset, because ``core_rst_n`` alone
  dropped a taken transfer without a response and hung the host (run
  ``reset_core``).
* Release 1.3 keeps the history of the phase unit's capture assertions in two
  flops that the reset clears, because ``$past`` reached back across a reset
  in which the engine clock did not tick and the check failed on legal input
  (run ``reset_core`` and every run's power-on in the four-state testbench).
  Synthesis removes the two flops, and the netlist of this change alone
  equals the netlist before it.

The single-engine derivative's RTL (revision 2's sources at one engine, with
``rtl/``, ``eco/`` and ``single/`` as at commit 708ae65) is frozen from release
1.3's second part, together with its outline, pins, macro places and grid. A
later change to ``rtl/``, ``eco/`` or ``single/`` needs a reason from a
report, a review or a failing test, and is listed here. The four changes
of release 1.3 above are the only ones, and they reach every level through
the shared RTL. The testbench gained checks in ``reset_adc``, ``reset_axil``,
``reset_core``, ``tables`` and ``short_long`` (see the testbench notes), which
reach every level through the bench patches without a change to them.

Revision field
--------------

``CONFIG`` bits 15:8 hold the revision. Each bit comes from its own instance
of ``revision_bit``, which holds a tie-high cell (``sg13g2_tiehi``) and a
tie-low cell (``sg13g2_tielo``). The bit's one gate input is wired to the cell
that its value selects, and the other cell has no load. The layout places both
cells side by side next to that gate, so a new revision needs only a change of
the Metal1 to Metal5 wiring and vias between the gate pin and the two tie
outputs. Synthesis keeps both cells as placed instances, so the read logic
cannot fold the value, and the layout flow keeps them and their nets from its
tie repair.

In RTL simulation the bit reads the value of the ``REVISION`` parameter: 0 in
the base revision, 1 after the late change and 2 in revision 2.

The late change
---------------

After netlist freeze, the fade rule changes: a faded bin keeps its old
reference phase in the packed write-back, and enters the unwrap with zero
difference, so that its unwrapped phase holds. A missing reference takes
priority over the new rule: such a bin writes back its new phase and writes
``U = 0``, faded or not, because its old reference word was never written. The
base revision carries the faded and reference-valid flags with each bin to
the phase unit's result stage and to the unwrap's write path, so the change
needs no new port, macro or clock.

The change is written as ``eco/rtl.patch`` on a copy of the RTL and made on
the routed base layout by ``flow/eco.tcl``. It works as follows.

* Reference store. The held word still takes every bin's new phase, and the
  write-back leaves a kept lane out with the store's bit-write mask. Each bin's
  lane-write bit is ``!(faded && reference_valid)``. The bits of a group's
  first three lanes wait in ``lane_writes``, the group's four bits move to
  ``write_lanes`` with its last bin, like the write address, and to
  ``store_lanes`` with the word, like the write data. ``store_lanes`` drives
  the mask (``A_BM``, a bit is written when 1), sixteen bits a lane. A kept
  lane's field in the store therefore holds the phase of the last sweep in
  which the bin was not faded or had no reference.
* Unwrap. A faded bin with a reference takes its stored difference in place
  of the new one, so its step is zero and its word is written back unchanged.
  The select (``stage_hold``) is registered one stage early, because the path
  through the turn count has little slack.
* CONFIG reads revision 1 in bits 15:8. The edit moves the gate pin of bit 0
  from its tie-low cell to the tie-high cell beside it, in metal alone.

For example, take bin 40 with a fade floor of 300 and magnitudes 500, 120,
450 in three sweeps. In the second sweep its lane is masked, so the store
keeps the first sweep's phase, and ``U`` stays at the first sweep's value. In
the third sweep its difference is taken against the first sweep's phase, and
``U`` moves on from there. The packed output word still carries the faded
flag in every sweep.

The change takes 11 registers and 34 gates in each phase unit (11
multiplexers, 4 lane selects, the lane-write NAND, 2 inverters, 4 tap
buffers, and 4 delay cells and 8 buffers for the mask), 1 register and 19
gates in the unwrap, and a rewired pin in the register file. The registers
are spare flops of the base layout, which sit on the right clock branches and
in the scan chains already.

Revision 2
----------

Since revision 1 a faded bin keeps its reference and its unwrapped phase, so
the fade decision changes stored state. Up to revision 1 a floor written
during a sweep applies from the next compare, so the bins of one sub-sweep
can be judged against two floors, and the packet builder cannot tell which.

From revision 2 each phase unit copies ``FADE_FLOOR`` on the edge that brings
bin 0 (arrival index 0) of a sub-sweep into its result register, and judges
all 256 bins of that sub-sweep against the copy, as it already does with the
sub-sweep's reference-valid bit. A write takes effect in the register on its
response edge, the first ``axil_clk`` edge at which ``s_axil_bvalid`` is
high. It applies from the first sub-sweep whose bin-0 edge comes after that
edge. A write whose response edge is the bin-0 edge itself applies from the
next sub-sweep of that engine, because the copy takes the value from before
the edge.

The engines' bin-0 edges alternate about 266 core cycles apart, so after one
write the two engines change floors at different times, and one engine can
take the new floor up to 256 steps after the other. For example, let engine
0's sub-sweep 6 have its bin-0 edge at cycle 1000, engine 1's sub-sweep 5 at
cycle 734 and sub-sweep 7 at cycle 1266, and let the floor change from 300
to 500 with a response edge at cycle 999. Sub-sweeps 5 and earlier are
judged against 300, and sub-sweeps 6, 7 and later against 500. With the
response edge at cycle 1000 or 1001 instead, sub-sweep 6 is still judged
against 300 and sub-sweep 7 against 500, and engine 0 takes 500 from
sub-sweep 8.

CONFIG reads revision 2 in bits 15:8.

The change is written as ``eco/rev2/rtl.patch`` on a copy of revision 1's
patched RTL and made on revision 1's routed layout by ``flow/rev2.tcl``, in
the metal and via layers alone. Each phase unit gains a 16-bit copy register
(``subsweep_floor``) with a hold multiplexer on each bit. Its load select is
the CORDIC's last-stage valid with tag 0, the inputs of ``result_valid`` and
``result_index``, so the register file's path ends at the copy's D input with
a whole cycle and the compare starts from the copy. The copy has no reset,
because the first valid bin after a reset is always a bin 0. The revision
field moves bit 0's gate pin back to its tie-low cell and bit 1's to its
tie-high cell.


Single-engine derivative
------------------------

``meander_single`` is the block with one engine, for an interrogator that
needs a phase sample per bin every 512 samples. It carries revision 2's
function, so its RTL is revision 2's (the base RTL with the patches of
``eco/`` and ``eco/rev2/``) at ``NUM_ENGINES = 1``. The engine count is also
set by the define ``MEANDER_NUM_ENGINES``, which the derivative's design
description sets for the RTL and the testbench alike. Where the define is
not given the count is 2, so the three revisions of ``meander`` elaborate as
before.

Only engine 0 is built. The framer still frames every sub-sweep, and the
even ones (0, 2, ... 14, eight per sweep) go to engine 0. The odd ones are
framed and dropped, since no engine takes their samples. The block therefore
still takes one sample in every core cycle, and a bin gets a new phase every
512 samples. The latency is the base's, 584 cycles within two for every
kept sub-sweep and up to 600 for a sweep's last three complete sub-sweeps,
because engine 0's path is unchanged. A flush after a sweep
takes the same 546 steps, which bring sub-sweep 14 out of engine 0.

Each bin's unwrapped phase advances with the even sub-sweeps alone. Its
stored difference and phase are those of the last even sub-sweep, and its
difference is taken against the same sub-sweep of the sweep before, as in
the base. The revision 2 floor rule holds with the one engine's bin-0 edges,
which come about 532 core cycles apart, so a floor written during a sweep
applies from the first even sub-sweep whose bin-0 edge follows the write's
response edge.

The output carries only even sub-sweep numbers. A sub-sweep's words leave in
arrival order (``k = bitrev8(a)``), one on every other step, and the 256
words of one sub-sweep all leave before the first word of the next, so
TLAST delimits a sub-sweep here. The host interface differs in three values:
``CONFIG`` reads 0x0201 (one engine, revision 2), ``REFERENCE_VALID`` sets
only its even bits (0x5555 after a whole sweep), and an access to
``WINDOW1`` answers DECERR and reads 0.

The output FIFO keeps the base's reserve of 72 words for data in flight,
sized for two engines. One engine needs half of it, so under output
backpressure the steps stop a little earlier than they must, and a stall
has to last about twice as long before ``s_axis_adc_tready`` falls. Nothing
else changes.

The plan for one engine is 57,750 cells (about 45% fewer than the base's
plan). The first synthesis gave the following figures, counted before scan
replacement.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesis
   * - Window
     - 2,000
     - 1,258
   * - FFT
     - 33,000
     - 27,412
   * - Phase unit
     - 12,000
     - 7,683
   * - Input FIFO, framer, unwrap, packer, register file, clock and reset
       control
     - 11,000
     - 4,796
   * - Total with one engine
     - 57,750
     - 41,149

Each unit lies where the base's does, for the same reasons (see *Size*):
the CORDIC is smaller than planned and the shared units keep their large
stores in SRAMs. The shared units lose nothing with engine 1, apart from
its reference-valid bits and its table's read path in the register file.
The derivative's own outline is derived in the floorplan description
(*Floorplan*, "Single-engine derivative").

The define is the only RTL change for the derivative. The base netlist
synthesized from the changed RTL is the same file as release 1.2's, and
the revisions' netlists are proved equal to their RTL in CI. The testbench
at one engine found no fault in the RTL's one-engine branch. Its own
two-engine assumptions were changed in ``single/tb.patch``, as the
verification notes list.
