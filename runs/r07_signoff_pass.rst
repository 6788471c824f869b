R07 Sign-off pass of the base revision
======================================

With the lockup latches and the unused AXI4-Lite bits listed (commit
dede722 and later, the same layout as R05), the whole sign-off command
passed in 92 minutes and wrote its figures to ``runs/signoff.csv``:

::

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS meander: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures are those of R06. The rtl check rests 896 of its 36,854 compare
points, all inside the FFT's product registers, on 20,000 random cycles
rather than a proof, because the multipliers were restructured by synthesis.
The equiv check proves the same netlist equal to the synthesized one in full.
Metal density was not checked, and the SRAMs are black boxes to DRC and LVS.
