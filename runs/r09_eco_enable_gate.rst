R09 Late change by the lane-update enable
=========================================

The first form of the late change gated the phase unit's lane update,
``lane_update = result_valid && !(result_faded && result_reference_valid)``,
so that a faded bin with a reference leaves its lane of the held word alone.
In the routed base netlist the update enable is shared with the write request
and fans out through a decode tree to the 256 held-word registers, so the edit
split that cone: a copy of each gate that also feeds other registers, and the
new enable on the gates that feed only held words (639 gates in the cone, 4
copied in engine 0).

The edit routed clean, but the faded compare now sits in front of the decode
tree. After extraction the flow's final report gave:

::

   Startpoint: u_registers.fade_floor[1]$_DFFE_PN0P_
   Endpoint: u_engine0.u_phase.held_word[3][26]$_DFFE_PP_
      6.524 ^ rebuffer28230/X (sg13g2_buf_2)      end of the faded compare
      7.232 ^ eco_cell_2/Y (sg13g2_inv_1)          new enable
      9.943 ^ held_word[3][26]/D
     -1.015   slack (VIOLATED)
   tns max -29.24

The compare takes 2.5 ns from the fade floor register and the tree 2.7 ns
behind it. Setup repair on failing paths alone (sizing and buffering) reached
-1.73 ns at placement estimates and gave up, and an unlimited repair resized
5,643 cells, far past the edit's budget of 300. Gating the sixteen decoded
enables instead of the root would still have left about 0.4 ns to find.

We moved the change off the held words. The held word takes every new phase
as before, and the reference store's bit-write mask leaves a kept lane out of
the write-back. The faded compare then only reaches seven registers, and the
mask follows the word through registers of its own (R10).

.. list-table::
   :header-rows: 1

   * - Form
     - Setup WNS (ns)
     - TNS (ns)
     - Cells added
   * - Update enable (this run)
     - -1.015
     - -29.24
     - 14 new, 18 spares
   * - Store bit mask (R10)
     - +0.303
     - 0
     - 6 new, 73 spares
