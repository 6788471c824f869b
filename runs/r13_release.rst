R13 Release 1.0
===============

The release bars ran at commit ad5c4c5, tagged ``v1.0``, on the layouts that
R12 built in the same clean checkout (the commits between change documents
and the recorded figures only). Each configuration ran alone on seven cores,
with ``--release``, so nothing may stand open and every main figure must lie
within 2% of ``runs/signoff.csv``:

::

   signoff run signoff/meander.toml -j 7 --release        22 min 28 s
   PASS  record       22 of 22 items passed
   SIGNOFF PASS meander: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/meander_eco.toml -j 7 --release    21 min 40 s
   PASS  frozen       6 of 6 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS meander-eco: 31 passed; not applicable: rebuilt, levels, faults

Both runs note that the kit's extra DRC rules were not run, because a release
of over 10,000 cells leaves them out.

The extra rules were started on the same layouts (their DEFs equal those of
the clean checkout) in two separate sign-off runs with ``--only drc``, one
core each, alongside R12. They had not finished when this record was written,
after two hours, so the extra rules are unchecked on both layouts of this
release. R07 ran them clean on the base layout of R05.

``make ci`` in a clean clone of ad5c4c5 with an empty HOME passed in 29 min
42 s, with the extra-rule runs still going on the same machine.
