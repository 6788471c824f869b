R27 Release 1.3
===============

The release bars ran at commit 58769cf, release 1.3, in a clean clone of
that commit beside the locked limits, with ``build/`` a link to an empty
scratch folder. One call, ``make signoff SIGNOFF_FLAGS=--release``, built the
four layouts from the committed files (base and derivative from their
netlists, revision 1 as the late change's edit of the base, revision 2 as the
metal edit of revision 1), ran ``signoff run --release`` on each in two lanes
of seven cores, and then ran every own check on the four layouts. It started
at 06:36:51 UTC and exited 0 after 4,496 s (75 minutes); ``git status`` in
the clone was clean at the end.

With ``--release`` nothing may stand open (``signoff/pending`` is empty) and
every main figure must lie within 2% of ``runs/signoff.csv``, which R25
wrote. Each run's verdict lines:

::

   signoff run signoff/meander.toml -j 7 --release          06:43:32 to 07:05:40
   PASS  lock         2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS meander: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/meander_rev2.toml -j 7 --release     06:53:32 to 07:15:55
   PASS  lock         1 of 1 items passed
   PASS  frozen       9 of 9 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS meander-rev2: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/meander_single.toml -j 7 --release   07:05:40 to 07:19:15
   PASS  lock         2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS meander_single: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/meander_eco.toml -j 7 --release      07:15:55 to 07:35:52
   PASS  lock         1 of 1 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS meander-eco: 31 passed; not applicable: rebuilt, levels, faults

Memory in use peaked at 32.1 GB (sampled every 30 s).

Figures
-------

The figures that the runs wrote equal R25's to the digits that
``runs/signoff.csv`` holds:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup slack (ns)
     - Hold slack (ns)
     - Power (mW)
     - Synthesized cells
     - Edit
   * - Base
     - +0.529
     - +0.035
     - 129.56
     - 77,667
     - n/a
   * - Revision 1
     - +0.529
     - +0.035
     - 129.63
     - 77,891
     - 23 instances added
   * - Revision 2
     - +0.529
     - +0.035
     - 129.67
     - 77,866
     - 0 base cells changed
   * - Derivative
     - +0.751
     - +0.063
     - 70.91
     - 40,998
     - n/a

The layouts are the same as R25's: ``scripts/base_layers.py digest-all``
gives the same components and every GDS layer for the four final layouts of
this run and of R25 (commit e7daa14). The commits between e7daa14 and
58769cf change the bench's latency allowance, documents and run records, and
no layout input.

A release of over 10,000 cells leaves the kit's extra DRC rules out, and all
four runs note it. R25 ran them, clean, on the same four layouts.

Own checks
----------

In the same call, after the sign-off runs: floorplan checks on the four layouts,
clock tree checks on the four layouts (insertion 2.239, 2.239, 2.240 and
2.111 ns at most, skew 0.379, 0.379, 0.380 and 0.425 ns, limits 3.0 and
0.6 ns), scan shift through every chain (4 passed), four-state reset on RTL
and netlist (8 passed), the four-state bench with assertions on (4 passed),
idle power (4.19%, 4.19%, 4.18% and 7.16%, limit 15%) and revision 2's mask
list (only metal and via layers changed).

Hand-off views
--------------

``make handoff`` then ran in the same clone on these layouts, exit 0 in
4 min 27 s. Its views of the four configurations (LEF, netlist, Liberty and
SPEF at three corners, both SDC files and the view check) are byte for byte
those of the ``make handoff`` run on R25's layouts.

Continuous integration
----------------------

``.ci/run`` passed with an empty HOME in a clean clone of db03b71, alone on
the machine, in 1,042 s, with 27.8 GB of memory in use at its peak (sampled
every 30 s). The commits after db03b71 change documents and run records only.

Not run here
------------

- The kit's extra DRC rules, for the reason above.
