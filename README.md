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

Both revisions are signed off. The base revision (`meander`) and the
revision after the late change (`meander-eco`, an edit of the routed base
layout) each gave SIGNOFF PASS in run R12, made by `make signoff` from a
clean checkout of commit 2ddb060, and the project's own checks passed on both
layouts in the same run. Release 1.0 is the commit tagged `v1.0`, which
changes only documents after R12's figures were recorded, and
`signoff run --release` is run on it for both configurations (R13). Every
figure below is from R12 unless the last column names another run;
`runs/index.rst` gives each run's commit.

| Target | Limit | Base | Late change | Run |
|---|---|---|---|---|
| `core_clk` setup, slow corner (1.08 V, 125 C), functional mode | 130 MHz (7.692 ns), 3% uncertainty | +0.554 ns | +0.416 ns | R12 |
| `adc_clk` setup, slow corner, functional mode | 125 MHz (8.000 ns) | +2.418 ns | +2.418 ns | R12 |
| `axil_clk` setup, slow corner, functional mode | 65 MHz (15.385 ns) | +2.879 ns | +2.881 ns | R12 |
| Hold, fast corner (1.32 V, -40 C), both modes | 50 ps uncertainty | +0.053 ns | +0.053 ns | R12 |
| Hold, slow corner, both modes | 50 ps uncertainty | +0.183 ns | +0.183 ns | R12 |
| Scan shift mode setup, slow corner | 25 MHz (40 ns) | +11.66 ns (reset), +17.45 ns (`core_clk`) | same | R12 |
| Port budgets: ADC stream, phase stream, AXI4-Lite | 3.6, 3.1, 7.7 ns outside | applied and met; port skew 0.104 ns | applied and met; port skew 0.104 ns | R12 |
| Outline | 3:2 at 63% starting utilization, die at most 3,973,200 um2 | 2,433.12 x 1,632.96 um (3,973,188 um2), 63.95% placed | same, frozen | R12 |
| Pins | ADC west, phase stream east, AXI4-Lite and clocks north | as required (floorplan check) | frozen | R12 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required (routing check) | same | R12 |
| Static IR drop, fed at the chip grid's crossings | 3% per rail | 0.107% VDD, 0.081% VSS | 0.107%, 0.081% | R12 (feed points: R08) |
| `core_clk` tree, every register and SRAM pin, slow corner | 3.0 ns insertion, 0.6 ns skew | 1.889 to 2.252 ns, 0.363 ns | same | R12, `make check-clock-tree` |
| Idle standard-cell power, from the bench's idle and sustained runs | at most 15% of full load | 4.31% (4.953 of 115.0 mW) | 4.30% (4.954 of 115.1 mW) | R12, `make idle-power` |
| Throughput | 1000 samples per 1000 offered | 1000 | 1000 | R12 (bench `workload`) |
| Latency | at most 650 core cycles | 586 (584 within two for every sub-sweep) | 586 | R12 (bench `workload`) |
| Late change, cells added or moved | at most 300 | n/a | 30 added (23 of them used spare flops), 0 moved | R12 (frozen check) |
| DRC (main rules), LVS, antennas, router violations | none | clean | clean | R12 |
| Cells | about 105,000 planned, 210,000 at most | 77,460 synthesized, 89,112 placed | 89,119 placed | R12 |

The kit's extra DRC rules, which a release leaves out at this size, were
started on the same layouts separately and had not finished by the release
(R13), so they are unchecked on this release. Metal fill and density are the
chip's and were not checked on the block alone.

## Status

The RTL is frozen at commit 3c46960. The late change is a patch on a copy of
it (`eco/`) and an edit of the routed base database (`flow/eco.tcl`): it uses
109 spare cells and adds 7, is proved equal to the patched RTL, and keeps the
macros, pins, outline, power grid and clock tree of the base layout. Its
testbench, unit benches and model run at revision 1, and the twelfth bench
run `late_change` covers a bin that fades, one that recovers, and one faded
without a reference.

`make handoff` writes each revision's views into `build/handoff/REVISION/`:
GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist,
SPEF and a stand-alone SDC of each mode with the port delays resolved to
numbers. The Liberty views rest on the flow's one set of RC rules, so the
fast and slow views use the same wires; each view's library comment names
its SPEF. The integration notes (`doc/integration.rst`) give the chip grid
that the block expects, the latency offset, and the rule that `test_mode`
changes only while the resets are asserted.

Known weaknesses are listed where they are found: the mutant survivors in
`tb/README.rst`, the rtl check's random cycles for the FFT products in
`runs/r12_signoff_both.rst`, and the review findings in
`doc/design_review.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `meander.sv` is the top |
| `tb/` | the self-checking top-level testbench and its run list |
| `model/` | the bit-exact reference model in Python |
| `tests/` | generated test cases with their generators, unit benches |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | layout flow settings and the floorplan, pin, grid, scan, spare and ECO scripts |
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
| `make ci` | the test command: the model's self-checks, the four-state reset check, sign-off's lock, design, bench, mutant and coverage checks, synthesis, the flow to GDS, the floorplan check, the early sign-off check, the layout checks and equivalence of the routed netlist, then the late change's unit benches, edit, bench, layout and frozen checks and equivalence |
| `make synth` | synthesis into `build/synth/` |
| `make cells` | cell count by unit |
| `make place`, `make layout` | the flow through detailed placement, or to GDS |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | equivalence of the netlist with the RTL |
| `make eco-sources`, `make eco-layout` | the patched copy of the sources in `build/eco/src/`, and the late change's edit of the routed base layout to GDS |
| `make eco-equiv`, `make eco-units` | equivalence of the edited netlist with the patched RTL, and the unit benches at revision 1 |
| `make signoff` | both layouts to GDS, the whole sign-off command on both revisions and the project's own checks on both layouts; `SIGNOFF_FLAGS` adds `--record` or `--release` |
| `make handoff` | hand-off views of both revisions in `build/handoff/base/` and `build/handoff/eco/` |
| `make units` | the unit testbenches |

`build/` may be a link to a scratch folder. Everything in it is rebuilt from
the committed files.
