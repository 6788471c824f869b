R25 The four configurations signed off on the mended RTL
========================================================

One ``make signoff SIGNOFF_FLAGS=--record`` call in a clean clone of commit
e7daa14, beside the locked limits, with ``build/`` a link to an empty scratch
folder, on 15 cores and 48 GB. It rebuilt the four layouts from the mended RTL
(each equal, DEF for DEF, to those of R24), ran the whole sign-off command on
each in two lanes with the kit's extra DRC rules, and then the project's own
checks on all four layouts. The call exited 0 after 188 minutes; the sign-off
lanes took 162 minutes at a peak of 40.7 GB in use.

::

   01:22:22 signoff-run starts
   01:32:22 signoff-rev2-run starts
   02:40:15 signoff-run ends: SIGNOFF PASS meander: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   02:50:31 signoff-rev2-run ends: SIGNOFF PASS meander-rev2: 30 passed; not applicable: rebuilt, levels, faults, record
   03:13:16 signoff-single-run ends: SIGNOFF PASS meander_single: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   04:04:49 signoff-eco-run ends: SIGNOFF PASS meander-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   sign-off runs: 162 min, peak memory in use     40668 MB

``record`` is not applicable in a recording run, which writes the figures to
``runs/signoff.csv`` instead; that file is committed from the clone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision 1
     - Revision 2
     - Derivative
   * - Setup, slow (ns)
     - +0.529
     - +0.529
     - +0.529
     - +0.751
   * - Hold, fast (ns)
     - +0.035
     - +0.035
     - +0.035
     - +0.063
   * - Hold, slow (ns)
     - +0.188
     - +0.188
     - +0.188
     - +0.184
   * - ``adc_clk`` and ``axil_clk`` setup, slow (ns)
     - +2.574, +2.570
     - +2.574, +2.550
     - +2.574, +2.536
     - +3.000, +2.338
   * - Power at the workload (mW)
     - 129.56
     - 129.63
     - 129.67
     - 70.91
   * - IR drop, VDD and VSS
     - 0.095%, 0.081%
     - the same
     - the same
     - 0.098%, 0.076%
   * - Synthesized and placed cells
     - 77,667 and 91,173
     - 77,891 and 91,173
     - 77,866 and 91,173
     - 40,998 and 49,018
   * - Change goals
     -
     - 23 instances added, 0 moved
     - 0 base cells changed
     -
   * - DRC with the extra rules (s)
     - 4,664
     - 4,443
     - 4,677
     - 1,976

Before the mends (R22) the base had +0.612 ns of setup slack; on the new
placement its worst path runs from engine 0's window into the FFT's twiddle
register, at +0.529 ns. Revision 2's copy paths, +0.332 ns in
R22, no longer hold the worst slack of that revision. The derivative's fast
hold rose from +0.028 to +0.063 ns.

Own checks
----------

Every own check passed on the four layouts in the same call: the floorplan
checks (the derivative's held to its pin and macro tables), scan shift through
the 17 chains, the four-state reset on the RTL and the routed netlist, the
four-state top bench (11 runs on the base, 12 on each copy), the clock tree
and idle power, and revision 2's mask list (only metal and via layers
changed).

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Revision 1
     - Revision 2
     - Derivative
   * - Clock tree, slow corner (ns)
     - 1.860 to 2.239, skew 0.379
     - 1.860 to 2.239, skew 0.379
     - 1.860 to 2.240, skew 0.380
     - 1.685 to 2.111, skew 0.425
   * - Idle power
     - 4.19% (4.678 mW)
     - 4.19%
     - 4.18% (4.680 mW)
     - 7.16% (4.379 mW)

``make handoff``, run afterwards in the project folder on the same layouts,
wrote the views of all four and passed its comparisons: the hand-off SDC
agrees with the source constraints within 0.9 ps on the three revisions and
1.1 ps on the derivative, and the Liberty views with flat timing within their
tolerances (largest residual 13.5 ps optimistic and 18.0 ps pessimistic, on
the derivative, against 15 and 25 ps).

Not checked here
----------------

- ``signoff run --release`` on the four configurations.
- The comparisons with release 1.1's and 1.2's digests, which the new layouts
  cannot meet (see the README).

CI
--

``.ci/run`` ran in a clean clone of commit 33a5f1d with an empty HOME, alone
on the machine: it passed in 1,187 seconds (``CI: 19 min`` by its own count),
at a peak of 25.9 GB in use. It now runs the layout checks of all four
layouts, the frozen checks of both revisions and the four equivalence proofs
on every landing. The commits after 33a5f1d change run records alone.
