Floorplan
=========

The block is laid out as two lanes that carry the data from west to east.
Engine 1 holds the north lane and engine 0 the south lane, mirror images
about the horizontal center line. The first and third delay lines of both
engines form a spine on the center line, back to back, with each macro's pins
facing its own lane. The unwrap store sits over the output FIFO at the east
end, with a channel between them that holds the unwrap and packer logic and
opens onto the phase stream pins. Each lane keeps its window table and second
delay line on the core edge at the west end and its reference store on the
core edge flush with the east edge.

.. image:: ../runs/floorplan.png

The picture shows the placed base layout of release 1.1 (``make
floorplan-image``): SRAMs in brown within their halos, standard cells in
blue, spare clusters of the grid in red, the store and input FIFO sites in
orange and the revision ties in green.

Every macro is found by its instance path and placed relative to the core's
edges and its center line. The scripts are ``flow/floorplan.tcl`` (macros
and keep-outs), ``flow/tracks.tcl``, ``flow/footprint.tcl`` (pins),
``flow/revision.tcl``, ``flow/pdn.tcl``, ``flow/scan.tcl`` and
``flow/spares.tcl``. They run as hooks of the layout flow, whose settings are
in ``flow/config.mk``.

Core size
---------

The core was sized at RTL freeze for 63% utilization with a 3:2 outline. We
counted every standard cell at its area after scan replacement and every
macro at its LEF area, each flop at the area of its scan twin, because the
swap comes later in the floorplan stage.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Estimate
     - Measured
   * - Standard cells, scan flops included
     - 1.90 mm2
     - 1.411 mm2
   * - Macros
     - 1.035 mm2
     - 1.035 mm2
   * - Core (63%)
     - 2,643 x 1,762 um
     - 2,412.96 x 1,610.28 um
   * - Die
     -
     - 2,433.12 x 1,632.96 um

The measured core is 2.446 mm2 / 0.63 = 3.882 mm2, which at 3:2 gives
2,413 x 1,609 um. The width is rounded to the 0.48 um site and the height to
the 3.78 um row, which leaves 426 rows and 63.0% utilization. The core sits
10.08 um in from the die in x and 11.34 um in y, so that its origin lies on
both grids.

Since release 1.1 the die and the core are given as fixed values in
``flow/config.mk`` (``DIE_AREA``, ``CORE_AREA``) instead of being sized again
from every netlist. Sized from the netlist, the core gained a site column once
the cells grew by about 470 um2, which made the die 2,433.60 x 1,632.96 um
(3,973,972 um2, over the outline goal) and moved every pin. The spare grid and
the revision ties of release 1.1 add about 1.1% to the cell area. The netlist
fills 62.86% of the fixed core at the floorplan, and cells and macros fill
64.3% after routing (run R14).
The floorplan check reports the utilization against the 63% target and fails
beyond one point.

Macros
------

Pins of every SRAM lie on the lower edge of the cell, so R0 faces them south
and MX faces them north. Only these two orientations are used. The table gives
the placed lower left corners, in um from the core origin, for the netlist of
run R05 (77,460 cells).

.. list-table::
   :header-rows: 1

   * - Instance
     - x
     - y
     - Orientation
     - Pins face
   * - ``u_engine0/u_fft/u_delay256``, ``u_delay64``
     - 70.1, 833.3
     - 665.3
     - R0
     - south lane
   * - ``u_engine1/u_fft/u_delay256``, ``u_delay64``
     - 70.1, 833.3
     - 805.1
     - MX
     - north lane
   * - ``u_unwrap/u_store``
     - 1,669.9
     - 933.7
     - R0
     - channel
   * - ``u_packer/u_fifo``
     - 1,669.9
     - 536.8
     - MX
     - channel
   * - ``u_engine0/u_window/u_table``, ``u_fft/u_delay128``
     - 0, 300
     - 0
     - MX
     - south lane
   * - ``u_engine1/u_window/u_table``, ``u_fft/u_delay128``
     - 0, 300
     - top edge
     - R0
     - north lane
   * - ``u_engine0/u_phase/u_reference``
     - 1,628.2
     - 0
     - MX
     - south lane
   * - ``u_engine1/u_phase/u_reference``
     - 1,628.2
     - top edge
     - R0
     - north lane

The rules behind these figures are the following:

* The unwrap store and the output FIFO end one halo (40 um) short of the east
  edge, and the channel between them is 260 um.
* The second delay lines start 300 um from the west edge, which leaves room
  for the table and its halo.
* The spine also starts 300 um from the west edge, unless that leaves less
  than 134 um between its east end and the unwrap store. That gap carries the
  engines' phase streams into the channel. The two macros of a spine row stand
  60 um apart, so that engine 0's settings can cross the spine.
* The reference stores end flush with the east edge.

Because the measured cells are 26% below the estimate, the core is 230 um
narrower than planned and the spine has moved west until it almost reaches the
west edge (70 um). The input FIFO and framer therefore sit at the west ends of
both lanes, next to the ADC pins, rather than in a gap west of the spine. With
the estimated area the spine would start at 300 um as planned.

Keep-outs
~~~~~~~~~

Every macro has a halo of 40 um, drawn as a hard placement blockage clipped to
the core. The gap east of the spine, at the height of the channel, is held to
half density, so that the crossing buses find routing room at the channel
mouth. Rows are cut at every macro. Signals route on Metal2 to Metal5, and
only Metal5 passes over a macro.

The channel was 200 um at first. With the halos of both macros that left
120 um of rows, and the unwrap and packer logic, with the port registers of
both macros, spilled above the store and below the FIFO. The unwrap's write
path then crossed the FIFO twice. We placed the first netlist at several widths
with everything else unchanged:

.. list-table::
   :header-rows: 1

   * - Channel
     - Worst setup slack, ``core_clk``
     - Failing endpoints
     - Total negative slack
   * - 200 um
     - -2.60 ns
     - 19
     - -12.89 ns
   * - 200 um, placement density 0.82
     - -1.09 ns
     - 19
     - -7.76 ns
   * - 240 um
     - -0.18 ns
     - 6
     - -1.06 ns
   * - 260 um
     - +0.34 ns
     - 0
     - 0
   * - 300 um
     - +0.31 ns
     - 0
     - 0

The channel is now 260 um.

One engine
~~~~~~~~~~

``flow/floorplan.tcl`` still skips engine 1's macros when they are missing,
but the single-engine derivative does not use it. Its own floorplan, with
three macro rows on its own outline, is described at the end of this
document.

Pins
----

The pins stay where release 1.0 placed them. ``flow/pin_footprint.tsv`` holds
each pin's layer, centre and size, written by ``scripts/pin_footprint.tcl``
from the placed layout of release 1.0, and ``flow/footprint.tcl`` places them
from it right after the tracks, so the flow does not place them again. The
floorplan check compares every pin of the layout with the table.

Release 1.0 placed them by interface, each on a stretch of one edge taken
from the macro positions. The host and scan pins fill the free part of the
north and south edges between the second delay line and the reference store.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Stretch
   * - ADC stream
     - ``s_axis_adc_*``
     - west
     - center line +/- 80 um
   * - Phase stream
     - ``m_axis_phase_*``
     - east
     - channel mouth, 10 um clear of each macro
   * - AXI4-Lite, clocks and resets
     - ``s_axil_*``, ``core_clk``, ``adc_clk``, ``*_rst_n``, ``axil_phase``
     - north
     - between ``u_delay128`` and ``u_reference``, less the halos
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - as north

The supply pins are the TopMetal1 straps.

Power grid
----------

The grid has three layers:

* Metal1 rails, 0.44 um wide, along every row.
* TopMetal1 straps, vertical and 2.2 um wide. VDD and VSS alternate every
  37.8 um, so each net has a strap every 75.6 um, closer than the 100 um
  allowed. They reach the die edge and are the block's supply pins.
* Metal5 straps, horizontal, over each SRAM only. They cross the macro's
  Metal4 supply pins and join the TopMetal1 straps above.

TopMetal2 carries nothing and is left to the chip.

The SRAM supply pins are vertical Metal4 stripes. VDD! and VDDARRAY! share
the same stripes in two bands, VDD! from the pin edge up and VDDARRAY! above
it. On the 64x64 macro the VDDARRAY! band is only 18.9 um tall (45.5 to
64.4 um in the cell), so a strap pitch that suits the other macros can miss
it. ``flow/pdn.tcl`` therefore reads the band heights of each instance from
its pins, after mirroring, and centres one VDD strap on the narrowest band.
The other straps follow at a pitch of 36 um, 2 um wide, with a VSS strap 18 um
after each VDD strap. The pitch is below the height of every other band
(38.8 um at least), so every band receives a strap. Every supply pin shape of
all 12 macros has a via to a strap in the first floorplan.

Scan
----

Flops are replaced by their scan twins (``sg13g2_sdfrbp*``) right after the
floorplan, before the power grid. After the first global placement the spare
cells are placed (below), and all flops, spares included, are stitched into
17 chains:

* Chain 16 holds the 326 flops on ``adc_clk``.
* The 11,023 flops on ``core_clk`` are cut into 16 regions of equal count,
  four columns by four rows, one chain each (688 or 689 flops).

Within a chain, flops of one clock branch stay together, and each branch is
walked in rows of 20 um, alternating direction. A branch is named by the first
clock gate after the clock port. Where a chain passes from one branch to
another, a lockup latch (``sg13g2_dllrq_1``, open while the launching clock
is low) is inserted, because the tree builder balances separate gated
branches only coarsely. The release 1.1 netlist needs 16 of them. No chain
crosses clocks, and no chain ends on a synchronizer's first stage.

Because every spare flop exists when the chains are cut, the even split
counts it, and the core chains differ by one flop at most. The floorplan
check allows exactly that one flop. In release 1.0 the spare flops joined
their nearest chains after the cut, so chains 12, 14 and 15 held 692 or 693
flops against 680 or 681. The longest chain sets the tester's shift time,
689 cycles per pattern, 27.6 us at 25 MHz.

The chains are stitched before the timing-driven global placement, which
then buffers ``scan_en`` and the chain wires with the rest. A first build of
release 1.1 stitched them after it. The resizer then put 1,976 buffers on the
scan enable, the core reset reached the phase units through 33 buffers
instead of 11, and its recovery slack there fell from 4.11 to 0.38 ns (run
R14).

The chain list is written to ``scan_chains.tsv`` in the flow's results, one
row per element with its chain, clock, position and instance. Lockup latches
have no position, since they add no shift stage. The scan enable is buffered
into a tree of at most eight loads per net.

Spare cells
-----------

A fix found after the base layers are released can touch any unit, so spare
cells sit over the whole standard-cell area, in clusters on a regular grid,
and in larger sites where the late change needs them. ``flow/spares.tcl``
places them after the first global placement, as fixed cells in abutting
rows, so that no later placement or repair moves them. Gate inputs are tied
low, at most eight pins to a tie cell, gates are marked dont_touch, and flops
have their data tied low and their reset tied high. Flops stay free of
dont_touch, because the clock tree builder stops at a flop that may not be
touched.

Grid
~~~~

A fix in metal usually needs a few gates within reach of the nets it
changes, and a flop or two where a stage must be added. A cluster every 150
to 200 um, holding 1 to 2% of the cells, is the common choice. We use a
pitch of 180 um (``SPARE_GRID_PITCH``), which puts 14 x 9 points over the
2,413 x 1,610 um core, centred. A point is dropped where its cluster would
reach into a macro halo, the half-density mouth east of the spine, the
channel between the unwrap store and the output FIFO, a store site or the
core edge. 51 points remain. Measured along x plus y, half of the standard
cells lie within 111 um of a cluster's centre and 95% within 291 um. The
farthest, 564 um away, sit in the unwrap channel and beside the spine, where
no point fits, and the store sites serve them.

.. list-table::
   :header-rows: 1

   * - Cluster content
     - Count
   * - NAND2, NOR2, inverter, MUX2, BUF2
     - 2 each
   * - AOI21, OAI21, XOR2
     - 1 each
   * - Scan flops (``sg13g2_sdfrbpq_1``)
     - 2
   * - Tie cells
     - 4 low, 1 high

A cluster is 20 cells and 290 um2 in two rows of 48 um. The grid holds 1,020
cells (1.1% of the 90,324 cells) and 14,806 um2 (1.0% of the cell area),
102 of them flops. Each cluster's flops take the clock net that most flops
within 100 um of it use, before the tree is built, so that the tree puts
them on a leaf of that branch.

``scripts/density_report.tcl`` gives the placement density of each unit's
region and of the macro channels. Run R14 compares release 1.0 with release
1.1. The spares take 0.7% of the FFTs' regions, 1.2 to 1.7% of the phase
units' and 2.9% of the unwrap's, and the channel mouth east of the spine
stays below 5% on average.

Sites
~~~~~

Beside the write paths of ``u_unwrap/u_store`` and of each
``u_engine*/u_phase/u_reference`` a site is placed at the center of the cells
that drive the store's address, data and enable pins, or at the nearest place
that fits. Every site has a common mix of 28 gates (NAND, NOR, AND, OR, XOR,
MUX2, AOI21, OAI21, inverters and buffers) and 12 flops, four on the store's
own clock and eight on the clock of the unit's datapath, which is the clock
that most of the unit's other flops use (``datapath_clk`` in a phase unit,
``unwrap_clk`` in the unwrap). The unwrap store gets 16 MUX2 of the stronger
kind (``sg13g2_mux2_2``), 2 more MUX2, 2 more AND2 and 2 BUF4, and each
reference store 10 more MUX2, 4 AND3, 4 delay cells, 8 BUF2 and 4 more BUF1.
A site of 20 gates and 4 flops on ``adc_clk`` sits at the input FIFO's write
side.

The mix follows the late change, worked through in the ECO script
(``flow/eco.tcl``). The edit takes its gates from the sites first and its
flops from the sites only where they serve, and from the nearest grid
cluster otherwise, so that the grid stays free for later fixes.

.. list-table::
   :header-rows: 1

   * - Site
     - The change uses
     - Spares
   * - Each reference store
     - 11 MUX2, 4 AND3, 2 inverters, 1 NAND2, 4 delay cells, 8 BUF2, 4 BUF1,
       4 flops on the store clock and 7 on ``datapath_clk``
     - 12 MUX2, 4 AND3, 4 inverters, 4 NAND2, 4 delay cells, 8 BUF2, 6 BUF1,
       4 + 8 flops
   * - Unwrap store
     - 16 MUX2 (strong), 1 AND2, 2 BUF4, 1 flop on ``unwrap_clk``
     - 16 + 4 MUX2, 4 AND2, 2 BUF4, 4 + 8 flops

Spares for revision 2
~~~~~~~~~~~~~~~~~~~~~

Revision 2 needs, in each phase unit, 16 flops that tick on every edge of the
unit's ``datapath_clk``, 16 MUX2, a decode of the CORDIC's last-stage valid
and tag, and select buffers. The free spares of revision 1's routed layout
are counted by query (``make rev2-spares``, ``scripts/spare_count.tcl`` on the
DEF), by clock branch and by distance from each compare, taken as the place of
the unit's ``out_faded`` register. The two compares lie about 400 um apart,
east of the spine, so the gate counts of the two units overlap. The counts
below are from the layouts of run R25.

.. list-table::
   :header-rows: 1

   * - Free spares, revision 1
     - Within 400 um
     - 400 to 800 um
     - Farther
   * - Flops on engine 0's ``datapath_clk``
     - 11
     - 8
     - 0
   * - Flops on engine 1's ``datapath_clk``
     - 2
     - 11
     - 0
   * - Flops on either engine's ``engine_clk``
     - 0
     - 0
     - 0
   * - MUX2 near engine 0's compare
     - 10
     - 19
     - 81
   * - MUX2 near engine 1's compare
     - 6
     - 26
     - 78

No spare flop sits on ``engine_clk``, because that branch itself clocks only
the entry registers, and each grid flop took the branch that most flops
around it use. Engine 1's branch thus held 13 free flops in all, three short
of 16. ``flow/rev2.tcl`` takes the 16 nearest flops of the branch where they
exist, and otherwise the nearest grid flops of another branch outside the
phase units, whose clock pin it moves onto the nearest leaf of the branch
with fewer than eight sinks. That is a change of metal alone, listed under
the frozen check's exceptions. The copies lie 56 to 813 um from their
compare. A compare pin that takes its copy bit inverted gets the free
inverter with the least detour between the copy flop and the pin, so that
the copy net does not run past the pin to a far inverter. Multiplexers and
gates were never short.

The edit uses 122 spares: 32 flops, 32 MUX2, 22 inverters, 10 NOR2, 4 NAND2,
2 AND2 and 20 BUF2 (four select buffers and one for each register file bit,
which now reaches both engines' multiplexers). Free spares by region, thirds
of the core's width and halves of its height, before and after:

.. list-table::
   :header-rows: 1

   * - Region
     - Flops before
     - Flops after
     - Gates before
     - Gates after
   * - North, west
     - 20
     - 20
     - 117
     - 117
   * - North, middle
     - 20
     - 19
     - 130
     - 120
   * - North, east
     - 26
     - 11
     - 142
     - 97
   * - South, west
     - 16
     - 16
     - 104
     - 104
   * - South, middle
     - 20
     - 19
     - 130
     - 129
   * - South, east
     - 17
     - 2
     - 126
     - 92

After revision 2 the phase units have no free flop on their ``datapath_clk``
within 800 um except three of engine 0's, and the east half of the core keeps
13 flops and 189 gates for a later fix. The register file's region and the
unwrap channel hold no cluster, 564 um from the nearest, which is a limit of
the base layers that no metal fix can lift.

Revision ties
~~~~~~~~~~~~~

Each of the eight revision bits has a tie-high and a tie-low cell
(``revision_bit``, see the specification). ``flow/revision.tcl`` marks both
cells and their nets dont_touch before the floorplan, so that the flow's tie
repair, which would replace each tie by a new one at its load and delete the
unused one, leaves them alone. After the second global placement it moves
both cells beside the gate that reads the bit, and the detailed placement
legalizes them. The floorplan check fails unless each bit has its own pair,
exactly one pin on one of its two cells, and both cells within 20 um of that
gate.

Placement and routing
---------------------

The figures below are from run R05, the first routed layout (netlist of
77,460 cells, 11,207 flops), and from run R15, the base layout of release 1.1
(77,053 cells, with the spare grid), at the slow corner with 5% derates, the
final uncertainties, scan flops and clock gates. The run records in ``runs/``
give the other placements.

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R15
   * - Utilization at the floorplan
     - 63.0%
     - 62.86%
   * - Utilization after routing (cells and macros over the core)
     - 63.9%
     - 64.17%
   * - ``core_clk`` insertion delay and skew, routed, every register and SRAM
       clock pin
     - 2.11 ns, 0.38 ns
     - 1.97 ns, 0.356 ns
   * - Global routing overflow
     - 0
     - 0
   * - Detailed routing violations
     - 0
     - 0
   * - Sign-off setup slack, slow corner
     - +0.570 ns
     - +0.612 ns
   * - Sign-off hold slack, fast corner
     - +0.044 ns
     - +0.035 ns

During placement the flow leaves ``scan_en`` free, so that hold repair also
covers the shift paths, while ``test_mode`` is held at 0 as at sign-off.

Checks
------

``scripts/check_floorplan.tcl`` reads the floorplan DEF and the placed DEF
with the flow settings, and fails on any of these:

* A signal layer outside Metal1 to Metal5, a signal pin above Metal5, a supply
  pin off TopMetal1, or a supply wire on TopMetal2.
* A macro outside the core, overlapping another, in an orientation other than
  R0 or MX, or with its pin edge facing the core edge or another macro within
  a halo.
* An SRAM supply pin shape without a via up to a strap.
* Utilization at the floorplan more than one point from the target, an
  outline other than 3:2, or a die or core other than the fixed values.
* A signal pin whose layer, centre or size differs from the pin table of
  release 1.0, or a pin count other than the table's.
* A revision bit without its own tie pair, with other than exactly one gate
  pin on its pair, sharing its gate with another bit, or with a tie cell more
  than 20 um from that gate.
* A cell inside a macro halo, or a port off its interface's edge.
* A chain count other than 17, a flop on the wrong clock, a break in a chain,
  an odd number of inversions between two chain elements, a chain that ends on
  a synchronizer's first stage, core chains that differ by more than one flop,
  or a scan enable net with more than eight loads.

``make check-floorplan`` runs it on both DEFs. ``make check-floorplan-bad``
turns the unwrap store to R90 with ``tests/cases/floorplan_bad/rotate_macro.py``
and requires the check to fail. On the first netlist it reported seven
failures (orientation, overlap with the reference store, supply vias and
cells in the halo). It then moves the gate pin of revision bit 3 to the tie
pair of bit 2 with ``tests/cases/floorplan_bad/share_revision_tie.py`` and
requires the check to fail on bit 3. On the release 1.1 layout it reported
bit 2 with two pins and bit 3 with none.

Single-engine derivative
------------------------

``meander_single`` has seven macros (engine 0's table, three delay lines and
reference store, the unwrap store and the output FIFO) and about half the
cells of ``meander``. It has an outline, a floorplan, pins, a spare grid and
revision ties of its own, and it keeps the base's clocks, layers, halos,
grid rules, scan and repair settings. The flow settings are
``flow/single/config.mk``, which reads the base's and changes only the
outline, the pins and the floorplan hook (``flow/single/floorplan.tcl`` and
the pin table ``flow/single/pin_footprint.tsv``).

Outline
~~~~~~~

The outline is derived as the base's was, from the first one-engine netlist
at the floorplan: standard cells at their area with every flop counted as
its scan twin, and macros at their LEF area.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan
     - Measured
   * - Standard cells, scan flops included
     - about 0.75 mm2
     - 0.766 mm2
   * - Macros
     - 0.614 mm2
     - 0.614 mm2
   * - Core (63%)
     - 1,810 x 1,207 um
     - 1,812.48 x 1,209.60 um
   * - Die
     -
     - 1,832.64 x 1,232.28 um (2,258,325.6 um2)

The cells and macros take 1.380 mm2, so the core at 63% is 2.190 mm2, which
at 3:2 gives 1,812.5 x 1,208.3 um. The width is rounded to 3,776 sites of
0.48 um and the height to 320 rows of 3.78 um, which leaves 62.94%. The core
sits 10.08 um in from the die in x and 11.34 um in y, as in the base. The
die and core are fixed in the flow settings from now on, like the base's,
and the floorplan check holds the netlist at the floorplan to 63% within a
point.

Macros
~~~~~~

The macros add up to 4,617 um of length against a core 1,812 um wide, so
they stand in three rows: the south edge, the north edge, and a spine of
two macros back to back on the center line. The placed lower left corners,
in um from the core origin, are:

.. list-table::
   :header-rows: 1

   * - Instance
     - x
     - y
     - Orientation
     - Pins face
   * - ``u_engine0/u_fft/u_delay256``
     - 0
     - 0
     - MX
     - north, into the south lane
   * - ``u_engine0/u_fft/u_delay128``
     - 762.7
     - 0
     - MX
     - north, into the south lane
   * - ``u_engine0/u_fft/u_delay64``
     - 300
     - 464.9
     - R0
     - south, into the south lane
   * - ``u_unwrap/u_store``
     - 300
     - 604.8
     - MX
     - north, to the unwrap
   * - ``u_packer/u_fifo``
     - 1,069.4
     - 464.9
     - MX
     - north, to the packer
   * - ``u_engine0/u_window/u_table``
     - 0
     - top edge
     - R0
     - south, to the window
   * - ``u_engine0/u_phase/u_reference``
     - 1,027.7
     - top edge
     - R0
     - south, to the phase unit

The rules behind them: the first two delay lines stand 60 um apart on the
south edge, the spine starts 300 um from the west edge, so that the input
FIFO, framer and window fit west of it beside the ADC pins, the reference
store ends flush with the east edge, the output FIFO one halo short of it,
and the table sits in the north-west corner. The lane starts at the middle
of the west edge and runs east through the south half, past the first
three delay lines. The later FFT stages, with their flop delay lines and
twiddle multipliers, and the CORDIC are connected to no macro but the
reference store, so placement takes them north through the 67 um gap
between the spine's two parts, into the north-east beside the phase unit.
The unwrap sits on the store's north face, and the packer above the output
FIFO at the east end, next to the phase stream pins.

In the first layout the output FIFO ended flush with the east edge. The
congestion map at global route then showed 19 gcell edges over the
adjusted capacity in the die's 10 um margin east of the FIFO, each carrying
CORDIC stage outputs or a scan input from the south-east of the core to the
north-east. With the FIFO 40 um further west, a routing channel opens east
of it, one gcell edge stays over by one track (at 662, 302 um, above the
first delay line), and the wire length at global route falls from 3.05 to
2.99 m.

Left in the south half, the window, FFT and CORDIC would fill about 93% of
its rows while the north half stayed nearly empty. With the arrangement
above, placement fills both halves alike (run R20, ``make single-density``):

.. list-table::
   :header-rows: 1

   * - Region
     - Rows, mm2
     - Density
     - Peak bin
   * - South half
     - 0.57
     - 62.0%
     - 81.9%
   * - North half
     - 0.64
     - 61.3%
     - 84.1%
   * - Whole core
     - 1.21
     - 61.7%
     - 84.1%

Every macro has the base's 40 um halo as a hard blockage. There is no
half-density mouth, because no crossing bus meets a channel here.

Pins
~~~~

The pins keep the base's edges. In release 1.3's first layouts the flow's pin
placer put them by interface on stretches taken from the macro positions,
after the first placement (``flow/single/pins.tcl``, used up to commit
4d3f0e6). Their places were then written to ``flow/single/pin_footprint.tsv``,
and since the RTL changes of release 1.3 the flow places the pins from that
table, as the base does from its own, because a changed netlist moves the pins
that the pin placer finds.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Stretch
   * - ADC stream
     - west
     - center line +/- 80 um
   * - Phase stream
     - east
     - between the output FIFO and the reference store, one halo clear of each
   * - AXI4-Lite, clocks and resets
     - north
     - between the table and the reference store, less the halos (711 um for
       112 pins)
   * - Scan
     - south
     - east of the second delay line and its halo (215 um for 36 pins)

Grid, spares and ties
~~~~~~~~~~~~~~~~~~~~~

The power grid, the macro straps over each macro's supply pins and the
chip-grid feed points follow the base's rules, from the derivative's own
routed layout (``signoff/meander_single_power.toml``, 192 crossings on each
rail). The spare grid keeps its 180 um pitch on the derivative's
outline (25 clusters), and store sites sit at the reference store, the
unwrap store and the input FIFO (186 cells). The site search now reaches 24
rows from its centre, because the unwrap store's write path has its centre
inside the store's halo here. The revision ties read revision 2. The eight
revision gates sit close together in the register file, and in the first
layout legalization put one tie 21 um from its gate, past the floorplan
check's 20 um. The derivative therefore legalizes first and then gives each
tie the free site nearest its gate (``flow/single/ties.tcl``, before the
flow's detailed placement). The 17 scan chains hold 374 or 375 flops each
on ``core_clk``.

Fixed from release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The derivative's outline, pins, macro places and grid are fixed from release
1.3, as the base's were at RTL freeze. The outline is a locked goal
(``die_area_um2`` at most 2,258,400 um2) and stands in ``flow/single/config.mk``.
``flow/single/pin_footprint.tsv`` lists every signal pin of the placed layout
(layer, centre and size) and ``flow/single/macro_places.tsv`` every macro's
origin and orientation and every TopMetal1 strap of the grid (centre, width,
extent); ``make single-places`` wrote both from the layout of commit 077e5f9,
whose flow sets the vias to the technology LEF's resistance (run R21). The
floorplan check holds the placed layout to both tables, in both directions,
and the floorplan to the macro table (its pins are placed after the first
placement). The flow reads neither table: it still places the pins by
interface, which gives these places as long as the netlist and the
placement ahead of the pins stay as they are.
