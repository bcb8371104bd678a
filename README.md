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

Run D is the first routed run (runs/r05): commits 7f64080 (RTL) to c23ad53
(flow), sign-off by `signoff run signoff/tfi.toml -D build=build/tfi_d`.

| target | limit | measured | run |
|---|---|---|---|
| frame throughput | 4,864 clk_ch cycles a frame | 4,864 | bench run `workload`, commit 7f64080 |
| fill and both passes | within 85% of the frame (11,187 clk_core cycles) | 5,216 cycles (47%) | bench run `workload`, commit 7f64080 |
| stop-restart run | under 50,000 clk_core cycles, each clock stopped 4 times, half with a reset | 37,285 cycles; clk_host 4, clk_ch 5, clk_reg 4 stops and as many restarts; resets host 2, ch 2, reg 2, core 1; 1 frame survived (good), 5 cut and flagged | bench run `stop_restart`, commit 7f64080, printed by `make signoff` (flow/stop_restart.py) |
| coverage | 90% of lines and branches | 98.7% lines, 98.1% branches | `signoff --only coverage`, commit 7f64080 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `signoff --only mutants`, commit 7f64080 |
| size | about 31,000 instances (planned) | 25,263 cells after synthesis, LANES 8 | runs/r05, commit 7f64080 |
| starting utilization | 52% | 52.0% at the floorplan, 56.6% routed | runs/r05, run D |
| die | goal to be set from the frozen netlist | 1533.60 x 2294.46 um (3.519 mm2), core 1513.44 x 2271.78 um (3.438 mm2) | runs/r05, run D |
| setup at slow, func | 8.695 ns, slack not negative | -1.683 ns, 169 endpoints (sign-off); -0.835 ns in the flow's own report | run D |
| hold, recovery, removal | not negative at every corner | func hold met; recovery -0.521 ns at slow; shift hold -2.553 ns slow, -1.233 ns fast | run D, sign-off |
| routing | no violation | 808 router violations after the ECO (5 passes) | run D |
| sign-off in func and shift | SIGNOFF PASS | SIGNOFF FAIL (stale pending rows, since removed); open: routing, antenna, drc (7,952 markers), lvs (41 shorts, 4 macro-edge faults), slack, clocks, electrical, record | run D, runs/r05_signoff.txt |
| power | from the workload, 95% of pins annotated | 40.43 mW, every pin annotated | run D, sign-off power |
| skew, insertion delay | 0.6 ns, 2.7 ns in every domain | clk_core 1.073 ns skew, 4.235 ns insertion (miss); clk_host 0.233, 1.797; clk_ch 0.055, 1.250; clk_reg 0.062, 0.782 | `make clock-report` on the extracted final layout, run D |
| scan shift | every chain shifts | 8 chains, 748 to 749 flops, 2,279 shift cycles | `make scan-sim`, final netlist, run D |
| four-state reset | no control output unknown after reset | known 300 to 400 clk_core cycles after reset, synthesized and final netlists | `make xprop`, run D |
| static IR drop | 2.5% per rail | 1.50% (VSS, 18.0 mV); VDD 0.31% | run D, sign-off ir |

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
| `make cts`, `make route`, `make eco`, `make report`, `make gds`, `make views` | clock tree, routing (`ROUTE_ITERATIONS` router passes, 5 by default), the ECO on the routed database, final timing from extraction, GDS, and the views for the chip level |
| `make signoff` | the whole flow and `signoff run signoff/tfi.toml` with the project's own scripts: scan shift, four-state reset, clock report and the stop-restart figures; `BUILD=` names another build folder |
| `make scan-sim`, `make xprop`, `make clock-report` | the project's own checks: scan shift through all eight chains, the four-state reset simulation, and skew, insertion delay and utilization by domain |

## RTL freeze

The RTL is frozen at commit 7f64080. Later RTL changes need a reason from a
report, a review or a failing test, named in their commit.

## Status

Closed: the specification and interface, the reference model and the
self-checking testbench (ten runs, all passing), coverage and mutants,
placement, grid, constraints and exceptions, and the project's scan shift
through all eight chains and four-state reset run on the final netlist. In
run D the gate-level runs on the final netlist, its equivalence to the RTL,
crossings, structure, macros, parasitics, corners, power and static IR drop
passed every item but their pending rows, which were stale and are now
removed; no whole run has judged the current pending list.
The flow runs end to end from the RTL to GDS and the whole sign-off (run D,
runs/r05).

Open, each listed in `signoff/pending` with its figure: detailed routing
(808 violations left after the bounded router and the ECO, in the south
band's west corner), antenna (83 nets), DRC and LVS on a layout that carries
those violations, setup and recovery in func and hold in shift, clock slew,
slew and capacitance limits, clk_core skew and insertion delay, and the
sign-off record. `make signoff` runs the whole chain, but was not run in one
go from a clean checkout in this session: run D was made stage by stage with
the committed scripts in a build folder of its own (synthesis to placement
by make; the clock tree by the same script at 6 threads and routing at 8
threads; ECO, names, report and GDS by make; then `signoff run` and the own
scripts with `BUILD=build/tfi_d`). Results at another thread count may
differ. The CI run
(`.ci/run`) covers the function checks and the flow through placement only.
The eight-lane design is 25,263 cells against a planned 31,000 (runs/r01).
