# Meander-OFDR

Meander-OFDR is the beat demodulator of a segmented-sweep distributed fiber
strain interrogator. It takes 16-bit ADC samples at 125 MS/s, cuts each
4096-sample sweep into 15 half-overlapped sub-sweeps of 512 samples, and
turns every sub-sweep into an unwrapped phase sample for each of 256 positive
FFT bins. Two engines (window, 512-point FFT, CORDIC and phase difference)
take the sub-sweeps in turn, a shared unwrap unit keeps a running phase per
bin, and a packer sends one 32-bit word per bin on an AXI4-Stream. Settings and
window tables are loaded over AXI4-Lite. The block is one flat level,
`meander`, in IHP SG13G2 at a 130 MHz core clock, with 12 SRAMs.

![Routed layout](runs/layout.png)

## Targets and results

Release 1.1 is signed off in both revisions. The base revision (`meander`)
and the revision after the late change (`meander-eco`, an edit of the routed
base layout) each gave SIGNOFF PASS in run R15, with the kit's extra DRC rules
run, and the project's own checks passed on both layouts. R15 was made by
`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit cebf472;
the late change's sign-off ran by hand in the same checkout, alongside the
end of the base revision's DRC (`runs/r15_signoff_both.rst` says why).
Release 1.1 is commit fb0d65d, tagged `v1.1`, which changes only documents
and `runs/signoff.csv` after R15, and `signoff run --release` passed on it
for both configurations (R16). Release 1.0 (tag `v1.0`, runs R12 and R13) stays
buildable from its tag. Every figure below is from R15 unless the last
column names another run; `runs/index.rst` gives each run's commit.

| Target | Limit | Base | Late change | Run |
|---|---|---|---|---|
| `core_clk` setup, slow corner (1.08 V, 125 C), functional mode | 130 MHz (7.692 ns), 3% uncertainty | +0.612 ns | +0.381 ns | R15 |
| `adc_clk` setup, slow corner, functional mode | 125 MHz (8.000 ns) | +2.629 ns | +2.629 ns | R15 |
| `axil_clk` setup, slow corner, functional mode | 65 MHz (15.385 ns) | +2.531 ns | +2.531 ns | R15 |
| Hold, fast corner (1.32 V, -40 C), both modes | 50 ps uncertainty | +0.035 ns | +0.035 ns | R15 |
| Hold, slow corner, both modes | 50 ps uncertainty | +0.188 ns | +0.196 ns | R15 |
| Scan shift mode setup, slow corner | 25 MHz (40 ns) | +10.56 ns (reset), +17.51 ns (`core_clk`) | same | R15 |
| Port budgets: ADC stream, phase stream, AXI4-Lite | 3.6, 3.1, 7.7 ns outside | applied and met; port skew 0.075 ns | applied and met; port skew 0.075 ns | R15 |
| Outline | 3:2 at 63% starting utilization, die at most 3,973,200 um2 | 2,433.12 x 1,632.96 um (3,973,188 um2), fixed since RTL freeze; 62.86% at the floorplan, 64.17% placed | same, frozen | R15 |
| Pins | ADC west, phase stream east, AXI4-Lite and clocks north | release 1.0's places (floorplan check) | frozen | R15 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required (routing check) | same | R15 |
| Static IR drop, fed at the chip grid's crossings | 3% per rail | 0.080% VDD, 0.086% VSS | 0.080%, 0.086% | R15 |
| `core_clk` tree, every register and SRAM pin, slow corner | 3.0 ns insertion, 0.6 ns skew | 1.614 to 1.970 ns, 0.356 ns | same | R15, `make check-clock-tree` |
| Idle standard-cell power, from the bench's idle and sustained runs | at most 15% of full load | 4.27% (4.735 of 110.871 mW) | 4.27% (4.735 of 110.964 mW) | R15, `make idle-power` |
| Throughput | 1000 samples per 1000 offered | 1000 | 1000 | R15 (bench `workload`) |
| Latency | at most 650 core cycles | 586 (584 within two for every sub-sweep) | 586 | R15 (bench `workload`) |
| Late change, cells added or moved | at most 300 | n/a | 23 added (all of them spare flops renamed by the edit), 0 moved | R15 (frozen check) |
| DRC (main and extra rules), LVS, antennas, router violations | none | clean | clean | R15 |
| Cells | about 105,000 planned, 210,000 at most | 77,053 synthesized, 90,282 placed | 77,812 synthesized from the patched RTL, 90,282 placed | R15 |

Metal fill and density are the chip's and were not checked on the block
alone.

## Status

The RTL is frozen at commit 3c46960, with two changes since, each with its
reason in the specification: the revision field comes from tie pairs that a
metal edit can swap, and the testbench ticks every gated clock once in its
power-on reset. The late change is a patch on a copy of the RTL (`eco/`) and
an edit of the routed base database (`flow/eco.tcl`): it uses 110 spare cells
and adds none, sets revision 1 by moving one gate pin to the other tie, is
proved equal to the patched RTL, and keeps the macros, pins, outline, power
grid and clock tree of the base layout.

For a later fix in metal alone, 51 spare clusters sit on a 180 um grid over
the standard-cell area, beside larger sites at the three stores and the
input FIFO (`doc/floorplan.rst`, `doc/integration.rst`). Every spare flop is
in the scan chains, which hold 688 or 689 flops each on `core_clk`.

`make handoff` writes each revision's views into `build/handoff/REVISION/`:
GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist,
SPEF and a stand-alone SDC of each mode with the port delays resolved to
numbers. It compares every functional port group of each Liberty view with
flat timing of the same layout. The views cover the functional mode, and the
shift budgets come with the shift SDC. The integration notes
(`doc/integration.rst`) give the chip grid that the block expects, the
latency offset, and the rule that `test_mode` changes only while the resets
are asserted.

Known weaknesses are listed where they are found: the mutant survivors in
`tb/README.rst`, the rtl check's random cycles for the FFT products in
`runs/r15_signoff_both.rst`, and the review findings in
`doc/design_review.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `meander.sv` is the top |
| `tb/` | the self-checking top-level testbench and its run list |
| `model/` | the bit-exact reference model in Python |
| `tests/` | generated test cases with their generators, unit benches |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | layout flow settings, the pin table, and the floorplan, grid, scan, spare, revision tie and ECO scripts |
| `signoff/` | sign-off configurations of both revisions, the locked limits, the chip grid's feed points and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplan and design review |
| `runs/` | the run table and the record of each run that decided something |
| `eco/` | the late change as patches of the RTL and its benches |
| `tools/` | the tool layer: synthesis script, tool commands, versions |

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3 with NumPy, and the installed `signoff`
command, which is the project's sign-off. Synthesis, place and route and
equivalence run on the tools that `tools/README.rst` lists.

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's self-checks, the four-state reset and top-bench checks, sign-off's lock, design, bench, mutant and coverage checks, synthesis, the flow to GDS, the floorplan check, the early sign-off check, the layout checks and equivalence of the routed netlist, then the late change's unit benches with the broken-mask check, edit, bench, layout and frozen checks and equivalence |
| `make synth` | synthesis into `build/synth/` |
| `make cells` | cell count by unit |
| `make place`, `make layout` | the flow through detailed placement, or to GDS |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | equivalence of the netlist with the RTL |
| `make eco-sources`, `make eco-layout` | the patched copy of the sources in `build/eco/src/`, and the late change's edit of the routed base layout to GDS |
| `make eco-equiv`, `make eco-units` | equivalence of the edited netlist with the patched RTL, and the unit benches at revision 1 |
| `make signoff` | both layouts to GDS, the whole sign-off command on both revisions, one after the other with the extra DRC rules, and the project's own checks on both layouts; `SIGNOFF_FLAGS` adds `--record` or `--release` |
| `make handoff` | hand-off views of both revisions in `build/handoff/base/` and `build/handoff/eco/` |
| `make units` | the unit testbenches |

`build/` may be a link to a scratch folder. Everything in it is rebuilt from
the committed files.
