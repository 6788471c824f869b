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

Every macro is found by its instance path and placed relative to the core's
edges and its center line, so the floorplan follows the measured area. The
scripts are ``flow/floorplan.tcl`` (core, tracks, macros and keep-outs),
``flow/pins.tcl``, ``flow/pdn.tcl``, ``flow/scan.tcl`` and
``flow/spares.tcl``. They run as hooks of the layout flow, whose settings are
in ``flow/config.mk``.

Core size
---------

The core is sized for 63% utilization with a 3:2 outline. We count every
standard cell at its area after scan replacement and every macro at its LEF
area. The flow first sizes the core from the netlist as synthesized, and
``flow/floorplan.tcl`` then sizes it again with each flop counted at the area
of its scan twin, because the swap comes later in the same stage.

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

With ``NUM_ENGINES = 1`` the macros of engine 1 do not exist and are skipped.
The north lane is then empty, and the unwrap store and output FIFO move to its
middle. Such a core (1,809 x 1,206 um for the first one-engine netlist) is too
short for the table, the second delay line and the reference store on one
edge. The second delay line then starts at the west corner of the south edge,
and the table moves to the west end of the north edge.

Pins
----

Each interface has a stretch of one edge, taken from the macro positions. The
host and scan pins fill the free part of the north and south edges between
the second delay line and the reference store.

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
floorplan, before the power grid. After the first global placement they are
stitched into 17 chains:

* Chain 16 holds the 318 flops on ``adc_clk``.
* The 9,929 flops on ``core_clk`` are cut into 16 regions of equal count, four
  columns by four rows, one chain each (620 or 621 flops).

Within a chain, flops of one clock branch stay together, and each branch is
walked in rows of 20 um, alternating direction. A branch is named by the first
clock gate after the clock port. Where a chain passes from one branch to
another, a lockup latch (``sg13g2_dllrq_1``, open while the launching clock
is low) is inserted, because the tree builder balances separate gated
branches only coarsely. The first netlist needed 19 of them. No chain crosses
clocks, and no chain ends on a synchronizer's first stage.

The chain list is written to ``scan_chains.tsv`` in the flow's results, one
row per element with its chain, clock, position and instance. Lockup latches
have no position, since they add no shift stage. The scan enable is buffered
by the resizer into a tree of at most eight loads per net.

Spare cells
-----------

Beside the write paths of ``u_unwrap/u_store`` and of each
``u_engine*/u_phase/u_reference``, ``flow/spares.tcl`` places spare gates and
spare scan flops at the center of the cells that drive the store's address,
data and enable pins. Every site gets a common mix of 28 gates (NAND, NOR,
AND, OR, XOR, MUX2, AOI21, OAI21, inverters and buffers). The unwrap store
gets 18 more MUX2 and 2 more AND2, and each reference store 10 more MUX2, 4
AND3, 4 delay cells, 8 BUF2 and 4 more BUF1. Gate inputs are tied, and the gates are marked
dont_touch.

Each site has 12 spare flops. Four take the store's own clock and eight the
clock of the unit's datapath, which is the clock that most of the unit's
other flops use (``datapath_clk`` in a phase unit, ``unwrap_clk`` in the
unwrap). Their data and reset inputs are tied. They are left free of
dont_touch, because the clock tree builder stops at a flop that may not be
touched, so the tree puts them on leaves of their own branch.

The spare flops are stitched into the scan chains of the base layout, each one
right before the nearest chained flop on its clock net, so that no lockup latch
is needed and the chain listing counts them. The spare takes over that flop's
scan input pin, because the placer may already have put a buffer on the net
behind the flop's output, whose chain load is then hard to tell apart. We chose this over stitching in
the ECO script because the base layout is signed off with them in place, the
scan shift check then covers them before any edit, and an edit that uses a
flop only rewires its data input. The edit keeps the chain listing and renames
only the flops it uses.

The mix follows the late change as the specification plans it, worked through
in the ECO script (``flow/eco.tcl``):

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
     - 16 MUX2, 1 AND2, 2 buffers, 1 flop on ``unwrap_clk``
     - 20 MUX2, 4 AND2, 2 buffers, 4 + 8 flops

The six gates of the CONFIG revision field lie in the register file, away
from every site, and are added as new cells.

Placement and routing
---------------------

The figures below are from run R05, the first routed layout (netlist of
77,460 cells, 11,207 flops), at the slow corner with 5% derates, the final
uncertainties, scan flops and clock gates. The run records in ``runs/`` give
the earlier placements.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization at the floorplan
     - 63.0%
   * - Utilization after routing (cells and macros over the core)
     - 63.9%
   * - ``core_clk`` setup, worst slack at placement (ideal clocks)
     - +0.53 ns
   * - ``core_clk`` insertion delay and skew, routed, every register and SRAM
       clock pin
     - 2.11 ns, 0.38 ns
   * - Global routing overflow
     - 0
   * - Detailed routing violations
     - 0
   * - Sign-off setup slack, slow corner
     - +0.570 ns
   * - Sign-off hold slack, fast corner
     - +0.044 ns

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
* Utilization at the floorplan more than one point from the target, or an
  outline other than 3:2.
* A cell inside a macro halo, or a port off its interface's edge.
* A chain count other than 17, a flop on the wrong clock, a break in a chain,
  an odd number of inversions between two chain elements, a chain that ends on
  a synchronizer's first stage, core chains that differ by more than one flop,
  or a scan enable net with more than eight loads.

``make check-floorplan`` runs it on both DEFs. ``make check-floorplan-bad``
turns the unwrap store to R90 with ``tests/cases/floorplan_bad/rotate_macro.py``
and requires the check to fail. On the first netlist it reported seven
failures (orientation, overlap with the reference store, supply vias and
cells in the halo).
