Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. Each finding below was shown with a failing
case. The second table holds cases that a later reading of the plan found.
"Covered by" names the testbench run (``+test=NAME`` of ``tb/meander_tb.sv``),
the flow stage or the check that shows the case. A row that names a later
stage says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - In mid-sweep a sub-sweep's last bin leaves about 602 cycles after its
       last sample, but the last two sub-sweeps of a sweep were flushed at one
       step per cycle and left up to 21 cycles early, so a packet builder that
       timestamps by a fixed offset misdates them.
     - high
     - Flush steps are paced at the sample rate (25 in 26 cycles), and the
       specification gives one latency figure.
     - ``workload`` checks every sub-sweep's latency against
       ``LATENCY_CYCLES`` within two cycles and against 650.
   * - DR-2
     - The flush after a sweep (about 546 steps) and the drain were counted
       as idle, so with a 600-cycle retrace the engines were gated for only
       about 24 cycles.
     - medium
     - Flush and drain count as load. Idle starts once the last word has
       left, and engine 1's gate closes after its own last bin.
     - ``idle``, and the idle window of ``workload``; ``make idle-power`` on
       the routed netlist (idle at 4.56% of full load).
   * - DR-3
     - With the engines off, a host write to a window table found the table's
       clock gate closed and was lost. After 300 cycles of output
       backpressure during a flush, the packer's gate closed with words
       inside and the output deadlocked.
     - high
     - Every gate also opens for a pending host table access, and the
       packer's gate for any word still to send.
     - ``tables`` (load and read-back with the engines off) and
       ``backpressure`` (at least 300 cycles during a flush).
   * - DR-4
     - ``adc_rst_n`` alone reset the write pointer, and the core side read
       stale entries as samples. ``core_rst_n`` alone left the write side
       accepting transfers. ``axil_rst_n``, cleared asynchronously, could
       break setup at a core register.
     - high
     - Each of the core and ADC resets also resets the other side of the
       input FIFO through a synchronizer, ``s_axis_adc_tready`` stays low
       until both sides run, the framer then waits for a sweep start, and
       ``axil_rst_n`` is synchronized to ``core_clk``.
     - ``reset_core``, ``reset_adc`` and ``reset_axil``, each in mid-traffic
       with an access in the first cycle after the reset.
   * - DR-5
     - The unwrap store was never cleared, so its words were X in simulation
       from the second sweep on. A first sweep that ended early left reference
       words unwritten, which the second sweep used unmarked.
     - high
     - A reference-valid bit per sub-sweep, cleared on enable and set on
       write-back. A bin without a valid reference is marked, and the unwrap
       writes zero for it without reading.
     - ``first_sweep`` (a truncated first sweep, then a disable and
       re-enable); sign-off's gate-level runs of every bench run from random
       starts and from all ones (run R07).
   * - DR-6
     - The flush after every sweep held ``s_axis_adc_tready`` low for about
       525 cycles even when the next sweep followed at once, giving 890
       samples per 1000.
     - medium
     - No flush when the next sweep's first sample is waiting, since 4096 is a
       multiple of 512. Engine 1's frame that straddles two sweeps is
       discarded.
     - ``back_to_back`` must report 1000 per 1000 with the normal latency.
   * - DR-7
     - At 63% utilization ``u_reference`` at its fixed x ended 1 um past the
       east core edge, and with one engine the unwrap and FIFO macros fell
       outside the core.
     - medium
     - Macros are placed by query relative to the core's edges and center
       line.
     - The floorplan check in CI, seen to fail on a rotated macro, and the
       early sign-off run on the placed design.
   * - DR-8
     - Slow-corner hold into the SRAMs' address and data pins (0.85 to 1.0 ns)
       exceeded the 0.5 ns from a register beside the pins, and the macro's
       gated branch lost 0.25 ns to derates: about 660 inputs failed.
     - medium
     - Each macro's input registers share its gated clock branch, about one
       delay cell per driven input is reserved, and hold is repaired at the
       slow corner as well.
     - Sign-off timing of the first routed layout: hold slack +0.185 ns at
       the slow corner and +0.044 ns at the fast corner, in both modes.
   * - DR-9
     - The 64x64 macro's ``VDDARRAY!`` pins cover only 19 um of one edge,
       which fell between evenly spaced Metal5 straps and was left
       unconnected.
     - medium
     - Macro straps are placed over each macro's supply pin shapes, found by
       query.
     - The floorplan check, and sign-off's macro, grid and LVS checks (run
       R07).
   * - DR-10
     - The locked cell figure of 140,000 allows a netlist of 210,000 cells,
       twice the plan.
     - medium
     - None. The ceiling is deliberate, because synthesis settings alone move
       the count by half. The planned size stays 105,000.
     - The cell count by unit at the first synthesis, in ``runs/``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - Back-to-back sweeps at 125 MS/s leave the core's FIFO empty in one cycle
       of 26. When a sweep boundary meets such a cycle, the next start is "not
       yet waiting", a flush starts, and the input stalls for about 530 sample
       times. This happens about once in 25 sweeps, so a short bench passes.
     - high
     - The framer waits four cycles for the next sweep start before it
       flushes. Flush steps are paced from the last sample's step, so
       back-to-back steps at the start of the flush make up the wait, one
       cycle in 25 steps, and the latency stays within the specification's
       figures.
     - ``back_to_back``, with sweep boundaries placed on an empty FIFO
       cycle.
   * - DR-12
     - After the late change, a bin that is faded in the first sweep keeps an
       unwritten "old" reference, and the completed write-back marks the
       sub-sweep valid. In the second sweep the bin's phase is subtracted from
       garbage.
     - high
     - A missing reference takes priority over the fade rule: the new phase is
       written back and ``U`` is set to 0. The base revision carries the
       reference-valid flag with each bin to the phase unit's result stage
       and the unwrap's write path, and the late change writes a kept lane
       only when the flag is set.
     - The late change's bench run ``late_change`` (a bin faded in the first
       sweep after the engines are enabled), and ``fade`` and
       ``first_sweep`` at revision 1.
   * - DR-13
     - A sweep start at sample 3000 reloads the frame counters while engine 1
       still holds the complete sub-sweep 9 in its FFT, so that sub-sweep's
       odd bins are wrong. An ADC reset alone in mid-sweep does the same.
     - high
     - Every sweep end other than an exact 4096-sample sweep followed at once
       by the next is a short sweep: the engines flush before the counters
       reload, complete sub-sweeps are delivered and incomplete ones are
       discarded. An ADC reset alone ends the sweep the same way.
     - ``short_long``, ``first_sweep`` and ``reset_adc``.
   * - DR-14
     - ``axil_rst_n`` clears AXI4-Lite flip-flops asynchronously while the core
       captures a setting from them, and ``adc_rst_n`` clears several Gray
       pointer bits at once while the read side runs.
     - medium
     - ``axil_rst_n`` is synchronized to ``core_clk`` on both edges before it
       clears anything. On ``adc_rst_n`` the read side is stopped through a
       synchronizer before the write side clears its pointer, which has no
       asynchronous reset.
     - ``reset_axil`` and ``reset_adc`` for the outcome; the structure is
       held by the sign-off crossing check on the netlist.

Closure and the late change
---------------------------

The closure of the base revision at the head commit, the late change's plan
and its first build were read in the same way. The late change's plan was
given to a reviewer who had no part in it, with the requirements, the
specification and the patch.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - The outline was not among the sign-off goals, so a later layout could
       grow the die without a check failing.
     - medium
     - The outline stated at RTL freeze (3,973,188 um2) is a locked goal of
       at most 3,973,200 um2, and the late change keeps the outline under
       ``[frozen]``.
     - The goals and frozen checks of both revisions (R12).
   * - DR-16
     - Sign-off fed the grid at every TopMetal1 strap along its whole length,
       so its 0.105% drop says nothing about the chip's real feed points.
     - medium
     - The integration notes state the chip grid the block expects, and
       sign-off feeds each rail only at its 355 or 352 TopMetal2 crossings.
       The drop is 0.112% on VDD and 0.086% on VSS, and the block takes 0.5%
       of the 3%.
     - R08, and the ir check of both revisions (R12).
   * - DR-17
     - The spare flops sat on clock leaves but in no scan chain, so they were
       untested and an edit that used one had to stitch it.
     - medium
     - Each spare flop joins the chain after the nearest chained flop on its
       clock net, in the base layout.
     - The scan shift and floorplan checks of both layouts (R12).
   * - DR-18
     - The spare mix held 2 multiplexers and no flop on a datapath clock at
       each site, against 16 multiplexers in the unwrap and seven lane
       registers on ``datapath_clk`` in each phase unit that the late change
       needs.
     - high
     - The mix is sized from the late change, site by site (*Floorplan*,
       "Spare cells").
     - R11: the edit used 109 spares and added 7 cells.
   * - DR-19
     - The flush-pacing credit cap of the framer could be removed without a
       failing run, because no word was timed after a long output stall
       during a flush.
     - medium
     - A directed phase of ``backpressure`` stalls the output for 400 and
       for 460 cycles at the same point of two flushes. Every word after
       each stall must leave at the same offset from the stall's end in both,
       within two cycles, and every word's value is checked against the
       model. The specification now states the accumulator's cap of 100.
     - ``backpressure`` and the mutant check.
   * - DR-20
     - The late change's copy of the bench still expected revision 0, so 9 of
       its 11 runs disagreed with revision 1 and ``tables`` failed on
       ``CONFIG``.
     - high
     - ``eco/tb.patch`` sets the bench and the case generator to revision 1
       and adds the run ``late_change``.
     - The bench of ``meander-eco``.
   * - DR-21
     - No test made the reference store's write-back wait behind a later
       group's read while the lane-write bits moved on, so their alignment
       with the word was untested (0 to 1 such cycles in the top-level runs).
     - low
     - A revision 1 unit bench of the phase unit sends half its bins one idle
       cycle apart and counts the waits.
     - ``make eco-units`` (75 waits, 21 with another lane-write bit).
   * - DR-22
     - The specification said the base revision held a faded bin's old
       reference word until its write-back, but the held word takes every
       new phase, and the kept-lane rule left out bins without a reference.
     - low
     - The section *The late change* describes the bit-write mask and the
       priority rule as built.
     - Reading the specification against ``eco/rtl.patch``.
   * - DR-23
     - The interface description gave no revision 1 rule for the phase word,
       so revision 1 could not be verified from the ports.
     - low
     - *Phase stream word* gives the rule for faded bins with and without a
       reference.
     - ``late_change``, ``fade`` and ``first_sweep`` at revision 1.
   * - DR-24
     - The first form of the late change gated the update enable of the 256
       held-word registers. The faded compare then ran in front of their
       decode tree, and the edited layout missed setup by 1.015 ns.
     - high
     - The held word takes every new phase, and the store's bit-write mask
       leaves a kept lane out of the write-back, through three small
       registers.
     - R09 to R11.

Release 1.1
-----------

The plan for release 1.1 (spares over the whole core, a revision field that
metal can change, and the points that release 1.0 left open) was reviewed in
the same way before the work. DR-25 to DR-29 are that review's findings, and
DR-30 to DR-34 hold the other items of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-25
     - The floorplan sized the core from the netlist on every run. About
       470 um2 more cells would add a site column, make the die
       2,433.60 x 1,632.96 um (over the outline goal) and move every pin,
       and the spare grid adds far more.
     - high
     - Die and core are fixed at the RTL freeze values, and the pins are
       placed from release 1.0's pin table. The floorplan check fails on
       another outline or a moved pin and reports the utilization (62.86% at
       the floorplan).
     - ``make check-floorplan`` (R14), the goals and frozen checks (R15).
   * - DR-26
     - Spare flops joined their nearest chains after the cut, so chains 12,
       14 and 15 held 692 or 693 flops against 680 or 681, and one more
       cluster on one of them would pass the 2% limit. The longest chain
       sets the shift time.
     - medium
     - Every spare flop is created before the chains are cut, so the split
       counts it (688 or 689 flops), and the check allows one flop.
     - ``make check-floorplan`` and ``make scan-shift`` on both layouts (R14,
       R15).
   * - DR-27
     - With grid flops behind the same clock gates, the edit's first-found
       spare flop could lie a grid pitch from its loads, on the late change's
       worst path (from ``u_unwrap.stage_hold``).
     - medium
     - The edit takes the nearest spare flop of the store sites (the nearest
       grid flop only where no site has one), and gates from the sites
       before the grid. The unwrap site carries two BUF4 and sixteen strong
       MUX2 for that path.
     - R14 (+0.54 ns on that path in the flow's report), meander-eco's slack
       check (R15).
   * - DR-28
     - CONFIG's revision bits were constants, so the late change added six
       gates to set revision 1, and a fix in metal alone could not set a
       revision. Synthesis folds a tie into the read logic, and the flow's
       tie repair replaces each tie at its load and deletes the original.
     - medium
     - Each bit comes from its own ``revision_bit`` tie pair, kept through
       synthesis and kept from the tie repair, and placed beside its gate.
       The edit moves bit 0's gate pin to the tie-high cell.
     - The floorplan check, which fails on a bit without its own pair
       (``make check-floorplan-bad``), and equivalence of the edited netlist
       (``make eco-equiv``).
   * - DR-29
     - The timing views were compared with flat timing for the stream ports
       only and read up to 0.21 ns pessimistic on inputs, and nothing said
       that they carry no scan arcs.
     - low
     - ``make handoff`` compares every functional port group of each view
       with flat timing, one corner a session, and fails on a view more than
       5 ps optimistic. The 0.21 ns came from a comparison without the
       derate on one side. The integration notes give the differences and
       say that shift budgets come with the shift SDC.
     - ``make handoff`` on both revisions (R15).
   * - DR-30
     - The kit's extra DRC rules were never run on the layouts of release
       1.0, and the requirements allow no DRC waiver on IHP.
     - high
     - ``make signoff`` runs them, one revision after the other on every
       core.
     - The drc check of both revisions (R15).
   * - DR-31
     - In a four-state simulation of the top bench the assertion that
       supports the reference store's multicycle path fired four times per
       run, and the multicycle exception had no support.
     - medium
     - The engines' gated clocks tick once before reset reaches their units,
       from the clock gates' unknown latches, which left the assertion's
       history unknown. The bench now ticks every gated clock in reset, and
       ``make four-state-bench`` runs every run with assertions. The design
       captures on the right edge.
     - ``make four-state-bench`` on both revisions (R15), which fails on a
       capture one edge early.
   * - DR-32
     - The revision 1 phase bench never compared the last sweep's
       write-back, so a lane mask broken in that sweep passed.
     - medium
     - The bench compares every write-back with its model and reads the
       store back at the end.
     - ``make eco-units`` and ``make eco-units-bad`` (three broken masks).
   * - DR-33
     - A fix after the base layers are released can touch any unit, but the
       spares sat only at the three stores, and the late change used most of
       them.
     - high
     - 51 clusters on a 180 um grid, 1,020 cells (1.1% of the cells), with
       flops on the local clock branch, and a site with ``adc_clk`` flops at
       the input FIFO's write side.
     - R14 (density and slack with and without the grid).
   * - DR-34
     - Both revisions change with the base layout, so release 1.0's sign-off
       no longer covers them.
     - high
     - Both revisions are built again and signed off at every target, and
       released as 1.1.
     - R15 and R16.

Release 1.2
-----------

The plan for release 1.2 (revision 2, a fade floor held for each sub-sweep,
made in metal and vias alone on revision 1) was reviewed in the same way
before any edit was written. DR-35 to DR-38 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - Revision 1's path from ``u_registers.fade_floor[1]`` through the
       compare to engine 1's ``lane_writes[2]`` had +0.531 ns. A spare
       multiplexer in front of the compare costs 0.37 to 0.48 ns at the slow
       corner with a grid pitch of wire, and a metal-only edit cannot size or
       buffer it back.
     - high
     - The compare reads the copy alone. The copy loads on the edge that
       brings bin 0 into the result register, its select decoded from the
       CORDIC's last-stage valid and tag, so the register file's path ends
       at the copy's D input with a whole cycle.
     - Revision 2's setup slack and its worst paths (R17, R18); the
       ``late_change`` run at revision 2, which writes the floor at every
       bin-0 edge.
   * - DR-36
     - Engine 1's phase unit has too few spares on its datapath clock near
       the compare: the review expected 15 flops and 15 multiplexers against
       16.
     - medium
     - Spares were counted by query before the edit. Engine 1's branch held
       13 free flops in all, so three grid flops from other branches moved
       their clock pin onto a leaf of it, a change of metal alone listed
       under the frozen check's exceptions. No multiplexer was short.
     - The count before and after the edit in the floorplan notes, and the
       edit's slack (R17, R18).
   * - DR-37
     - A revision 2 patch among ``eco/*.patch`` either fails on the base RTL
       and stops every revision 1 target, or turns revision 1's copy into
       revision 2.
     - medium
     - Revision 2's patches live in ``eco/rev2/`` and apply to a copy of
       revision 1's patched sources in ``build/rev2/``, with their own design
       description, synthesis and results.
     - CI's revision 1 targets, unchanged, and ``meander-rev2``'s
       equivalence and sign-off (R18).
   * - DR-38
     - Revision 2 starts from revision 1 as the same ``make`` call rebuilds
       it, so a commit that moves one base cell, or a tool update, would
       leave revision 2 passing ``base_layers`` while its masks no longer fit
       the wafers.
     - medium
     - ``flow/rev1_base.digest`` holds the components and the base GDS
       layers of revision 1 as a rebuild of release 1.1's commit made them,
       and revision 2's build stops when the rebuilt revision 1 differs.
     - ``make rev1-base-check`` in CI and ``make signoff``, and
       ``make rev1-base-check-bad``, which fails on a changed input.

Release 1.3
-----------

The plan for release 1.3 (the single-engine derivative ``meander_single``)
was reviewed against the requirements and the landed design before the
derivative was built. DR-39 to DR-43 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-39
     - Sign-off's design description has no parameter key and its bench may
       not override parameters, so its bench, design and rtl checks would
       elaborate two engines against a one-engine netlist. CONFIG would
       read 2 against 1, and the RTL would emit engine 1's seven odd
       sub-sweeps that the one-engine cases do not hold. A default of 1
       would change the three released netlists.
     - high
     - The engine count comes from the define ``MEANDER_NUM_ENGINES``,
       which the derivative's design description sets for the RTL and the
       bench, and which gives 2 where it is undefined.
     - The derivative's bench, rtl and equivalence checks (R20); the base
       netlist, the same file as release 1.2's, and the released layouts'
       digests and equivalence proofs in CI.
   * - DR-40
     - With the estimated core, the south half keeps about 0.70 mm2 of rows
       beside its macros and halos, and the window, FFT, CORDIC, framer and
       input FIFO need about 0.65 mm2, 93% and more against a placement
       density of 0.74, while the north half holds 0.10 mm2 of cells.
       Vertical wiring could cross only the west strip and the gap in the
       spine.
     - high
     - Three macro rows: the first two delay lines on the south edge, the
       table and the reference store on the north edge, and a spine of the
       third delay line and the unwrap store, back to back, with the output
       FIFO at its east end. The FFT's later stages and the CORDIC are left
       free to take the north-east beside the phase unit. The congestion
       map of the first layout moved the output FIFO one halo in from the
       east edge.
     - The density of each region and the congestion map at placement and
       global route, in the derivative's first run record (R20): 62.0% in
       the south half and 61.3% in the north.
   * - DR-41
     - Revision 2's floor-edge run aims each write at the next sub-sweep's
       bin-0 edge, about 266 cycles on. With one engine the processed
       sub-sweeps' edges are about 532 cycles apart, so no write lands near
       an edge and the run fails.
     - medium
     - The run aims at the next processed sub-sweep, 532 cycles on with one
       engine, and reports only the engines that are built.
     - The derivative's ``late_change`` run (R20), and
       ``make single-bench-bad``, in which that run fails on revision 1's
       RTL at one engine.
   * - DR-42
     - ``meander`` alone took 78 minutes with the extra rules in R15, and
       R18's 6 h 41 min came from three runs on five cores each and a wait
       for memory. The derivative's define also touches the base RTL and the
       bench, which a layout digest does not cover.
     - medium
     - ``make signoff`` signs off all four configurations in one call, in
       two lanes of two runs in an order set from measured times, and runs
       the comparison of the released layouts with release 1.2's digests
       and every own check.
     - Release 1.3's recorded ``make signoff`` run.
   * - DR-43
     - A fourth set of checks would take CI from 35.6 to about 45 minutes,
       with memory near the 48 GB of the machine.
     - low
     - CI builds the three released layouts, compares them with release
       1.2's digests of every component and GDS layer, and runs their layout
       checks only where a digest differs, printing which. Their benches and
       equivalence proofs stay, and the derivative's synthesis, layout,
       floorplan check, early check, bench, layout checks and equivalence
       join them.
     - CI's time and peak memory, measured alone in a clean clone (R20).
