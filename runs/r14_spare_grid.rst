R14 Spare grid, fixed outline and revision ties
===============================================

Release 1.1 keeps release 1.0's outline and pins, puts spare clusters over the
whole standard-cell area, stitches every spare flop into the chains before
they are cut, and takes the revision field from tie pairs. We built the base
layout four times on the way, each to GDS with the flow's final report, and
release 1.0 once more from its tag for comparison. Slacks below are the flow's
final report at the slow corner (setup) unless marked as sign-off.

.. list-table::
   :header-rows: 1

   * - Build
     - Spares
     - Chains stitched
     - Setup WNS (ns)
     - Worst path
   * - Release 1.0, rebuilt from ``v1.0``
     - sites only, 12 flops each, after the cut
     - before the timing-driven placement
     - +0.71
     - FFT multiplier (``u_multiplier512``)
   * - First build
     - grid and sites, placed after the second placement
     - after the timing-driven placement
     - +0.55 (+0.30 with the final site mix)
     - core reset recovery into the phase units
   * - Grid left out (``SPARE_GRID_PITCH`` 100000 um)
     - sites only, fixed
     - before
     - +0.63
     - input FIFO scan enable
   * - Final (commit 63604b6)
     - grid and sites, fixed after the first placement
     - before
     - +0.46
     - FFT multiplier (``u_multiplier32``)

Sign-off's slack and electrical checks on the final build gave +0.407 ns of
setup and +0.041 ns of hold, for both revisions.

Chain order
-----------

The first build created the spares after the second global placement and
stitched the chains after them. The flow then placed with no chain or scan
enable wires, and the resizer put 1,976 buffers on ``scan_en`` afterwards
(release 1.0 had 2,261 on it, placed with the rest). The core reset's tree
showed the loss most. Its path to the CORDIC's ``out_valid`` in
engine 0 ran through 33 buffers instead of 11, and recovery slack there fell
from +4.11 to +0.38 ns:

::

   u_core_reset_sync.second_stage  ->  u_engine0.u_phase.u_cordic.g_stage[9].u_stage.out_valid
   release 1.0:  11 buffers   slack 4.11 (MET)
   first build:  33 buffers   slack 0.38 (MET)

The spares are now created after the first placement and the chains are
stitched right after them, as in release 1.0. Because the flow skips its
first placement once every pin is placed, as the pin table does, the spare
script runs it. The spares are laid out legal and fixed, so that the second
placement cannot pull them away from their grid points.

Cost of the grid
----------------

With the grid left out and everything else as in the final build, setup
came out at +0.63 ns. The 51 fixed clusters take 0.17 ns, on the FFT
multiplier paths that they sit among. Global routing overflow in the first
pass and after the first repair:

.. list-table::
   :header-rows: 1

   * - Build
     - First routes
     - After rerouting
     - Router violations
   * - Release 1.0, rebuilt
     - 9,077 tracks on 6,796 edges
     - 825 tracks on 614 edges
     - 0
   * - Grid left out
     - 9,521 tracks on 7,129 edges
     - 781 tracks on 521 edges
     - 0
   * - Final
     - 9,934 tracks on 7,961 edges
     - 812 tracks on 628 edges
     - 0

Every build routed without overflow or violation in the end.

Grid and density
----------------

The grid holds 51 clusters of 20 cells, 1,020 cells and 14,806 um2, of which
102 are flops. The store and input FIFO sites hold 272 cells and 4,993 um2,
with 40 flops. The final base layout has 90,324 cells without fill (release
1.0: 89,112), 1.465 mm2 of cells against 1.450 mm2. Utilization at the
floorplan is 62.86% of the fixed core, and 64.3% with every cell after
routing.

Placement density from ``scripts/density_report.tcl`` on the placed layouts,
60 um bins, each bin given to the unit with the most cell area in it. Cells
count in the bin of their origin, so a bin beside a macro edge can read over
100%.

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.0
     - Release 1.1
     - Spares in 1.1
   * - ``u_engine0.u_fft``
     - 62.5%
     - 62.8%
     - 0.70%
   * - ``u_engine1.u_fft``
     - 63.2%
     - 63.8%
     - 0.75%
   * - ``u_engine0.u_phase``
     - 62.7%
     - 63.5%
     - 1.65%
   * - ``u_engine1.u_phase``
     - 63.3%
     - 65.6%
     - 1.24%
   * - ``u_input_fifo``
     - 67.4%
     - 63.9%
     - 0.78%
   * - ``u_registers``
     - 64.0%
     - 70.9%
     - 0
   * - ``u_unwrap``
     - 55.8%
     - 45.5%
     - 2.94%
   * - Channel mouth east of the spine
     - 6.2%
     - 4.5%
     - 0
   * - Channel between unwrap store and output FIFO
     - 55.4%
     - 55.8%
     - 1.15%
   * - Whole core
     - 61.7%
     - 62.2%
     - 0.90%

The register file's region holds no spare, and its rise comes from the
placement around it. The highest bin is 121% in release 1.1 (engine 1's phase
unit, beside its reference store) against 105% in release 1.0.

Chains and revision ties
------------------------

The core chains hold 688 or 689 flops (release 1.0: 680 to 693), chain 16
holds 326 on ``adc_clk``, with 16 lockup latches. The floorplan check passes
on both DEFs, with every pin at its release 1.0 place, and fails as it should
when revision bit 3's gate moves to bit 2's pair:

::

   FAIL revision bit 2: its ties drive 0 and 2 pins, not one in all
   FAIL revision bit 3: its ties drive 0 and 0 pins, not one in all

The synthesized netlist keeps all 16 tie cells, and the tie-low cell of bit 0
drives one input of an AOI22 in the read logic. The flow's tie repair left
them in place (10,540 other tie-high and 69 tie-low cells were made at their
loads).

Late change
-----------

On the final base layout the edit used 110 spares (site spares first) and
added no cell, and set revision 1 by moving bit 0's gate pin to its tie-high
cell:

::

   [INFO FLW-0045] Late change: 0 cells added, 110 spares used, 322 nets rerouted.

With the unwrap site's spares as before, the edit's worst path ran from
``u_unwrap.stage_hold`` through a new BUF1 and a spare MUX2 to
``u_unwrap.write_data[31]`` and missed by 0.05 ns in the flow's report. The
site now holds two BUF4 for the select and the stronger MUX2 for the sixteen
difference bits, and that path has +0.54 ns. Equivalence of the edited
netlist with the patched RTL, scan shift through all 17 chains and the
floorplan check pass on the edited layout.
