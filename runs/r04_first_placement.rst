R04 First placement at full size
================================

The netlist with the twiddle product register (77,472 cells, 11,207
registers) was placed on the designed floorplan with scan flops swapped in,
17 chains stitched and the spare cells added. Timing is at the slow corner
with 5% derates, the locked uncertainties and ideal clocks, on wire estimates
from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 2,372.16 x 1,580.04 um
   * - Utilization at the floorplan
     - 62.9%
   * - Worst setup slack, slow corner
     - +0.53 ns
   * - Total negative setup slack
     - 0
   * - Cell and macro area
     - 2.433 mm2 (63%)
   * - Least period of ``core_clk``
     - 7.16 ns
   * - Least period of ``adc_clk``
     - 5.16 ns

This meets the target of placed setup slack within 5% of the period
(-0.38 ns or better) with margin. The FFT multiplier paths that synthesis
estimated 0.89 ns short are met after placement and repair, so its estimate is
pessimistic for these paths.

Hold at the fast corner is not repaired at this stage. With ideal clocks the
SRAM address and data inputs show about -0.25 ns, which the clock tree stage
must repair at both corners.
