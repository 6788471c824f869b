R16 Release 1.1
===============

The release bars ran at commit fb0d65d, tagged ``v1.1``, in a fresh clone
beside the locked limits. The clone rebuilt both layouts from synthesis
(``make layout eco-layout eco-synth``, 2 min 16 s), and the two
configurations then ran side by side on seven cores each, with
``--release``, so nothing may stand open and every main figure must lie
within 2% of ``runs/signoff.csv``, which R15 wrote. The commits since R15
change documents and that file only.

::

   signoff run signoff/meander.toml -j 7 --release        15 min 56 s
   PASS  lock         2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS meander: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/meander_eco.toml -j 7 --release    16 min 54 s
   PASS  lock         1 of 1 items passed
   PASS  frozen       6 of 6 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS meander-eco: 31 passed; not applicable: rebuilt, levels, faults

A release of over 10,000 cells leaves the kit's extra DRC rules out, and both
runs note it. R15 ran them on layouts that the same commits build, clean on
both revisions. The release runs also checked the lock, which R15 could not
see from its checkout.

Release 1.0 stays buildable from its tag ``v1.0``. Its base layout was built
again from the tag for R14 and matched release 1.0's recorded slack within
the flow's report (+0.71 ns).

``make ci`` passed in a clean clone of commit 140a0b7 with an empty HOME in
16 min 42 s, alone on the machine (25 min 37 s at 66b1c19 in R15, with a
sign-off run alongside).
