R01 First synthesis
===================

The first synthesis of the whole block, at full size with two engines, gave
74,652 cells (commit 3b09aa1). This is 29% under the plan's 105,000. One
engine would give about 40,000 cells, so ``NUM_ENGINES`` stays at 2, the
plan's default and the nearest to the planned size. Registers are kept as
written, so none is merged or dropped.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - Window, each engine
     - 1,254
     - 2,000
   * - FFT, each engine
     - 26,124
     - 33,000
   * - Phase unit, each engine
     - 7,554
     - 12,000
   * - Input FIFO, framer, unwrap, packer, register file, resets
     - 4,714
     - 11,000
   * - Total
     - 74,652
     - 105,000

The phase unit is the furthest off its row. Its 16-iteration, 20-bit CORDIC
came out at about 5,500 cells, where the plan allowed for a wider datapath.
The shared units are far below their row because both of their large
storage elements are SRAMs and the register file holds only six registers.
Nothing was added to reach the planned size.

Synthesis estimated that ``core_clk`` missed by 0.91 ns at the slow corner, on
the FFT's twiddle multipliers. That led to R03.
