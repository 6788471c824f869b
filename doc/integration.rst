Integration notes
=================

These notes are for the chip team that places ``meander`` between the ADC
front end and the host packet builder. The ports and registers are in the
interface description (*Meander-OFDR interface*), and the function in the
specification.

Clocks
------

``core_clk`` (130 MHz) and ``adc_clk`` (125 MHz) are independent inputs. The
block synchronizes everything that crosses between them, so their phase and
frequency may drift freely. ``adc_clk`` must not be faster than ``core_clk``
times 125/130 for long, because the input FIFO holds only 16 samples and the
block takes at most one sample per core cycle.

The AXI4-Lite interface runs on the host's 65 MHz clock, which the chip's
clock controller makes by dividing ``core_clk`` by two. The block does not
take that clock. It takes ``axil_phase`` instead, a ``core_clk`` register
output that is high in the core cycle before each rising edge of the divided
clock, and gates its own copy of ``core_clk`` with it. Both copies then rise
together, and the host's AXI4-Lite signals must be launched and captured on
those edges. ``axil_phase`` must toggle in every core cycle while
``axil_rst_n`` is released.

Resets
------

Each of the three resets is active low, may be asserted at any time and
released asynchronously. The block synchronizes each release itself. A reset
of one domain alone leaves the others running, with the outcome the
specification gives. After power-up, hold ``core_rst_n`` and ``adc_rst_n`` low
for at least four cycles of each running clock.

Port timing
-----------

The budgets below are the time outside the block, counted from the mean clock
arrival at the block's registers. Every port of the three interfaces is
registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside the block
   * - ADC stream
     - ``adc_clk``
     - 3.6 ns
   * - Phase stream
     - ``core_clk``
     - 3.1 ns
   * - AXI4-Lite
     - ``axil_clk``
     - 7.7 ns
   * - ``axil_phase``, scan ports
     - ``core_clk`` (scan chain 16 on ``adc_clk``)
     - 40% of the period

The ports were timed with an ``sg13g2_buf_4`` driving each input and 20 fF on
each output.

Pins and supplies
-----------------

The ADC stream enters on the west edge, the phase stream leaves on the east
edge, and the AXI4-Lite, clock and reset pins are on the north edge. Scan pins
are on the south edge. Signals use Metal1 to Metal5. The supply pins are the
vertical TopMetal1 straps, at most 100 um apart. TopMetal2 is free for the
chip's own grid, which should join the straps along their length. The block's
share of the static IR-drop budget is 3% per rail, since the drops of the
block and the chip add. The chip's grid must keep its own drop to the straps
within the rest of its budget.

Test
----

Scan is full, with mux-D scan flip-flops. In shift mode hold ``scan_en`` and
``test_mode`` high and run both clocks at 25 MHz at most. Chains 0 to 15 shift
on ``core_clk`` and chain 16 on ``adc_clk``. ``test_mode`` opens every clock
gate and takes each reset straight past its synchronizer, so it must be low
in functional operation.

The late change
---------------

The base revision only flags faded bins. The revision after the late change
keeps the faded bin's old reference phase and holds its unwrapped phase. It
has the same ports, pins, clocks and timing, and ``CONFIG`` shows which
revision is present.
