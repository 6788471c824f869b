# Meander-OFDR

Meander-OFDR is the beat demodulator of a segmented-sweep distributed fiber
strain interrogator. It takes 16-bit ADC samples at 125 MS/s, cuts each
4096-sample sweep into 15 half-overlapped sub-sweeps of 512 samples, and
turns every sub-sweep into an unwrapped phase sample for each of 256 positive
FFT bins. Two engines (window, 512-point FFT, CORDIC and phase difference)
take the sub-sweeps in turn, a shared unwrap unit keeps a running phase per
bin, and a packer sends one 32-bit word per bin on an AXI4-Stream. Settings and
window tables are loaded over AXI4-Lite. The block is one flat level,
`meander`, in IHP SG13G2 at a 130 MHz core clock, with 12 SRAMs. A derivative
with one engine and seven SRAMs, `meander_single`, is a second level.

![Routed layout](runs/layout.png)

## Targets and results

Release 1.2 (commit a9d805c) signed off the base revision (`meander`),
revision 1 after the late change (`meander-eco`, an edit of the routed base
layout) and revision 2 (`meander-rev2`, an edit of revision 1's routed layout
in the metal and via layers alone) in runs R18 and R19.

Release 1.3 adds `meander_single`, the derivative with one engine, which
carries revision 2's function, sends a phase sample per bin every 512
samples and has its own outline and floorplan (runs R20 to R23). It also
mends four faults in the RTL that every configuration shares: a sweep lost
after a re-enable during a flush, a host transfer dropped by a core reset,
the sub-sweeps of a short sweep held until the next sweep start, and a
capture assertion that failed after a reset (the specification lists each
change with its reason, and run R24 gives the bench runs before and after).
So every configuration is laid out again from the mended RTL: the base from
its netlist, revision 1 as the late change's edit of the new base, revision 2
as the metal edit of the new revision 1, and the derivative on its fixed
outline, pins, macro places and grid. Run R25 (`runs/r25_signoff_four.rst`),
one `make signoff SIGNOFF_FLAGS=--record` call in a clean clone of commit
e7daa14, gave SIGNOFF PASS on all four configurations with the kit's extra
DRC rules, and every own check passed on the four layouts in the same call,
which exited 0 after 188 minutes. The commits after e7daa14 change documents,
run records and `runs/signoff.csv` alone. Release 1.3 is commit 58769cf:
run R27 (`runs/r27_release.rst`), one `make signoff SIGNOFF_FLAGS=--release`
call in a clean clone of that commit, rebuilt the four layouts the same as
R25's, gave SIGNOFF PASS with `--release` on all four configurations (nothing
open, every main figure within 2% of `runs/signoff.csv`), and every own check
passed; `make handoff` on those layouts wrote the same views as on R25's.
Every figure below is from R25, which R27 repeated, and `runs/index.rst`
gives each run's commit.

The comparisons with earlier releases no longer hold for these layouts and
are out of the build and CI: revision 1's base layers against release 1.1's
digest (`make rev1-base-check`) and the three revisions against release
1.2's digests (`make release-digests`) pass only on the layouts of commits up
to 4d3f0e6, and `flow/single/pins.tcl`, which placed the derivative's pins,
ran in its flow up to the same commit.

| Target | Limit | Base | Revision 1 | Revision 2 | Derivative |
|---|---|---|---|---|---|
| `core_clk` setup, slow corner (1.08 V, 125 C), functional mode | 130 MHz (7.692 ns), 3% uncertainty | +0.529 ns | +0.529 ns | +0.529 ns | +0.751 ns |
| `adc_clk` setup, slow corner, functional mode | 125 MHz (8.000 ns) | +2.574 ns | +2.574 ns | +2.574 ns | +3.000 ns |
| `axil_clk` setup, slow corner, functional mode | 65 MHz (15.385 ns) | +2.570 ns | +2.550 ns | +2.536 ns | +2.338 ns |
| Hold, fast corner (1.32 V, -40 C), both modes | 50 ps uncertainty | +0.035 ns | +0.035 ns | +0.035 ns | +0.063 ns |
| Hold, slow corner, both modes | 50 ps uncertainty | +0.188 ns | +0.188 ns | +0.188 ns | +0.184 ns |
| Scan shift mode setup, slow corner | 25 MHz (40 ns) | +9.50 ns (reset) | +9.50 ns | +9.50 ns | +10.73 ns |
| Port budgets: ADC stream, phase stream, AXI4-Lite | 3.6, 3.1, 7.7 ns outside | applied and met; port skew 0.116 ns | same | same | applied and met; port skew 0.055 ns |
| Outline | 3:2 at 63% starting utilization, die at most 3,973,200 um2 | 2,433.12 x 1,632.96 um (3,973,188 um2), fixed since RTL freeze; 63.02% at the floorplan, 64.48% after routing (sign-off's utilization) | same | same | own outline: 1,832.64 x 1,232.28 um (2,258,325.6 um2, locked goal at most 2,258,400), 3:2 core at 62.92% at the floorplan, 64.50% after routing |
| Pins | ADC west, phase stream east, AXI4-Lite and clocks north | release 1.0's places (floorplan check) | same | same | same edges, from its pin table of release 1.3 (floorplan check) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required (routing check) | same | same, TopMetal1 and TopVia1 unchanged from revision 1 | as required (routing check) |
| Static IR drop, fed at the chip grid's crossings | 3% per rail | 0.095% VDD, 0.081% VSS | same | same | 0.098% VDD, 0.076% VSS |
| `core_clk` tree, every register and SRAM pin, slow corner | 3.0 ns insertion, 0.6 ns skew | 1.860 to 2.239 ns, 0.379 ns | 1.860 to 2.239 ns, 0.379 ns | 1.860 to 2.240 ns, 0.380 ns | 1.685 to 2.111 ns, 0.425 ns (`make check-clock-tree` on each corner's own parasitics) |
| Idle standard-cell power, from the bench's idle and sustained runs | at most 15% of full load | 4.19% (4.678 mW idle) | 4.19% | 4.18% | 7.16% (4.379 mW idle) (`make idle-power`) |
| Throughput | 1000 samples per 1000 offered | 1000 | 1000 | 1000 | 1000 (bench `workload`) |
| Latency | at most 650 core cycles | 586: 582 to 586 for every sub-sweep, up to 600 for a sweep's last three complete ones (at most 593 measured, R28), with each sweep's samples on consecutive ADC cycles | 586 | 586 | 586 |
| Cells added or moved by the change | at most 300 (late change); none (revision 2, metal only) | n/a | 23 added (spare flops renamed by the edit), 0 moved | 0 added, removed, resized or moved; 122 spares reconnected | n/a |
| Masks of revision 2 | metal and via layers alone against revision 1 | n/a | n/a | only Metal1 to Metal5 and Via1 to Via4 change (`make rev2-masks`) | n/a |
| DRC (main and extra rules), LVS, antennas, router violations | none | clean | clean | clean | clean |
| Cells | about 105,000 planned, 210,000 at most | 77,667 synthesized, 91,173 placed | 77,891 synthesized from the patched RTL, 91,173 placed | 77,866 synthesized from the patched RTL, 91,173 placed | 57,750 planned, 115,500 at most: 40,998 synthesized, 49,018 placed |

Metal fill and density are the chip's and were not checked on the block
alone.

## Releases

A clone of the repository carries no tags, so each release is named by its
commit. The tags `v1.0` and `v1.1` in the original repository mark the same
commits.

| Release | Commit | Content | Runs |
|---|---|---|---|
| 1.0 | ad5c4c5 | base revision and revision 1 | R12, R13 |
| 1.1 | fb0d65d | both revisions with spare grid, fixed outline and revision ties | R15, R16 |
| 1.2 | a9d805c | revision 2 in metal alone, beside both earlier revisions | R17, R18, R19 |
| 1.3 | 58769cf | adds the single-engine derivative and mends four faults of the shared RTL; all four configurations signed off at e7daa14 (R25) and released at 58769cf (R27) | R20 to R27 |

## Status

The RTL is frozen at commit 3c46960, with five changes since, each with its
reason in the specification: the revision field comes from tie pairs that a
metal edit can swap (release 1.1), and the four mends of release 1.3. The late change is a patch on a copy of the RTL (`eco/`) and
an edit of the routed base database (`flow/eco.tcl`): it uses 110 spare cells
and adds none, sets revision 1 by moving one gate pin to the other tie, is
proved equal to the patched RTL, and keeps the macros, pins, outline, power
grid and clock tree of the base layout.

Revision 2 holds the fade floor for each sub-sweep (`eco/rev2/`, applied to a
copy of revision 1's sources). `flow/rev2.tcl` makes it on revision 1's routed
database by reconnecting 122 spare cells and routing the touched nets again:
no cell is added, removed, resized or moved, fill included, and only the
Metal1 to Metal5 and Via1 to Via4 masks change. Three of the copy flops are
grid flops whose clock pin moved onto a leaf of engine 1's datapath clock,
because that branch held 13 free flops. The edited netlist is proved equal to
revision 2's RTL.

For a later fix in metal alone, 51 spare clusters sit on a 180 um grid over
the standard-cell area, beside larger sites at the three stores and the
input FIFO (`doc/floorplan.rst`, `doc/integration.rst`). Revision 2 used most
of those east of the spine. Every spare flop is in the scan chains, which
hold 688 or 689 flops each on `core_clk`.

`make handoff` writes each revision's views into `build/handoff/REVISION/`:
GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist,
SPEF and a stand-alone SDC of each mode with the port delays resolved to
numbers, and for revision 2 the mask list against revision 1. It compares
every functional port group of each Liberty view with flat timing of the same
layout. The views cover the functional mode, and the shift budgets come with
the shift SDC. The integration notes (`doc/integration.rst`) give the chip
grid that the block expects, the latency offset, and the rule that
`test_mode` changes only while the resets are asserted.

The derivative is built from revision 2's patched sources at one engine
(`make single-sources`), with the engine count set by the define
`MEANDER_NUM_ENGINES` for the RTL and the bench alike; the define gives 2
where it is undefined. Its bench is revision 2's at one engine, patched by
`single/tb.patch`. Its layout has three macro rows, a spare grid of its own,
revision ties that read revision 2, the base's 17 scan chains, and pins
placed from its own pin table (`doc/floorplan.rst`). `make signoff` judges
all four configurations in two lanes (R25). `make handoff` writes the
derivative's views too, and every hand-off and own timing report reads each
corner's own parasitics, extracted with the LEF's via resistances and scaled
as sign-off scales them (R21).

Known weaknesses are listed where they are found: the mutant survivors in
`tb/README.rst` (with the review draws' survivors: each caught by a new bench
check, shown equivalent from the RTL, or, for three timing-only mutants,
kept with the reason), the review draws before and after in
`doc/verification.rst`, the rtl check's random cycles for the FFT products and the
other open points in the run records, and the review findings in
`doc/design_review.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `meander.sv` is the top |
| `tb/` | the self-checking top-level testbench and its run list |
| `model/` | the bit-exact reference model in Python |
| `tests/` | generated test cases with their generators, unit benches |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | layout flow settings, the pin table, and the floorplan, grid, scan, spare, revision tie and ECO scripts; `flow/single/` the derivative's settings and floorplan; `flow/release_1_2/` the digests of release 1.2's layouts |
| `signoff/` | sign-off configurations of the three revisions and of the derivative, the locked limits, the chip grid's feed points and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplan and design review |
| `runs/` | the run table and the record of each run that decided something |
| `eco/` | the late change as patches of the RTL and its benches |
| `single/` | patches that turn revision 2's bench, cases and model checks into the single-engine derivative's |
| `tools/` | the tool layer: synthesis script, tool commands, versions |

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3 with NumPy, and the installed `signoff`
command, which is the project's sign-off. Synthesis, place and route and
equivalence run on the tools that `tools/README.rst` lists.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two halves side by side. The function half runs the model's self-checks at two engines and at one, then three parts at once: sign-off's lock, design, bench, mutant and coverage checks on the base; the four-state reset and top-bench checks; and the unit benches of revisions 1 and 2 with their bad-input runs and the derivative's floor-edge run on revision 1's RTL. The layout half runs synthesis and the flow to GDS of the three revisions, with the derivative's layout beside them followed at once by its bench, early and layout checks and equivalence; after the three revisions' layouts come the floorplan checks and revision 2's mask list, and then, side by side on a quarter of the cores each, the base revision's early sign-off check, layout checks and equivalence, and the bench, layout and frozen checks and equivalence of revisions 1 and 2, each bad-input check included |
| `make synth` | synthesis into `build/synth/` |
| `make cells` | cell count by unit |
| `make place`, `make layout` | the flow through detailed placement, or to GDS |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | equivalence of the netlist with the RTL |
| `make eco-sources`, `make eco-layout` | the patched copy of the sources in `build/eco/src/`, and the late change's edit of the routed base layout to GDS |
| `make eco-equiv`, `make eco-units` | equivalence of the edited netlist with the patched RTL, and the unit benches at revision 1 |
| `make signoff` | the four layouts to GDS, the whole sign-off command on the three revisions and the derivative in two lanes of two with the extra DRC rules, and the project's own checks on the four layouts; `SIGNOFF_FLAGS` adds `--record` or `--release` |
| `make rev2-sources`, `make rev2-layout` | revision 2's patched copy in `build/rev2/src/`, and its metal-only edit of revision 1's routed layout to GDS |
| `make rev2-equiv`, `make rev2-units`, `make rev2-units-bad`, `make rev2-checks` | equivalence of revision 2's netlist with its RTL, its unit benches, the phase bench on five broken copies of the fade floor's copy, and the own checks on its layout |
| `make rev2-masks` | revision 2's mask list against revision 1 |
| `make rev1-base-check`, `make release-digests` | revision 1's base layers against release 1.1's digest, and the three revisions against release 1.2's digests; they hold for the layouts of commits up to 4d3f0e6 and run neither in the build nor in CI |
| `make rev2-spares` | free spares of revision 1's layout by phase unit, clock branch and distance, and revision 2's copy flops with their clocks and distances |
| `make rev2-copy-paths` | the worst setup and hold paths into and out of revision 2's copy flops, one timing session a corner on the parasitics of that corner |
| `make handoff` | hand-off views of the three revisions and of the derivative in `build/handoff/base/`, `build/handoff/eco/`, `build/handoff/rev2/` and `build/handoff/single/` |
| `make single-sources`, `make single-synth`, `make single-cells` | the derivative's copy of the sources at one engine in `build/single/src/`, its synthesis and its cell count by unit |
| `make single-layout`, `make single-check-floorplan`, `make single-density` | the derivative's flow to GDS, its floorplan check, and the density of each region and half of its placed layout |
| `make DIR/6_final_slow.spef` (and `_typ`, `_fast`) | a routed layout's parasitics at one corner, as the clock tree check, the hand-off and the copy-path report read them |
| `make single-equiv`, `make single-checks`, `make single-bench-bad` | the derivative's equivalence, its own checks on its layout, and its floor-edge run on revision 1's RTL, which must fail |
| `make units` | the unit testbenches |

`build/` may be a link to a scratch folder. Everything in it is rebuilt from
the committed files.
