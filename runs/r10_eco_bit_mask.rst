R10 Late change by the store's bit mask
=======================================

With the bit-mask form of the phase unit change and the unwrap's hold select
taken from the second stage's flags by an AND gate, the edit used 73 spare
cells and added 6 (the CONFIG revision gates in the register file). It routed
with no router violation and no antenna, and the flow's final report gave
setup +0.303 ns and hold -0.002 ns (TNS -0.015 ns).

Two paths were short of margin:

::

   u_unwrap.stage[2][0] -> spare_u_unwrap_u_store_13 (AND2, 8 loads, 0.469)
     -> spare mux2 (0.422) -> turn count -> u_unwrap.write_data[31]   +0.02 (first try)
   u_engine1...store_lanes -> buffer -> u_reference.u_macro/A_BM[24..31]
     hold 0.00 (slow), +0.01 (fast)

The unwrap's select now comes from a register, ``stage_hold``, loaded from
the first stage's flags on the unwrap clock, so the select path starts at a
flop and the stage register keeps its old load. The mask pins of the SRAM
want more hold than a buffer gives behind the flop, so each group of eight
pins is driven through a delay cell. Both changes need spare cells that the
base mix did not have (flops on the unit's datapath clock, delay cells), so
the spare mix was widened and the base layout built again (R11).
