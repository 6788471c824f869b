R08 Supply fed at the chip grid's crossings
===========================================

Up to R07, sign-off fed each rail over all of its TopMetal1 pin shapes, as if
the chip's grid joined every strap along its whole length. In the chip,
current reaches the block only where a TopMetal2 strap of the chip crosses a
TopMetal1 strap of the same net. We took the chip grid that the integration
notes now state (horizontal TopMetal2 straps 10 um wide at a 150 um pitch,
VDD centred at y = 30 um and VSS at y = 105 um) and gave sign-off exactly
those crossings as sources. ``scripts/supply_feed.tcl`` reads the routed DEF
of R05, finds the TopMetal1 strap shapes of each net and writes 355 VDD and
352 VSS points to ``signoff/meander_power.toml``, which the sign-off
configurations of both revisions include. The layout is that of R05, and
``signoff run signoff/meander.toml --only power,ir`` took 7 min 44 s on four
threads:

::

   PASS  ir           2 of 2 items passed, 463 s
           note: static, with ideal supplies: VDD at the 355 points of power.sources;
                 VSS at the 352 points of power.sources
   drop/VDD  0.11208 % (at most 3), 1.34 mV at rebuffer27325 (30.7, 1163.74)
   drop/VSS  0.086167 % (at most 3), 1.03 mV at clkbuf_leaf_220_g_engine1_u_engine1_u_fft__00194_ (1583.98, 1530.61)

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD worst
     - VSS worst
     - Mean drop
   * - Every TopMetal1 pin shape (R07)
     - 0.105% (1.26 mV)
     - 0.076% (0.92 mV)
     - 0.36 mV
   * - Crossings, VDD at y = 30 um (R08)
     - 0.112% (1.34 mV)
     - 0.086% (1.03 mV)
     - 0.41 mV
   * - Crossings half a pitch away, VDD at y = 105 um
     - 0.106% (1.27 mV)
     - 0.076% (0.92 mV)
     - 0.41 mV

The drop rose by less than 0.01% of the supply. Each TopMetal1 strap carries
about 3.4 mA spread over its 1,633 um, and between two crossings 150 um apart
its 9.5 mohm per um drops some 50 uV, about the rise of the mean drop.
Nearly all of the drop lies below the straps, in the via stacks and the
Metal1 rails, so the grid in ``flow/pdn.tcl`` needed no change and the layout
was not rebuilt. The integration notes give the block 0.5% of the 3% per rail
and leave 2.5% to the chip's grid.

Not checked: the chip's own grid and its drop from the pads to the
crossings, the TopVia2 cuts and TopMetal2 straps themselves (they are not in
the block's layout), current density at the feed points (the largest segment
current was 0.40 mA, and sign-off does not judge density), other corners than
the typical one, and other widths or pitches of the chip's straps. The
late change's layout was not built here, so its feed points were not
compared with these.
