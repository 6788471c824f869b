R19 Release 1.2
===============

The release bars ran at commit a9d805c, release 1.2, in a clone beside the
locked limits, with ``build/`` a link to a scratch folder. The clone was
made at f4d9157 and built the three layouts there (``make layout eco-layout
eco-synth``, then ``make rev1-base-check rev2-layout rev2-synth
rev2-masks``); the commits from f4d9157 to a9d805c change documents, run
records, ``runs/signoff.csv`` and the hand-off scripts, none of which a
layout reads. At a9d805c the same two make calls found every stage up to
date, wrote the base GDS again, held revision 1's base layers to
``flow/rev1_base.digest`` and wrote revision 2's mask list again
(``MASKS PASS: only metal and via layers changed``). ``git status`` was
clean.

The three configurations then ran with ``--release``, so nothing may stand
open and every main figure must lie within 2% of ``runs/signoff.csv``,
which R18 wrote. Each log's verdict lines:

::

   signoff run signoff/meander.toml -j 5 --release         21:06:59 to 21:59:39, 3160 s
   PASS  lock         2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS meander: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/meander_eco.toml -j 7 --release     21:59:43 to 22:37:09, 2246 s
   PASS  lock         1 of 1 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        4 of 4 items passed     (eco_instances = 23)
   PASS  record       23 of 23 items passed
   SIGNOFF PASS meander-eco: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/meander_rev2.toml -j 5 --release    21:10:59 to 22:03:33, 3154 s
   PASS  lock         1 of 1 items passed
   PASS  frozen       9 of 9 items passed
           note: clock_tree: frozen.except allows 3 changes
   PASS  goals        4 of 4 items passed     (base_cells_changed = 0)
   PASS  record       23 of 23 items passed
   SIGNOFF PASS meander-rev2: 31 passed; not applicable: rebuilt, levels, faults

The figures that the runs wrote equal R18's to the digits that
``runs/signoff.csv`` holds: setup slack +0.612, +0.381 and +0.332 ns, hold
slack +0.035 ns on all three, power 129.37, 129.44 and 129.48 mW, and
77,053, 77,812 and 77,934 synthesized cells for the base revision, revision
1 and revision 2.

A release of over 10,000 cells leaves the kit's extra DRC rules out, and
all three runs note it. R18 ran them on the same three layouts, built from
commits whose layout inputs are the same, clean on all three.

Memory
------

The three runs started two minutes apart on five cores each. Revision 1's
first run was stopped by the kernel's out-of-memory handler after 1935 s,
at its DRC and LVS steps, with every check up to then passed: each sign-off
process held 7 to 9.5 GB of its own beside its DRC and LVS jobs, on 48 GB.
It was started again alone, with seven cores, once the base revision's run
had ended, and passed. ``make signoff`` waits for 24 GB of free memory
before each run for this reason; these release runs were started by hand
without that wait.

Not run here
------------

- The project's own checks (floorplan, clock tree, scan shift, four-state
  and idle power) did not run again: R18 ran them on layouts that the same
  layout inputs build.
- The hand-off views were not written again: revision 2's come from R18
  (``make handoff-rev2``), the base and revision 1's from release 1.1's
  layouts, which R18 rebuilt unchanged.

Continuous integration
----------------------

``.ci/run`` passed with an empty HOME in 33 min 31 s (22:43:56 to
23:17:27 UTC), alone on the machine, in a clean clone of da0a144 with the
change of a35b925 applied; the commit between them changes run records
only. a35b925 runs the three revisions' layout checks, bench runs and
equivalence proofs side by side on five cores each, once the three
layouts are built: the layouts were done at 22:54, the three check sets
at 23:17. Memory in use peaked at 33.4 GB, sampled every 30 s. R18 had
measured 73 minutes with the checks in turn, under load.

After e6c8c67 added the five broken floor copies to CI's function half,
``.ci/run`` passed again with an empty HOME in a clean clone of that commit,
alone on the machine, in 33 min 38 s (23:35:24 to 00:09:02 UTC), with
33.1 GB of memory in use at its peak. Once bbc08f5 ran those copies in the
four-state simulator, it passed in a clean clone of bbc08f5 in 35 min 34 s
(00:14:43 to 00:50:17 UTC), with 34.2 GB at its peak.
