R02 Width of the unwrap channel
===============================

The plan puts the unwrap store over the output FIFO at the east end, with a
200 um channel between them for the unwrap and packer logic. The first
placement with that channel (netlist of R01) gave -2.60 ns of setup slack on
``core_clk`` at the slow corner and -12.89 ns of total negative slack.

The layout picture showed why. With a 40 um halo on each macro, the channel
held only 120 um of rows, and the placer spread the unwrap and packer logic
above and below the macros. The worst path ran from the unwrap's delayed bin
(``u_unwrap.stage[2]``) through the 16-bit and 32-bit adders to the store's
write register, about 35 logic levels and 7 ns of cells, so the detour cost
the slack.

We widened the channel, keeping everything else fixed.

.. list-table::
   :header-rows: 1

   * - Channel
     - Worst slack
     - Total negative slack
   * - 200 um
     - -2.60 ns
     - -12.89 ns
   * - 240 um
     - -0.18 ns
     - not recorded
   * - 260 um
     - +0.34 ns
     - 0
   * - 300 um
     - +0.31 ns
     - not recorded

The channel is now 260 um. The unwrap's update path was also shortened in the
RTL (commit 3c46960): its new word's low half is the difference itself, so only
the turn count is computed, from the sign and borrow of one 16-bit
subtraction.
