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
block takes at most one sample per core cycle. With ``core_clk`` at 130 MHz,
``adc_clk`` may run down to 40 MHz (a period of 25 ns), the lowest rate the
block is rated for. Below 36 MHz a sweep whose start waited behind a flush can
end after its first 16 samples and be lost, and back-to-back sweeps can flush
and hold the input off (specification, *Throughput and latency*).

``adc_clk`` may stop two rising edges after the last handshake. One is enough
in simulation, since the edge after the handshake writes the sample into the
input FIFO (run R26), and the second is margin. A clock that stops at the
handshake edge leaves the last sample in the input FIFO until it runs again,
so the sweep's last sub-sweep does not come out.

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
specification gives. After power-up, hold all three resets low for at least
four cycles of each running clock, with ``axil_phase`` toggling.

``core_rst_n`` also resets the phase stream: ``m_axis_phase_tvalid`` falls at
once, in the middle of a sub-sweep and without ``TLAST``. Reset the packet
builder's input with it, or let the packet builder drop the sub-sweep that the
reset cut. In ``meander_single``, where ``TLAST`` alone delimits a sub-sweep,
the cut sub-sweep would otherwise run into the next one.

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

The hand-off SDC of each mode (``meander_func.sdc`` and ``meander_shift.sdc``)
has these port delays resolved to numbers from the routed layout's mean clock
arrival, and each revision has its own, because each has its own clock tree.
Every delay is a plain number given against the clock pin of one register
whose arrival lies nearest the mean at the slow, typical and fast corners
(``-reference_pin``), so the delay follows the routed tree at each corner. The
files source no script and read no environment variable. Read alone on the
routed layout, one corner per session, they give the same worst setup and hold
slack for every clock as the block's own constraints, within 1.2 ps on both
revisions of R15, 2.3 ps on revision 2's layout of R18 and 1.5 ps on those of
R12. Since the views read each corner's own parasitics (run R21), the three
revisions agreed within 2.1 ps and the derivative within 11.3 ps on the
layouts of R22, and within 0.9 and 1.1 ps on those of R25; ``make handoff``
fails beyond 15 ps (5 ps before R21).

Latency
-------

The packet builder can timestamp the phase words by a fixed offset. We count
in core cycles from the ADC handshake of a sub-sweep's last sample to the
output handshake of its bin 255, with ``m_axis_phase_tready`` high. That
offset is ``LATENCY_CYCLES`` = 584 cycles. Every sub-sweep lies within two
cycles of it, except a sweep's last three complete sub-sweeps, which take up to
600 cycles (*Meander-OFDR interface*, "Latency"). The testbench holds every
sub-sweep to these figures (*Top-level testbench*, "Checks"). They hold while
the samples of each sweep arrive on consecutive ADC cycles. A pause of
``tvalid`` that does not end the sweep delays every sub-sweep in flight by its
length, so the front end should not pause inside a sweep. A stall of the phase
stream delays the words behind it by the length of the stall, so the fixed
offset holds only while the packet builder keeps up.

Pins and supplies
-----------------

The ADC stream enters on the west edge, the phase stream leaves on the east
edge, and the AXI4-Lite, clock and reset pins are on the north edge. Scan pins
are on the south edge. Signals use Metal1 to Metal5.

The supply pins are the block's vertical TopMetal1 straps, 2.2 um wide, which
run the full height of the die. The VSS straps are centred at
x = 23.68 um + 75.6 k and each VDD strap 37.8 um to the right of a VSS strap,
32 straps of each net. Three short VDD straps beside stacked SRAMs are
pins as well, at x = 17.42 um (y = 634.41 to 998.55 um) and at x = 1,599.74 um
(y = 634.41 to 726.39 um and 899.01 to 998.55 um). TopMetal2 carries nothing
in the block and is left to the chip.

Chip grid
~~~~~~~~~

We expect the chip to feed the block from horizontal TopMetal2 straps across
the TopMetal1 straps, with TopVia2 cuts wherever a TopMetal2 strap crosses a
strap of its own net. Positions are given from the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Layer and direction
     - TopMetal2, horizontal
   * - Strap width
     - 10 um
   * - Pitch of each net
     - 150 um
   * - VDD strap centres
     - y = 30 um + 150 k (k = 0 to 10)
   * - VSS strap centres
     - y = 105 um + 150 k (k = 0 to 10)
   * - Landing
     - every TopMetal1 strap of the same net that the strap crosses

A 10 um strap of TopMetal2 (14.5 mohm per square) has 1.45 mohm per um and
may carry 160 mA at the kit's 16 mA per um of width, more than the block's
whole supply current of about 108 mA. Each crossing with a 2.2 um TopMetal1
strap holds a column of five TopVia2 cuts. The chip's VDD straps land 355
times, 11 times on each full VDD strap, twice on the short strap at
x = 17.42 um and once at x = 1,599.74 um. Its VSS straps land 352 times, 11
times on each VSS strap.

Static IR drop
~~~~~~~~~~~~~~

The specification allows a static drop of 3% per rail from the chip's supply
to the cells, and the drops in the chip's grid and in the block add. Sign-off
judges the block alone. It feeds each rail at exactly the crossings above, as
ideal sources on the TopMetal1 straps, and measures the drop from there to
every cell at the typical corner (1.2 V), with the power of the testbench's
sustained workload (129.4 mW in R15). ``scripts/supply_feed.tcl`` writes the
crossings into the sign-off configuration from the routed DEF, and the revision after the late
change uses the same ones, because its grid is frozen.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Worst cell
   * - VDD
     - 0.080% (0.96 mV)
     - (21.6, 1346.1) um, a clock buffer of engine 1's FFT at the west edge
   * - VSS
     - 0.086% (1.03 mV)
     - (1576.3, 1523.1) um, a clock buffer of engine 1's FFT

These are the figures of R15, the same for both revisions. Release 1.0
measured 0.107% and 0.081% (R12). Nearly all of the drop lies below the
TopMetal1 straps, in the via stacks and along the Metal1 rails between
straps, so it hardly depends on where the chip's straps fall.
On the layout of R05 the block measured 0.112% and 0.086% with these feed
points, 0.106% and 0.076% with the straps half a pitch away (VDD at
y = 105 um + 150 k), and 0.105% and 0.076% fed along the whole length of
every strap (R08).

We take 0.5% per rail for the block, over four times what it measures, to
cover the other corners and activity above the workload's average, which
sign-off does not measure. That leaves 2.5% per rail to the chip's grid, from
its supply pads to the crossings, and the chip must hold its own grid to
that.

Test
----

Scan is full, with mux-D scan flip-flops. In shift mode hold ``scan_en`` and
``test_mode`` high and run both clocks at 25 MHz at most. Chains 0 to 15 shift
on ``core_clk`` and chain 16 on ``adc_clk``. ``test_mode`` opens every clock
gate and takes each reset straight past its synchronizer, so it must be low
in functional operation.

``test_mode`` may change only while the resets are asserted. It selects
between bypass and synchronizer for both the core reset and the AXI4-Lite
reset, and the two meet at the AXI4-Lite registers. Synthesis therefore
reports two paths of opposite sense from ``test_mode`` to those registers'
resets, and a change of ``test_mode`` while the block runs can glitch them.

Hand-off views
--------------

Each revision is handed over as one set of files, all made from its own routed
layout.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``meander.gds``
     - layout, with filler cells in the rows and no metal fill
   * - ``meander.lef``
     - abstract with the pins, and every layer up to TopMetal1 blocked over
       the block
   * - ``meander.v``
     - routed netlist
   * - ``meander_slow.spef``, ``meander_typ.spef``, ``meander_fast.spef``
     - parasitics of the routed layout at each corner: one extraction with
       the technology LEF's via resistances, its capacitance scaled by 1.12,
       1 and 0.88 as sign-off scales it
   * - ``meander_slow.lib``, ``meander_typ.lib``, ``meander_fast.lib``
     - timing models of the functional mode at 1.08 V and 125 C, 1.20 V and
       25 C, and 1.32 V and -40 C (the kit's SRAM views at -55 C)
   * - ``meander_func.sdc``, ``meander_shift.sdc``
     - constraints of each mode, with resolved port delays
   * - ``meander_view_check.txt``
     - port slack of each timing model against flat timing of the layout

Each timing model is written in a session of its own, from the functional SDC
without its driving cells, so that the chip's own drivers count in their
place. Its library name carries the revision and the corner (for example
``meander_base_slow``). The models cover the functional mode only. They are
written with ``scan_en`` and ``test_mode`` held at 0, so they have no scan
arcs, and the shift-mode budgets come with ``meander_shift.sdc`` alone.

The setup and hold arcs of a model already hold the block's derate (0.95 early
and 1.05 late on cell and net delays), because they are measured in a session
that reads it. The clock-to-output arcs are stored without it, so the chip's
own ``set_timing_derate`` applies to them as to any cell. A chip that times
with the same derate gets the block's port timing, as the comparison below
shows. A chip without one reads the inputs pessimistic by the derate, by up
to 0.22 ns at the slow corner and 0.10 ns at the fast one on the base layout
of release 1.0. This was the input pessimism that we first reported for these
views, when flat timing and the models were compared without a derate.

Comparison with flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` checks every model against flat timing of the same routed
layout, one corner a session on each side. The flat side reads the routed
layout, its SPEF and ``meander_func.sdc``. The model side places the model as
the only cell of a wrapper netlist and reads the same SDC, with three changes
that the model needs:

- each ``-reference_pin`` is replaced by that register's clock arrival at the
  corner, which the flat session measures (late for an input's maximum delay
  and an output's minimum delay, early for the other two);
- ``axil_clk`` is created on the ``core_clk`` port beside its master, with a
  false path between the two clocks, because the model carries both on one pin
  and no port path of the layout goes from one to the other;
- the multicycle path from the reference stores is left out, because it only
  touches paths inside the block.

For every port of the ADC stream (``s_axis_adc_*``), the phase stream
(``m_axis_phase_*``), AXI4-Lite (``s_axil_*``) and ``axil_phase``, the worst
setup and hold slack of the two sides is compared. A difference is the model's
slack minus the flat slack, so a negative one is pessimistic. The table in
``meander_view_check.txt`` gives, for each group, corner, direction and check,
the number of ports compared and the largest difference. Ports that no path
reaches on either side are counted apart. These are 22 AXI4-Lite inputs:
bits 1:0 of both addresses, ``s_axil_wdata[31:16]`` and ``s_axil_wstrb[3:2]``.

Flat timing gets one credit that no model can have. The SDC times an output
against an inner register, and that register's clock path shares most of the
tree with the register that launches the output, so the flat run removes the
common part of the two paths from the check (clock reconvergence pessimism,
CRPR). At the chip, the capturing register is outside the block and shares
only the path up to ``core_clk`` or ``adc_clk``. The flat session therefore
also times the ports without CRPR, and the check judges the residual, the
model's slack minus that flat slack. The target fails when a residual is
above 15 ps (optimistic; 10 ps before run R21) or below -25 ps (pessimistic), when a port has a slack
on one side only, or when a group or direction has no port compared. The
pessimism bound lies below the 34 to 223 ps by which each group's inputs moved
when the derate was left out of both sides, and it leaves room for the few
picoseconds that the model's tables and lumped pin capacitances cost.

The largest difference per group and corner, in ns, for setup or hold, from
the base layout of release 1.1 (run R15, ``make handoff``). The revision after
the late change, and revision 2 on the layout of R18, give the same figures
within 1 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Slow
     - Typical
     - Fast
   * - ADC stream inputs
     - -0.003
     - -0.002
     - -0.002
   * - ADC stream output
     - -0.080
     - -0.054
     - -0.038
   * - Phase stream input
     - -0.003
     - -0.002
     - -0.002
   * - Phase stream outputs
     - -0.035
     - -0.022
     - -0.015
   * - AXI4-Lite inputs
     - -0.001
     - -0.001
     - 0.000
   * - AXI4-Lite outputs
     - -0.183
     - -0.115
     - -0.077
   * - ``axil_phase``
     - -0.006
     - -0.006
     - -0.006

The inputs agree within 6 ps. The outputs are pessimistic by the flat run's
CRPR alone, up to 0.18 ns for AXI4-Lite at the slow corner, whose registers
share the gated clock with the reference register. Without CRPR, every
residual lies between -6.1 and +5.4 ps on all three revisions. An earlier build of
release 1.1 reached +6.8 ps on input hold at ``s_axis_adc_tvalid`` and
``axil_phase``, so the check allowed 10 ps of optimism up to release 1.2. On release 1.0's base
layout, rebuilt from tag v1.0, the residuals lay between -4 and +3.3 ps.

The table above is from the flow's single nominal SPEF, as release 1.1 and
1.2 were handed over. Since run R21 each model rests on the parasitics of its
own corner (``meander_slow.spef`` and so on), and its library comment says
so. These are extracted from the routed DEF with the technology LEF's via
resistances, where the flow's platform sets them ten times lower, and scaled
as sign-off scales its own: the capacitance by 1.12 at the slow corner and
0.88 at the fast. On revision 2's copy paths this moved the flow's reading
from +0.862 ns to +0.305 ns, where sign-off reads +0.332 ns (R21). With these
parasitics, every residual of the comparison lies between -12.4 and +11.0 ps
on the three revisions and between -11.9 and +9.7 ps on the derivative (R21,
``make handoff``). The largest optimism, +11.0 ps in input hold at
``axil_phase`` at the slow corner, is one long net whose resistance flat
timing sees and the model's lumped pin load does not, so the check now allows
15 ps of optimism.

Metal fill and density belong to the chip. The block's GDS has no fill, and
its density was not checked on the block alone.

Revisions
---------

Three revisions are delivered. The base revision only flags faded bins. In
revision 1, after the late change, a faded bin with a reference also keeps
its old reference phase in the packed write-back and enters the unwrap with
zero difference, so that its unwrapped phase holds (see the specification,
"The late change"). Revision 2 judges each sub-sweep against the fade floor
that its phase unit copied on the sub-sweep's bin-0 edge, so that a floor
written during a sweep no longer splits a sub-sweep (see the specification,
"Revision 2", and the interface description for the write's timing). At the
ports and registers the revisions differ only in those fade rules and in the
revision field of ``CONFIG`` (bits 15:8), which reads 0, 1 or 2. Ports, pins,
clocks, port budgets and latency are the same.

Revision 1 is an edit of the routed base layout, and revision 2 an edit of
revision 1's routed layout in the metal and via layers alone, so each revision
has its own GDS, netlist, parasitics, timing models and SDC, and their
reference registers for the port delays can differ. The views of one revision
must not be mixed with those of another.

Revision 2 keeps every cell of revision 1 where it is, fill included, and
``meander_masks.tsv`` in its views lists each GDS layer as changed or
unchanged against revision 1. Only metal and via layers change, so wafers
with revision 1's base layers take revision 2's metal masks. The build
checks revision 1's base layers against a digest taken from release 1.1
before it makes revision 2. The list of R18 (``make rev2-masks``, a
comparison of the two GDS files layer by layer):

.. list-table::
   :header-rows: 1

   * - Layers
     - Revision 2 against revision 1
   * - Metal1 to Metal5 drawing, Via1 to Via4 drawing
     - changed: new masks
   * - TopVia1 and TopMetal1 drawing, where the chip's grid lands
     - unchanged
   * - Pin, text and resistor marker layers of Metal1 to Metal4 and TopMetal1
     - unchanged
   * - Activ, GatPoly, Cont, pSD, NWell, the diode and SRAM markers, DigiBnd,
       TEXT and prBoundary
     - unchanged: revision 1's base masks stand

Fixes in metal
--------------

From release 1.1 the base layout is ready for a fix made in the metal and via
layers alone, once the chip's base layers are released.

* Spare cells. 51 clusters sit on a 180 um grid over the standard-cell area,
  and larger sites sit at the write paths of the three stores and at the
  input FIFO's write side. A cluster holds 2 NAND2, 2 NOR2, 2 inverters, 2
  MUX2, an AOI21, an OAI21, an XOR2, 2 BUF2 and 2 scan flops on the clock
  branch that most flops around it use. Gate inputs are tied low, flops are
  reset high and sit in the scan chains, so a fix that uses a flop changes
  only its data input, and the chain listing keeps it. The floorplan notes
  give the sites and their content.
* Revision field. Each bit of ``CONFIG`` bits 15:8 comes from a tie-high and
  a tie-low cell placed side by side beside the gate that reads it
  (``u_registers.g_revision[N].u_bit.u_high`` and ``u_low``). A new revision
  moves that gate's pin from one cell to the other. Release 1.1's late change
  sets revision 1 this way, and release 1.2's revision 2 moves bit 0 back
  and bit 1 over.

A fix in metal keeps every cell in its place, so the abstract and the pins
stay valid, and the netlist, parasitics, GDS and timing models are delivered
again.

Single-engine derivative
------------------------

``meander_single`` is a separate block for a lower-cost interrogator. It has
the same ports, clocks, resets, modes, port budgets and latency as
``meander``, with revision 2's fade rule, and it gives a phase sample per
bin every 512 samples. Its words carry only even sub-sweep numbers and never
interleave, ``CONFIG`` reads 0x0201, and ``WINDOW1`` answers DECERR (see the
specification, "Single-engine derivative", and the interface description's
output order).

What differs from ``meander`` at the ports is the content, not the ports:
the same port list, widths, clocks, resets, modes and budgets. The phase
stream carries 256 words per processed sub-sweep, one processed sub-sweep
for every 512 ADC samples (the even ones; the odd ones are framed and
dropped), so its average rate is half of ``meander``'s. Words carry only even
sub-sweep numbers in their tag, and the sub-sweeps leave one after the other,
never interleaved. ``CONFIG`` reads 0x0201 (one engine, revision 2),
``REFERENCE_VALID`` sets only its even bits, ``WINDOW1`` answers DECERR and
``WINDOW0`` is the only window table. The latency offset is the same,
``LATENCY_CYCLES`` = 584 core cycles within two, and up to 600 for a sweep's
last three complete sub-sweeps, from the ADC handshake of a processed
sub-sweep's last sample to the output handshake of its bin 255.

Outline, pins and grid
~~~~~~~~~~~~~~~~~~~~~~

The die is 1,832.64 x 1,232.28 um (2,258,325.6 um2), with the core at
10.08, 11.34 to 1,822.56, 1,220.94 um. It is fixed from release 1.3, as are
the pins, the macro places and the grid; the floorplan check holds them
(``make single-check-floorplan``). The pins keep ``meander``'s edges (ADC
stream west, phase stream east, AXI4-Lite, clocks and resets north, scan
south), but they lie on the derivative's own stretches of those edges, found
from its macros, not at ``meander``'s places: take each pin's place from the
LEF abstract of the hand-off.

The supply pins are vertical TopMetal1 straps, 2.2 um wide, over the full
height of the die: VSS centred at x = 23.68 um + 75.6 k and VDD at
x = 61.48 um + 75.6 k (k = 0 to 23), 24 straps of each net. The block
expects the same chip grid as ``meander``: horizontal TopMetal2 straps,
10 um wide, VDD centred at y = 30 um + 150 k and VSS at y = 105 um + 150 k,
here k = 0 to 7, landing on every TopMetal1 strap of the same net that they
cross. That gives 192 feed points on each rail, listed in
``signoff/meander_single_power.toml``. Sign-off's static drop from them,
at the workload's power and the typical corner, is 0.089% on VDD and 0.081%
on VSS (R20). The block's share of the 3% limit is 0.5% per rail, as for
``meander``, which leaves 2.5% per rail to the chip's grid up to the
crossings.

Clocks and resets are ``meander``'s: ``core_clk`` at 130 MHz, ``adc_clk`` at
125 MHz, the AXI4-Lite interface on ``core_clk`` gated by ``axil_phase``, and
the three active-low resets with the same rules, including that
``test_mode`` changes only while the resets are asserted.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the derivative's views into
``build/handoff/single/``, the same set of files as for each revision (GDS,
LEF abstract, routed netlist, SPEF at each corner, Liberty models at the
slow, typical and fast corners, and the SDC of each mode with resolved port
delays), each model compared with flat timing of the routed layout as for
``meander``. The library names carry ``single`` (for example
``meander_single_slow``). The views of the derivative must not be mixed
with ``meander``'s.
