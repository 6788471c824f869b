R11 Late change closed on the rebuilt base
==========================================

The base layout was built again with the widened spare mix (the spare flops
stitched into the chains), and the edit ran on it. The flow's final reports:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Router violations
     - Antennas
   * - Base, rebuilt
     - +0.678
     - +0.066
     - 0
     - 0
   * - Late change
     - +0.364
     - +0.066
     - 0
     - 0

The edit used 109 spare cells (23 of them flops) and added 7 cells, and
rerouted 341 nets:

::

   [INFO FLW-0045] Late change: 7 cells added, 109 spares used, 341 nets rerouted.

A first sign-off of the edited layout (timing, electrical, logic and frozen
checks only) found three nets that the edit had taken past the fanout limit
of 8 (the CORDIC's output valid and lane bits and ``issue_write``, 9 to 11
loads) and the mask pins' slew at 0.67 ns against 0.595 ns behind delay
cells driving eight pins each. The edit now taps those nets through a buffer,
and drives each lane's mask through one delay cell and two BUF2 of eight pins
each. The figures above are from that version. Sign-off's frozen check reads
the renamed spare flops as 23 flops removed from and 23 added to the clock
tree's sinks, which ``[frozen] except`` lists with the reason, and counts 30
cells added and none moved.

The edited netlist was proved equal to the synthesis of the patched RTL, with
``scan_en`` held at 0:

::

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

On the version before the taps, all 17 chains shifted on the edited netlist,
and the floorplan and clock tree checks passed on it (latency 1.732 to
2.007 ns, skew 0.275 ns). The worst
setup path of the late change is the unwrap's turn count, as in the base. The
sign-off figures of both revisions are in R12.
