R23 The derivative's sign-off with its record compared
=====================================================

After R22 the derivative's figures were committed to ``runs/signoff.csv`` and
its pending row removed (commit 1c7e9c6). This run signs the derivative off
at that commit, with its record compared against the recorded figures.

A clean clone of commit 1c7e9c6 beside the locked limits, ``build/`` a link
to an empty scratch folder: ``make single-sources single-synth single-layout``
(1 min 56 s; the routed DEF has the same MD5, ``4b8eb09f...``, as R22's and
R21's), then ``signoff run signoff/meander_single.toml -j 10``, alone on the
machine but for the last ten minutes of R22's own checks (38 minutes, 2,279 s
of them in the DRC decks with the extra rules).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed
   PASS  lvs          13 of 13 items passed, 609 s
   PASS  drc          3 of 3 items passed, 2279 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS meander_single: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals R22's (setup +0.739 ns, fast hold +0.028 ns, die
2,258,326 um2 against the locked goal of at most 2,258,400 um2, 41,142
synthesized cells, 70.54 mW at the workload). ``frozen`` is not applicable,
since the derivative's configuration freezes nothing: its floorplan is held
by the project's floorplan check against the tables in ``flow/single/``
(R21), which CI runs.

Not checked here
----------------

- The derivative's own checks at this commit: they ran in R22 on the same
  layout (same DEF), and the floorplan check with the new tables in R21.
- ``--release``: next session, for all four configurations at one commit.

CI
--

``.ci/run`` ran in a clean clone of commit 1c7e9c6 with an empty HOME, alone
on the machine (15 cores, 48 GB), with memory in use logged every 30 seconds:
it passed in 600 seconds (``CI: 9 min`` by its own count), at a peak of
10.2 GB in use. The three released layouts equalled release 1.2's digests,
so their layout checks did not run (CI printed so for each), while their
benches and the four equivalence proofs did, and the derivative's bench,
early, layout and floorplan checks (with the new tables and their two
bad-input runs) ran beside the released layouts' build. The base's sign-off
function checks took their usual course (mutants 217 s, coverage 53 s). The
earlier measurement, 33 min 35 s at 06bd11d (R20), was on another machine
of the same kind; how much of the difference is this stop's change (the
function half's three parts side by side, and the derivative's checks right
after its layout) and how much the machine cannot be told from this one
measurement. The commits after 1c7e9c6 change documents only.
