R03 Twiddle product register
============================

Synthesis timed each FFT twiddle multiplier (ROM register, two 16x16 products,
their sum, rounding and saturation into the next butterfly) as one path, which
missed ``core_clk`` by 1.65 ns at the slow corner by its layout estimate. We
registered the four products (commit e621146). The sum, rounding and
saturation now take the next step, and the following butterflies start from
flip-flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Synthesis estimate of the miss
     - 1.65 ns
     - 0.65 ns
   * - Cells, whole block
     - 74,764
     - 77,373
   * - Registers, whole block
     - 10,247
     - 11,207
   * - FFT latency
     - 519 steps
     - 523 steps

The remaining estimated miss lies inside one 16x16 product. Placement (R04)
shows it met, so no further stage was added. The FFT unit bench still matches
the model bit for bit on 13 seeds.
