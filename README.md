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

Each figure comes from the run in the last column; `runs/index.rst` gives the
commit of every run. The base revision is signed off: the whole sign-off
command gave SIGNOFF PASS in run R07 (commit dede722, figures in
`runs/signoff.csv`), and the project's own checks pass on the same layout.
The revision with the late change is not built yet, so the project as a whole
is not signed off.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock setup, slow corner (1.08 V, 125 C) | 130 MHz (7.692 ns) | +0.570 ns slack | R07 |
| Hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.185 ns slow, +0.043 ns fast | R07 |
| Clock tree, `core_clk`, slow corner | 3.0 ns insertion, 0.6 ns skew | 2.11 ns, 0.38 ns (every register and SRAM) | R05 |
| Static IR drop | 3% per rail | 0.105% VDD, 0.076% VSS | R07 |
| DRC, LVS, antennas, router violations | none | clean | R07 |
| Idle standard-cell power | at most 15% of full load | 4.56% | R07 layout, `make idle-power` |
| Throughput | 1000 samples per 1000 offered | 1000 | R07 (bench `workload`) |
| Latency | at most 650 core cycles | 586 (584 within two for every sub-sweep) | R07 (bench `workload`) |
| Cells | about 105,000 planned, 210,000 at most | 77,460 synthesized, 89,694 placed | R07 |
| Utilization | 63% at the floorplan | 63.0%, 63.9% routed | R05 |
| Outline | 3:2 | die 2,433.12 x 1,632.96 um, core 2,412.96 x 1,610.28 um | R05 |

## Status

The RTL is frozen at commit 3c46960. The outline that 63% utilization of
that netlist gives is a die of 2,433.12 x 1,632.96 um (3.973 mm2).

The RTL, the reference model, the testbench (11 runs, 99.1% of lines and 98.8%
of branches, mutants at 86.7% with six listed survivors), the constraints of
both modes, synthesis, and the layout to GDS are in place, and the whole
sign-off command passes on the routed layout. The project's own checks pass on
it: the floorplan and scan targets, the clock tree, the scan shift through all
17 chains, the four-state reset check and the idle power ratio. `make handoff`
writes the base revision's views. Open: the late change, its sign-off and its
views. The Liberty views are timing models written from the flow's single
parasitics file at each corner, so they rest on nominal wires. The reviews of
the plan and their findings are in `doc/design_review.rst`.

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
| `make ci` | the test command: the model's self-checks, the four-state reset check, sign-off's lock, design, bench and mutant checks, synthesis, the flow to the final stage, the floorplan check, the early sign-off check and equivalence of the routed netlist |
| `make synth` | synthesis into `build/synth/` |
| `make cells` | cell count by unit |
| `make place`, `make layout` | the flow through detailed placement, or to GDS |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | equivalence of the netlist with the RTL |
| `make signoff` | the layout to GDS, the whole sign-off command and the project's own checks |
| `make handoff` | hand-off views of the routed block in `build/handoff/`: GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of both modes |
| `make units` | the unit testbenches |

`build/` may be a link to a scratch folder. Everything in it is rebuilt from
the committed files.
