Meander-OFDR interface
======================

This is what the block shows at its ports and registers. The function behind
them, number formats and error cases are in the specification
(*Meander-OFDR beat demodulator: specification*).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 12 38

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 130 MHz
   * - ``adc_clk``
     - in
     - 1
     -
     - ADC clock, 125 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``adc_rst_n``
     - in
     - 1
     - async
     - ADC-side reset, active low
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - host interface reset, active low
   * - ``axil_phase``
     - in
     - 1
     - ``core_clk``
     - high in the ``core_clk`` cycle before each rising edge of the host's
       65 MHz clock
   * - ``s_axis_adc_tdata``
     - in
     - 16
     - ``adc_clk``
     - ADC sample, signed
   * - ``s_axis_adc_tuser``
     - in
     - 1
     - ``adc_clk``
     - first sample of a sweep
   * - ``s_axis_adc_tvalid``
     - in
     - 1
     - ``adc_clk``
     -
   * - ``s_axis_adc_tready``
     - out
     - 1
     - ``adc_clk``
     -
   * - ``m_axis_phase_tdata``
     - out
     - 32
     - ``core_clk``
     - one bin, fields below
   * - ``m_axis_phase_tlast``
     - out
     - 1
     - ``core_clk``
     - bin 255 of a sub-sweep
   * - ``m_axis_phase_tvalid``
     - out
     - 1
     - ``core_clk``
     -
   * - ``m_axis_phase_tready``
     - in
     - 1
     - ``core_clk``
     -
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``,
       ``s_axil_r*``
     - both
     - AXI4-Lite
     - ``axil_clk``
     - 12-bit addresses, 32-bit data, ``wstrb[3:0]``, ``bresp[1:0]``,
       ``rresp[1:0]``; no ``prot``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - opens every clock gate and bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 17
     -
     - chain inputs; chain 16 is on ``adc_clk``
   * - ``scan_out``
     - out
     - 17
     -
     - chain outputs

Every AXI port is registered next to its pin. The phase stream holds
``tdata`` and ``tlast`` stable while ``tvalid`` is high and ``tready`` low.

Phase stream word
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:14
     - unwrapped phase, low 18 bits, 2 pi = 65536; 0 with ``no_reference``
   * - 13
     - ``faded``: magnitude below ``FADE_FLOOR``
   * - 12
     - ``no_reference``: the sub-sweep had no reference from the sweep before
   * - 11:8
     - sub-sweep number, 0 to 14
   * - 7:0
     - bin number

From revision 1 (``CONFIG`` bits 15:8 read 1 or more) a bin with ``faded``
set and ``no_reference`` clear repeats its previous unwrapped phase, and its
reference stays the phase of the last sweep in which it was not faded or had
no reference, so its next difference is taken against that older phase. A
bin with ``no_reference`` set reads 0 and takes the new phase as its
reference, faded or not. In revision 0 every bin takes its new phase as its
reference. The specification's section *The late change* gives the rule in
full, and its section *Revision 2* the floor that each sub-sweep is judged
against from revision 2.

Registers
---------

The register file sits in the core domain. Addresses are byte addresses of
32-bit words, and bits 1:0 of an address are ignored (0x001 reads ``ID``).
Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4F464452
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - see text
     - bits 3:0 ``NUM_ENGINES``; bits 15:8 revision (0 base, 1 after the late
       change, 2 with the floor held for each sub-sweep). The derivative
       ``meander_single`` reads 0x0201
   * - 0x008
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY``: a sweep, a flush, or a word not yet out; bit 1
       ``FLUSHING``: a flush runs; bit 2 ``IN_SWEEP``: from a sweep start
       until the sweep ends, after the four-cycle watch that follows its
       4096th sample or when it is cut short. ``IN_SWEEP`` and ``FLUSHING``
       are never 1 together, and a long sweep's extra samples set no bit
   * - 0x010
     - ``FADE_FLOOR``
     - RW
     - 0
     - bits 15:0, unsigned magnitude floor
   * - 0x014
     - ``SWEEPS``
     - RO
     - 0
     - sweeps started
   * - 0x018
     - ``SHORT_SWEEPS``
     - RO
     - 0
     - sweeps ended before their 4096th sample
   * - 0x01C
     - ``LONG_SWEEPS``
     - RO
     - 0
     - sweeps with samples dropped past the 4096th, counted as for
       ``DROPPED_SAMPLES``
   * - 0x020
     - ``DROPPED_SAMPLES``
     - RO
     - 0
     - samples with ``tuser = 0`` dropped after a sweep's 4096th sample,
       until the next sweep start, a fall of ``CTRL.ENABLE`` or a reset, while
       ``CTRL.ENABLE`` is 1
   * - 0x024
     - ``REFERENCE_VALID``
     - RO
     - 0
     - bits 14:0, one reference-valid bit per sub-sweep
   * - 0x400 to 0x7FC
     - ``WINDOW0[i]``
     - RW
     - kept
     - engine 0's window entry ``i`` at 0x400 + 4 i, bits 15:0
   * - 0x800 to 0xBFC
     - ``WINDOW1[i]``
     - RW
     - kept
     - engine 1's window entry ``i`` at 0x800 + 4 i, bits 15:0

The four counters are 32 bits wide, wrap, and are cleared by a core reset and
when ``CTRL.ENABLE`` rises. Write strobes select bytes: ``wstrb[0]`` bits 7:0,
and so on. A write to a read-only register is ignored and answered OKAY.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Access
     - Response
     - Effect
   * - register, or a window table while ``CTRL.ENABLE`` and ``STATUS.BUSY``
       are 0
     - OKAY
     - as above
   * - a window table while ``CTRL.ENABLE`` or ``STATUS.BUSY`` is 1
     - SLVERR
     - none; read data 0
   * - ``WINDOW1`` with ``NUM_ENGINES = 1``, or an address not listed
     - DECERR
     - none; read data 0

Transfers
~~~~~~~~~

The interface takes one transaction at a time. A write is taken in a cycle
in which both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high, and
``s_axil_awready`` and ``s_axil_wready`` are then high together for that one
cycle. A read is taken when ``s_axil_arvalid`` is high. No new transaction is
taken until the response of the last one has been accepted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A read and a write wait in the same cycle, to one register or not
     - The read is taken first and returns the value from before the write.
   * - Host access to a window table while the engines run or flush
     - SLVERR, no effect. The engines' own reads of the table are never
       disturbed.
   * - A write to ``CTRL`` or ``FADE_FLOOR`` during a sweep
     - Takes effect on the first ``axil_clk`` edge at which
       ``s_axil_bvalid`` is high, the edge at which the host first sees the
       response. Up to revision 1 a new fade floor applies to every bin whose
       magnitude is compared after that edge.
   * - A write to ``FADE_FLOOR`` during a sweep, revision 2
     - Each engine judges a sub-sweep against the floor that it copies on
       the sub-sweep's bin-0 edge, the edge that takes bin 0 into its result
       register. A write applies from the first sub-sweep whose bin-0 edge
       comes after its response edge, and a response on the bin-0 edge itself
       applies from that engine's next sub-sweep. With the output ready, bin
       0's word is taken 12 core cycles after the bin-0 edge in engine 0 and
       13 in engine 1. For example, with engine 0's bin-0 edge of sub-sweep 6
       at cycle 1000 and engine 1's of sub-sweep 7 at cycle 1266, a response
       at cycle 999 applies from sub-sweeps 6 and 7, and a response at cycle
       1000 applies from sub-sweeps 7 and 8.
   * - ``core_rst_n`` during a transfer
     - The transfer is answered, and a standing response stays valid until
       the host takes it. A response formed while the interface sees the core
       reset is SLVERR with read data 0, and such a write has no effect. A
       write answered OKAY just before the reset may be lost, and a window
       table entry then holds its old or its new value. From four core
       edges after the assertion until after the release no transfer is
       taken (specification, *Resets*).
   * - ``axil_rst_n`` during a transfer
     - Within three core cycles the transfer is dropped without a response. A
       write whose response has been sent has taken effect, and one not yet
       answered has not.
   * - ``adc_rst_n`` during a sweep
     - ``s_axis_adc_tready`` falls at once. The sweep ends as a short one.
   * - Output backpressure during a flush
     - Flush steps stop while the output FIFO could overflow and go on paced
       afterwards. Nothing is lost. The held words leave in their usual
       order, later by the stall.
   * - Two sub-sweeps' words on the output stream
     - They interleave, engine 0's word first on each step, as the
       specification's section on output words gives. In ``meander_single``
       they never meet (see *Output order* below).
   * - A sweep start during a flush
     - It waits in the input FIFO until the flush ends.
   * - ``CTRL.ENABLE`` rises while the engines still finish a sweep
     - The next sweep start waits in the input FIFO until the engines have
       finished and the reference-valid bits are cleared. No sweep is lost.

Output order
------------

In ``meander`` the words of an even sub-sweep and of the odd one after it
interleave while both engines deliver (see *Where requests meet*). In
``meander_single`` only even sub-sweeps come out, one after the other, with
one word on every other step. With the output always ready, a sweep's first
words in both are:

.. list-table::
   :header-rows: 1

   * - Word
     - ``meander`` (sub-sweep, bin)
     - ``meander_single`` (sub-sweep, bin)
   * - 1, 2, 3
     - (0, 0), (0, 128), (0, 64)
     - (0, 0), (0, 128), (0, 64)
   * - 128
     - (0, 254), engine 0's arrival 127
     - (0, 254)
   * - 129, 130
     - (0, 1), then engine 1's first word (1, 0)
     - (0, 1), (0, 129)
   * - 131, 132
     - (0, 129), (1, 128)
     - (0, 65), (0, 193)
   * - 256
     - (1, 252), engine 1's arrival 63
     - (0, 255) with TLAST, about 530 cycles after word 1
   * - 257
     - (0, 3), engine 0's arrival 192
     - (2, 0), about 532 cycles after word 1

Latency
-------

Latency runs from the ADC handshake of a sub-sweep's last sample to the output
handshake of its bin 255, with ``m_axis_phase_tready`` high. It is counted as
the ``core_clk`` rising edges after the ``adc_clk`` edge of the handshake, up
to and including the edge of the output handshake.

``LATENCY_CYCLES`` is 584 core cycles, and every kept sub-sweep lies within two
of it (582 to 586), except a sweep's last three complete sub-sweeps, which take
up to 600 cycles. Both figures hold while the samples of each sweep arrive on
consecutive ADC cycles. A pause of ``tvalid`` that does not end the sweep
delays every sub-sweep in flight by its length. The specification
(*Throughput and latency*) gives the causes. Most sub-sweeps take 582 or 583
cycles. Sub-sweep 12 of a whole sweep that a flush follows takes up to 586,
because its last FFT steps fall in the first cycles of the flush, while the
framer is still making up the four cycles it waited for the next sweep start.
``meander_single`` keeps within the same figures, since its one engine is
engine 0.
