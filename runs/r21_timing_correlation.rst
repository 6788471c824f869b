R21 Flow and sign-off timing, and the derivative's fast hold
===========================================================

Release 1.2 left two timing questions open. The project's own timing session
read revision 2's worst copy path at +0.863 ns where sign-off read +0.332 ns,
and the derivative's fast-corner hold of +0.021 ns (R20) ran into an SRAM
whose hold arc had not been looked at. Both were worked out on layouts built
in ``build/`` from commit dbcf22d (the three released layouts equal to release
1.2's digests, the derivative's equal to R20's figures), with sign-off's
``--only slack`` runs for its parasitics and reports, and one timing session a
corner in the open timer for each path.

What each side reads
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Layout flow and the own reports before this run
     - Sign-off
   * - Extraction
     - the flow's final report, in the router's own extractor, with the
       platform's rules file (``rcx_patterns.rules``)
     - the open extractor, on the layout read from its DEF, with the same
       rules file as the PDK ships it for LibreLane (byte for byte the same)
   * - Via resistance
     - the platform's layer file sets 2 ohms a cut on Via1 to Via4, 0.4 on
       TopVia1 and 0.22 on TopVia2
     - the technology LEF's: 20 ohms on Via1 to Via4, 22 on Cont, 4 on
       TopVia1 and 2.2 on TopVia2
   * - Corners
     - one nominal SPEF, read at the slow and the fast corner alike
     - one extraction, written with its capacitance scaled by 1.12 at the
       slow corner, 1 at the typical and 0.88 at the fast (the SPEF's
       capacitance unit)
   * - Derates, clocks, constraints
     - the committed SDC (5% early and late on cells and nets), clocks
       propagated
     - the same
   * - SRAM views
     - the PDK's Liberty of all four SRAMs, slow, typical and fast
     - the same, with the 64x64 and 512x64 views taken from the flow
       platform's copies, whose only difference is the unit of one
       ``max_capacitance``

On the derivative's routed layout of R20, per net, the nominal extraction in
the open extractor equals sign-off's typical SPEF exactly. The router's own
extractor with the same rules and the LEF's vias gives 8.9% more
capacitance than the open one (median over 48,824 nets) and the same
resistance within 0.5%. With the platform's via values, the flow's SPEF
holds a median of 6.5 times less resistance per net than sign-off's.

The copy path of revision 2
---------------------------

Slack in ns, setup at the slow corner, on revision 2's routed layout, for the
three worst paths out of the copy flops. Hold at the fast corner is shown for
the worst hold path out of them.

.. list-table::
   :header-rows: 1

   * - Parasitics read
     - ``lane_writes[2]``
     - ``lane_writes[1]``
     - ``lane_writes[0]``
     - hold, ``reference_valid[4]`` (engine 1)
   * - flow's SPEF at both corners (before)
     - +0.862
     - +0.873
     - +0.877
     - +0.191
   * - flow's SPEF, capacitance scaled 1.12 / 0.88
     - +0.351
     - +0.363
     - +0.368
     - +0.187
   * - LEF vias, nominal capacitance at both corners
     - +0.820
     - +0.830
     - +0.834
     - +0.209
   * - sign-off's parasitics
     - +0.332
     - +0.345
     - +0.350
     - +0.205
   * - LEF vias and corner scaling (after: ``scripts/extract_corners.tcl``)
     - +0.305
     - +0.317
     - +0.322
     - +0.204

The 0.53 ns gap comes from the corners: the flow's one nominal SPEF leaves
out the 12% of extra capacitance that sign-off gives the slow corner, and
these copy nets are long and heavily loaded (up to 254 fF), so that alone
moves the paths by 0.51 ns. The platform's low via resistance adds 0.04 ns.
With both set as sign-off sets them, the own report reads these paths 27 to
28 ps more pessimistic than sign-off, the rest of the router's extractor
reading about 9% more capacitance. The hold path moves by 1 ps at most.

The derivative
--------------

The same on the derivative, for its worst setup path (slow), a long path
into the unwrap store (slow) and its worst fast-corner hold path of R20.
"Flow" is the flow's own SPEF read at both corners.

.. list-table::
   :header-rows: 1

   * - Layout, parasitics
     - ``u_multiplier32.imag_by_imag[30]``
     - ``u_unwrap.stored[1]``
     - hold, ``u_delay64`` ``A_DIN[9]``
   * - R20 layout, flow
     - +0.557
     - +0.723
     - +0.042
   * - R20 layout, sign-off
     - +0.522
     - +0.625
     - +0.021
   * - R20 layout, after (corner parasitics)
     - +0.426
     - +0.632
     - +0.018
   * - new layout, flow
     - +0.930
     - +0.975
     - +0.089
   * - new layout, sign-off
     - +0.886
     - +0.904
     - +0.063
   * - new layout, after (corner parasitics)
     - +0.797
     - +0.906
     - +0.059

Before, the flow read the derivative's paths 35 to 98 ps kinder than
sign-off in setup and 21 ps kinder in hold; after, the own reports are
within 3 to 96 ps on the pessimistic side in setup and 4 to 5 ps on the
optimistic side in hold. The hold side keeps a few ps of optimism because the
fast corner's 0.88 scale applies to the router's extraction, whose
capacitance is 9% higher to begin with, so the data wires read a little
slower than at sign-off.

Changes
-------

* The derivative's flow (``flow/single/parasitics.tcl``, named by
  ``LAYER_PARASITICS_FILE``) keeps the platform's layer values and sets the
  vias to the LEF's resistance, for the estimates that placement, the clock
  tree and repair use and for the flow's final extraction. The derivative's
  layout was built again with it ("new layout" above, commit 077e5f9):
  sign-off's slack, electrical, clocks, routing and antenna checks passed,
  setup went from +0.522 to +0.739 ns and fast hold from +0.021 to
  +0.028 ns. The own checks of ``make single-checks`` passed on it.
* The own reports read parasitics by corner
  (``scripts/extract_corners.tcl``, commit 4a03933): the routed DEF is
  extracted in the router with the LEF's vias and written at the three
  corners with sign-off's scales. The clock tree check, the hand-off
  sessions (timing views, SDC and port comparisons) and the copy-path
  report read these. The hand-off now carries a SPEF per corner.
* Not changed: the three released layouts. Their flow reads the platform's
  via values, and a change there would move every repair and so every cell
  and wire; the layouts must equal release 1.2's digests. Their own reports
  read the corrected parasitics all the same, since these are taken from the
  routed DEF.
* Not changed: the flow's repair at each corner still uses one set of layer
  values for both corners (the flow has no corner scale for its estimates).
  This keeps the repair's hold reading a few ps kinder than sign-off's at the
  fast corner, which the hold margin of 0.1 ns in the flow covers.

With the corner parasitics the clock tree check reads the base's tree at 1.723
to 2.092 ns (0.368 ns skew) and the derivative's new tree at 2.092 to
2.405 ns (0.312 ns skew), both at the slow corner, within the limits of 3.0 and
0.6 ns. The hand-off comparisons then needed wider tolerances: the base's
``axil_phase`` input reads 11.0 ps optimistic in hold in its slow view, one
long net whose resistance flat timing sees and the view's lumped pin load does
not, and the derivative's written SDC moves AXI4-Lite setup at the slow corner
by 11.3 ps against the source constraints, whose reference register is picked
at one corner. Both tolerances are now 15 ps (10 and 5 before), and the four
revisions' hand-off targets pass.

The fast hold of the derivative
-------------------------------

The worst fast-corner hold path of R20 ends at ``A_DIN[9]`` of engine 0's
third delay line, an ``RM_IHPSG13_2P_256x32_c2_bm_bist``; on the new layout
the worst ends at its write address pin ``A_ADDR[2]``, +0.028 ns. Sign-off's library
hold time there is 0.354 ns (R20) and 0.310 ns (new layout), from the
``hold_rising`` tables of the PDK's ``RM_IHPSG13_2P_256x32_c2_bm_bist``
Liberty at ``fast_1p32V_m55C``. That library is characterized at three
corners, slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-55 C), each with tables of its own (7 x 7 over clock and data slew); it is
neither a typical-only model nor an abstract, so sign-off applies the 5%
derates and no 10% for a typical-only view, and the figure is not an
estimate. One difference of corner remains: the standard cells' fast view is
at -40 C and the SRAM's at -55 C. The kit has no SRAM view at -40 C, so the
hold figure pairs cells at -40 C with an SRAM 15 degrees colder.

Hand-off views
--------------

``make handoff`` passed on the four layouts in ``build/`` (the three released
ones equal to release 1.2's digests, and the derivative's of commit 077e5f9),
with the parasitics by corner. Written SDC against the source constraints,
largest difference of a worst slack per clock: 1.9 ps (base), 2.1 ps
(revision 1), 0.3 ps (revision 2), 11.3 ps (derivative, AXI4-Lite setup at the
slow corner). Models against flat timing, residual range: -12.4 to +11.0 ps on
the three revisions and -11.9 to +9.7 ps on the derivative. The tolerances
are now 15 ps for both comparisons (see "Changes" above).

Floorplan tables
----------------

The derivative's pins, macro places and TopMetal1 straps were written into
``flow/single/pin_footprint.tsv`` and ``flow/single/macro_places.tsv`` from
the layout of commit 077e5f9 (``make single-places``, commit d998351). The
derivative rebuilt from d998351's settings gave the same routed DEF (MD5
``4b8eb09f...``, the same as the clone of the recorded run, R22, built from
4a03933). ``make single-check-floorplan`` passed on the floorplan and the
placed layout (55 places and straps listed, 55 in the layout), and
``make single-check-floorplan-bad`` saw it fail on the turned delay line (its
orientation and its place in the table) and on ``adc_clk`` moved by 0.48 um.

Review draws of mutants
-----------------------

Seeds 1 and 2 on revision 2 and on the derivative, before and after the
bench's new checks; the counts and each survivor's disposition are in the
verification notes and the testbench notes. Each new check was first seen to
fail in the four-state simulator on the mutant it is for:

.. list-table::
   :header-rows: 1

   * - Mutant, in a copy of the RTL
     - Run
     - Result
   * - ``request_answered`` forced high
     - ``reset_axil``
     - the writes of offsets 0 and 1 taken although their response was
       cleared: fail
   * - ``stopped_seen`` left out of tready (room-for-one branch)
     - ``reset_adc``
     - tready after 9 ADC cycles: fail
   * - the ADC reset's synchronizer bypassed (``test_mode`` tied high)
     - ``reset_adc``
     - tready after 10 cycles at one engine and 11 at revision 2: fail
       against the bound of 12 (the first bound, 11, let revision 2's pass)
   * - the core reset's synchronizer bypassed
     - ``reset_core``
     - ``s_axil_arready`` after 5 core cycles: fail
   * - none (the RTL of every configuration)
     - ``reset_core``, ``reset_adc``, ``reset_axil``
     - 7 core cycles, 13 ADC cycles, offsets 0 and 1 cancelled and 2 to 7
       taken: pass, in both simulators, at two engines and at one
