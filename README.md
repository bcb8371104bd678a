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

Run E (runs/r06) is one `make signoff` from a clean checkout of commit a8c84f4
with an empty build folder: synthesis to GDS, the whole sign-off and the
project's own scripts, in one go at 8 threads. Run F is run E's routed
database with the ECO stage of commit cc22d94 (setup and hold only), then
names, final report, GDS and the whole sign-off by the same `make signoff`.
Figures are run F's unless marked E.

| target | limit | measured | run |
|---|---|---|---|
| frame throughput | 4,864 clk_ch cycles a frame | 4,864 | bench run `workload`, commit 7f64080 |
| fill and both passes | within 85% of the frame (11,187 clk_core cycles) | 5,216 cycles (47%) | bench run `workload`, commit 7f64080 |
| stop-restart run | under 50,000 clk_core cycles, each clock stopped 4 times, half with a reset | 40,506 cycles; clk_host 4, clk_ch 5, clk_reg 4 stops (2 of each without a reset, 2 with the domain's reset, one more clk_ch stop with the core reset); resets host 2, ch 2, reg 2, core 1; 2 frames good, each across a stop of every clock without a reset; 4 cut and flagged | bench run `stop_restart` at commit 74a16ba, printed by `make signoff` (flow/stop_restart.py) with the frame table |
| coverage | 90% of lines and branches | 98.7% lines, 98.1% branches | `signoff --only coverage`, commit 7f64080 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20; the survivor request_history[2] stuck at 0 fails under late-resolving synchronizers (`make late-sync-bad`) | `signoff --only mutants`, commits 7f64080 and 6cbfd5d |
| size | about 31,000 instances (planned, corrected in doc/specification.rst, Lanes and size) | 25,290 cells after synthesis (commit 6cbfd5d; 25,263 at 7f64080), 38,479 routed instances without fill cells (run F), LANES 8 | synthesis, runs/r06 |
| starting utilization | 52% | 52.0% at the floorplan, 56.8% routed | run E |
| die | goal 3,518,000 to 3,519,000 um2, fixed at RTL freeze | 1533.60 x 2294.46 um (3,518,784 um2), core 1513.44 x 2271.78 um (3.438 mm2), fixed in floorplan.tcl since commit eb96e47 | runs E, F |
| setup at slow, func | 8.695 ns, slack not negative | -0.695 ns, 114 endpoints (sign-off); -0.040 ns in the flow's own extracted report; run E -3.485 ns | run F |
| hold, recovery, removal | not negative at every corner | func hold +0.024 ns slow, +0.015 ns fast; recovery and removal met; shift hold -0.0015 ns at fast on one input port path (host_data[21]), +0.024 ns at slow | run F, sign-off |
| routing | no violation | 29 router markers after the ECO, at one spot (x 330 to 340 um, y 1,508 to 1,512 um); run E 1,064 | run F |
| antenna | ratio at most 200 | 17 nets over (worst 252.15); run E 115 | run F, sign-off |
| DRC, LVS | clean | DRC 12 markers (M2.b 11, M3.b 1), LVS 3 shorts, all at the router's spot; run D 7,952 markers and 45 LVS faults | run F, sign-off |
| sign-off in func and shift | SIGNOFF PASS | SIGNOFF FAIL: 21 checks passed; open: routing, antenna, drc, lvs, slack, clocks (323 ps slew at typical on 3 pins), electrical (1,188 slew and 381 capacitance pins at slow, fanout 21 and 18 on two clock trunk branches); failed: record, on a stale pending row (the row is removed, runs/signoff.csv committed) | run F, runs/r06_signoff.txt |
| power | from the workload, 95% of pins annotated | 42.59 mW (clock 18.62, sequential 15.73, macros 4.77, combinational 3.47) | run F, sign-off power |
| static IR drop | 2.5% per rail | 0.14% (1.7 mV) | run F, sign-off ir |
| skew, insertion delay | 0.6 ns, 2.7 ns in every domain | clk_core skew 0.546 ns (met), insertion 2.942 ns (miss); clk_host 0.098, 1.880; clk_ch 0.054, 1.211; clk_reg 0.035, 0.796 | `make clock-report` on the extracted final layout, run F (run E: 0.576, 2.992; run D: 1.073, 4.235) |
| scan shift | every chain shifts | 8 chains, 748 to 749 flops, 2,279 shift cycles | `make scan-sim`, final netlist, runs E and F |
| four-state reset | no control output unknown after reset | known 300 to 400 clk_core cycles after reset, synthesized and final netlists | `make xprop`, runs E and F |
| shift-mode proof | SCE at 1 on every scan flop and clock gate in shift | 6,039 of 6,039 | `make shift-sce`, final netlist, runs E and F |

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
| `bash .ci/run` | the test command: function checks, flow through placement, early sign-off, the floorplan check, the late-resolving synchronizer runs, and the own checks' bad inputs (floorplan, stop-restart, shift SCE, late synchronizer) |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, databases under build/tfi/ |
| `make cts`, `make route`, `make eco`, `make report`, `make gds`, `make views` | clock tree, routing (`ROUTE_ITERATIONS` router passes, 10 by default), the ECO on the routed database, final timing from extraction in each mode and corner, GDS, and the views for the chip level |
| `make signoff` | the whole flow, the views and `signoff run signoff/tfi.toml` with the project's own scripts: scan shift, four-state reset, the shift-mode SCE check, the late-synchronizer bench runs, the clock report, the views check and the stop-restart figures; `BUILD=` names another build folder, `SIGNOFF_FLAGS=--record` writes runs/signoff.csv, `THREADS=8` is the count that runs E to J used |
| `make scan-sim`, `make xprop`, `make shift-sce`, `make clock-report`, `make late-sync`, `make views-check` | the project's own checks: scan shift through all eight chains, the four-state reset simulation, SCE at logic 1 on every scan flop and clock gate under the shift constraints (the proof behind the shift mode's hold exception), skew, insertion delay and utilization by domain, every bench run with synchronizers that resolve a cycle late, and the timing models against the block |
| `make calibrate CALIBRATE_BUILD=...` | the wire estimates' scale factors (flow/scripts/wire_rc.tcl) from a finished build's extraction |

## RTL freeze

The RTL is frozen at commit 7f64080. Later RTL changes need a reason from a
report, a review or a failing test, named in their commit; the per-lane pass
code and first-symbol flag (commit 6cbfd5d) name run F's sign-off setup report.

## Status

Work since run F (runs/r07): the flow's extracted timing now reads each
corner's RC as sign-off does (run F's layout: -0.6946 ns at slow in func,
sign-off -0.695; every mode and corner within 17.3 ps), the wire estimates are
scaled to the extraction (flow/calibrate.py), the pass code and first-symbol
flag are registered per lane (the class of run F's 114 setup misses), hold
repair meets the shift budget on the host inputs, the clock trunk keeps the
kit's fanout limit, and the views for the chip level are built and checked
(`make views`, `make views-check`). Runs G to J, each a clean `make signoff`,
were stopped at global route, which overflowed by 575 to 4,622 after the tree
where repair on the scaled estimate had spread the bank buses across the
channels; run K (commit 5f87a10) repairs placement on the stock figures and
routed globally without overflow. At this writing run K has routed (37 router violations after 10 passes,
all at the mouth of the channel of banks 4 and 5) and goes on through its
antenna round, the ECO, the views and the sign-off.

Open, each listed in `signoff/pending` with run F's figure until run K's
sign-off replaces it: routing, DRC and LVS at one spot, antennas, setup and
the shift hold miss, clock slew, the electrical limits, and clk_core's
insertion delay. The CI run (`.ci/run`) covers the function checks, the flow
through placement, the floorplan check, the late-synchronizer bench runs and
the bad-input cases of the project's own checks.
