R24 Four mends in the shared RTL, and the four configurations laid out again
===========================================================================

Four faults lay in RTL that the base, both revisions and the derivative share.
This run mends them, adds bench checks that fail before the mend, and lays out
every configuration again from the mended RTL (commits c5ed7f8 to 121deb3).

Faults and mends
----------------

A re-enable while the engines still finished a sweep lost the next sweep. The
framer dropped every sample at the FIFO head while it was not armed, and it
arms only once the engines have been idle for three cycles, so a sweep start
in that time went with the rest of its sweep. The framer now drops samples
only while ``CTRL.ENABLE`` is 0 or before a start, and a start waits at the
head until the framer has armed.

A short sweep followed by a retrace gap held its complete sub-sweeps until the
next sweep start, because every step needs a sample or a flush step and the
sweep ended only at a start, a disable or an ADC reset. The framer now ends a
sweep as a short one after six cycles without a sample at the FIFO head.

``core_rst_n`` alone dropped an open AXI4-Lite transfer, since the host side
was cleared by ``core_reset_n & axil_reset_seen_n``. The host side is now
cleared by the synchronized host reset alone, sees the core reset through a
two-stage synchronizer, takes nothing while it sees it and answers an open
transfer with SLVERR. The host reset's synchronizer has no reset of its own
any more, so ``axil_rst_n`` must be asserted at power-up (integration notes).

``reference_capture_edge`` failed after a core reset in mid-traffic, and after
every power-on once the bench's ``test_mode`` pulse was gone, because
``$past`` on the gated engine clock reached back across a reset in which that
clock did not tick. The history now comes from two flops that the reset
clears. Synthesis removes them: old RTL with only the new phase unit gives a
netlist byte for byte equal to the old one (MD5 ``ef7670e2...`` both).

Bench runs before and after
---------------------------

The runs ran four-state with assertions in the simulator. "Before" is the new
bench on the old framer, register file and top (with the new phase unit), or
on the old phase unit alone for the last row.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``tables``: re-enable during the flush of a sweep cut at sample 2,800
     - fail: the first sweep after the re-enable is lost, its words are taken
       for the next one's (latency 4,842 reported)
     - pass, both sweeps out, ``SWEEPS`` 2
   * - ``short_long``: 1,500 samples, then 300 idle ADC cycles; one sample
       behind a whole sweep, then 512
     - fail: 893 and 893 cycles for sub-sweeps 2 and 3, 1,115 and 1,113 for
       sub-sweeps 12 and 13
     - pass, 582 to 588
   * - ``reset_core``: a write response standing over a core reset
     - fail: the response falls in the reset
     - pass; 18 transfers overtaken by a reset, 12 answered OKAY and 6 SLVERR
   * - every run, on the old phase unit without the ``test_mode`` pulse
     - fail: four ``reference_capture_edge`` failures after the power-on, six
       in ``reset_core``
     - pass, 11 runs on the RTL and 12 on each copy (revision 1, revision 2,
       derivative)

``reset_core`` asserts its in-sweep reset five core cycles later than before.
Of eight delays tried on the old phase unit, 5 and 6 cycles put the reset two
engine edges after a reference read and fail the check. With that delay the
old assertion also fails after the core reset on the copies of revision 1,
revision 2 and the derivative (6, 6 and 3 failures in ``reset_core``, of
which 4, 4 and 2 follow the power-on). Two sub-sweeps now
take more than 586 cycles (587 in ``short_long``, after the one-sample sweep,
and 588 in ``tables``, at the end of the sweep that the pause ended), each
among the last three complete sub-sweeps of its sweep. The bench allows two
cycles more for those alone.

Sign-off's bench check on the base passed (11 runs in Verilator, 49 s). Its
mutant draw on the mended RTL caught 25 of 30 over all modules, below the 85%
bar: ``in_sweep | flushing`` stuck at 0 in the top's busy term survived,
because the bench read ``STATUS`` only after the engines were busy anyway.
``idle`` now reads it at sample 200. Then 26 of 30 on the base and both
revisions, 27 of 30 on the derivative, the same survivors as in R18.

Figures for the documents
-------------------------

A copy of the bench with the ADC period as a plusarg, on the base RTL, with
six whole sweeps back to back and no latency check:

.. list-table::
   :header-rows: 1

   * - ADC period (ns)
     - 16 to 34
     - 34.5
     - 35
     - 35.5 to 40
   * - Short sweeps of 6
     - 0
     - 1
     - 2
     - 2 or 3

No sweep end flushed at 34 ns or faster. Pauses of ``tvalid`` inside a sweep at
125 MS/s, six sweeps each: 3 and 4 ADC cycles ended none, 5 ended two, 6 ended
all six.

Layouts
-------

Synthesis of the mended base gave 77,679 cells (77,065 before, with the FFT
alone 303 cells larger in each engine from the same RTL). Each layout took
2.5 minutes or less on four threads. The late change's edit of the new base
used 110 spares and added no cell, as before, and revision 2's edit of the new
revision 1 used 122 spares and moved the same three grid flops' clock pins.

Two checks failed on the first pass and were fixed in the flow (commit
35053ae):

- The derivative's floorplan check failed on 156 pins: its flow placed the
  pins with the pin placer, which moves them with the netlist. The flow now
  places them from the derivative's pin table.
- Revision 2's ``electrical`` check failed on ``spare_grid_12_1_14/Q`` at
  305.6 fF (at most 300). The copy net ran from the flop to its compare and
  on to an inverter 491 um beyond it, the nearest free one to the compare.
  The edit now takes the free inverter with the least detour between flop
  and pins (at ``spare_grid_12_2_5``, between the two).

Sign-off subsets on the layouts of 35053ae:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, slow
     - Hold, fast
     - Hold, slow
     - Checks
   * - Base
     - +0.529
     - +0.035
     - +0.188
     - timing, crossings, structure passed
   * - Revision 1
     - +0.529
     - +0.035
     - +0.188
     - the same and frozen passed
   * - Revision 2
     - +0.529
     - +0.035
     - +0.188
     - the same and frozen passed, after the inverter fix
   * - Derivative
     - +0.751
     - +0.063
     - +0.184
     - timing, crossings, structure passed

Equivalence proofs of the four final netlists with their RTL passed, as did
the base's scan shift and four-state reset checks on RTL and netlist.

Not checked here
----------------

The whole sign-off of the four configurations, the own checks on the
revisions' and derivative's layouts and the hand-off views: run R25.
