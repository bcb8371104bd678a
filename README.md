# Monaghan-TFI

Monaghan-TFI is the track formatter and C1/C2/C3 interleaver of a helical-scan
instrumentation tape drive controller. It takes 64-bit words of user data from
the buffer manager, stores each frame in a double-buffered store of eight
512 x 64 SRAMs, adds RS(8,6) parity across tracks and RS(32,28) parity down
columns, and streams sync blocks with RS(72,64) parity, a header and a
scrambler to four write heads. It is one flat block, `tfi`, in IHP SG13G2 at
115 MHz on clk_core (slow corner, 1.08 V, 125 C).

The design is not signed off. What is closed and what is open is listed
below and in `signoff/pending`.

![placed layout](runs/tfi_placed.png)

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| frame throughput | 4,864 clk_ch cycles a frame | 4,864 | bench run `workload`, commit 6e4e9d8 |
| fill and both passes | within 85% of the frame (11,187 clk_core cycles) | 5,216 cycles (47%) | bench run `workload`, commit 6e4e9d8 |
| stop-restart run | under 50,000 clk_core cycles, each clock stopped 4 times, half with a reset | 37,285 cycles; clk_host 4, clk_ch 5, clk_reg 4 stops; resets host 2, ch 2, reg 2, core 1; 1 frame good, 5 cut, all flagged | bench run `stop_restart`, commit 6e4e9d8 |
| coverage | 90% of lines and branches | 98.7% lines, 98.1% branches | `signoff --only coverage`, commit 6e4e9d8 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `signoff --only mutants`, commit 6e4e9d8 |
| size | about 31,000 instances (planned) | 25,287 cells after synthesis, LANES 8 | runs/r01, commit 2153b26 |
| starting utilization | 52% | 52.0% at the floorplan, 53.9% placed | runs/r03, commit 1f7fbf5 |
| setup at slow, func | 8.695 ns, slack not negative | placed WNS +0.311 ns, global-route overflow 8 | runs/r03, commit 1f7fbf5 |
| sign-off in func and shift | SIGNOFF PASS | not run: no routed layout yet | |
| skew, insertion delay | 0.6 ns, 2.7 ns in every domain | clk_core 0.708 ns skew, 2.638 ns insertion; clk_host 0.004, 1.323; clk_ch 0.002, 0.988; clk_reg 0.001, 0.628 (before routing) | runs/r04, `make clock-report` on 4_cts.odb, commit 1f7fbf5 |
| static IR drop | 2.5% per rail | not run | |

## Documents

| document | contents |
|---|---|
| doc/specification.rst | frame format, codes, store, units, clocks, resets, crossings, floorplan |
| doc/interface.rst | ports, protocols, registers and the outcome of every reset |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/integration.rst | views, pins, clocks, scan and power for the chip level |
| runs/ | the run table and the record of each run that decided something |

## Tools

The project needs the tools installed on this machine: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`, the sign-off
command, which is the only judge of sign-off. Only its verdict SIGNOFF PASS
counts as signed off.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: function checks, flow through placement, early sign-off and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, databases under build/tfi/ |
| `make signoff` | the whole flow and `signoff run signoff/tfi.toml` with the project's own scripts |
| `make scan-sim`, `make xprop`, `make clock-report` | the project's own checks: scan shift through all eight chains, the four-state reset simulation, and skew, insertion delay and utilization by domain |

## Status

Closed: the specification and interface, the reference model and the
self-checking testbench (ten runs, all passing), coverage and mutants, the
gate-level runs on the synthesized netlist, the crossings and structure checks
on the placed netlist, and a placement that meets setup at slow with 5% OCV
(runs/r03). The flow runs in CI from a clean checkout through placement, the
early sign-off and the floorplan check.

Open, each listed in `signoff/pending`: detailed routing, GDS and everything
that judges them, so no whole `signoff run` has been made; clk_core skew over
its target after the clock tree; the eight-lane design is 25,287 cells
against a planned 31,000 (runs/r01). RTL freeze has not been declared.

