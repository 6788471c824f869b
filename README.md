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

![Placed layout](runs/floorplan.png)

## Targets and results

Each figure comes from the run in the last column; `runs/index.rst` gives the
commit of every run. The block is not signed off: placement is the last stage
that CI reaches so far, and the sign-off command has run only its lock, design,
bench, mutant and early checks.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 130 MHz (7.692 ns) | +0.53 ns setup slack after placement, ideal clocks | R04 |
| Cells | about 105,000 planned, 210,000 at most | 77,472 synthesized | R03 |
| Utilization at the floorplan | 63% | 62.9% | R04 |
| Outline | 3:2 | core 2,372 x 1,580 um | R04 |
| Throughput | 1000 samples per 1000 offered | 1000 | bench `workload`, commit 49b20d7 |
| Latency | at most 650 core cycles | 586 (584 within two for every sub-sweep) | bench `workload`, commit 49b20d7 |
| Hold at fast and slow corners, clock tree, routing, IR drop, DRC, LVS, idle power | see the specification | not run yet | |

## Status

Closed so far: the RTL at full size with all 12 SRAMs, the reference model, the
testbench (all 11 runs pass, and the mutant check passes with six listed
survivors), the constraints of both modes, synthesis with a proof of
equivalence, and placement on the designed floorplan with 17 scan chains.
Open: the clock tree, routing, GDS and the whole sign-off run, the project's
own checks that need a routed layout (clock skew and insertion delay, scan
shift simulation, four-state simulation after reset, the idle power ratio),
coverage, and the late change. The plan's review and its findings are in
`doc/design_review.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `meander.sv` is the top |
| `tb/` | the self-checking top-level testbench and its run list |
| `model/` | the bit-exact reference model in Python |
| `tests/` | generated test cases with their generators, unit benches |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | layout flow settings and the floorplan, pin, grid, scan and spare scripts |
| `signoff/` | sign-off configuration, the locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplan and design review |
| `runs/` | the run table and the record of each run that decided something |
| `tools/` | the tool layer: synthesis script, tool commands, versions |

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3 with NumPy, and the installed `signoff`
command, which is the project's sign-off. Synthesis, place and route and
equivalence run on the tools that `tools/README.rst` lists.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks, synthesis, the flow through placement, the floorplan check, the early sign-off check and equivalence |
| `make synth` | synthesis into `build/synth/` |
| `make cells` | cell count by unit |
| `make place` | the flow through detailed placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | equivalence of the netlist with the RTL |

`build/` may be a link to a scratch folder. Everything in it is rebuilt from
the committed files.
