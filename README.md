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

![routed layout of run K, clock nets drawn](runs/tfi_routed.png)

## Targets and results

Run K (runs/r07) is one `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a
clean checkout of commit 5f87a10 into an empty build folder: synthesis to
GDS, the views, the whole sign-off in both modes and the project's own
scripts in one invocation. Function figures are
the same run's sign-off checks.

| target | limit | measured | run, commit |
|---|---|---|---|
| frame throughput | 4,864 clk_ch cycles a frame | 4,864 | bench run `workload`, run K (5f87a10) |
| fill and both passes | within 85% of the frame (11,187 clk_core cycles) | 5,216 cycles (47%) | bench run `workload`, run K |
| stop-restart run | under 50,000 clk_core cycles, each clock stopped 4 times, half with a reset | 40,506 cycles; clk_host 4, clk_ch 5, clk_reg 4 stops (2 of each without a reset, 2 with the domain's reset, one more clk_ch stop with the core reset); resets host 2, ch 2, reg 2, core 1; 2 frames good, each across a stop of every clock without a reset; 4 cut and flagged | bench run `stop_restart`, printed by `make signoff` (flow/stop_restart.py), run K |
| coverage | 90% of lines and branches | 98.7% lines, 98.1% branches | `signoff --only coverage`, run K |
| mutants | 85% of all, 70% in control | 26 of 30 (86.7%), 19 of 20 (95%); request_history[2] stuck at 0 fails under late-resolving synchronizers (`make late-sync-bad`) | `signoff --only mutants`, run K |
| size | about 31,000 instances (planned, corrected in doc/specification.rst, Lanes and size) | 25,290 cells after synthesis, 38,975 routed instances without fill cells, LANES 8 | run K |
| die | 3,518,000 to 3,519,000 um2, fixed at RTL freeze | 1533.60 x 2294.46 um (3,518,784 um2), core 1513.44 x 2271.78 um (3.438 mm2) | run K (floorplan.tcl since eb96e47) |
| utilization | 52% at the floorplan | 52.0% at the floorplan, 57.0% routed | run K, `make clock-report` |
| setup at slow, func | 8.695 ns, slack not negative | -0.1103 ns, 1 of 12,661 endpoints (u_core.g_bank[1].u_bank.owner_out[1] to u_core.u_pass.data[62]); run F -0.695 ns, 114 endpoints | run K, sign-off |
| flow against sign-off | within 25 ps in each mode and corner | at most 5 ps (func fast setup 2.6591 against 2.6541 ns); the other seven figures equal; run F 655 ps at slow | run K, `make report` and sign-off |
| hold, recovery, removal | not negative at every corner | met in func and shift at every corner (func hold +0.0286 ns slow, +0.0344 ns fast); run F's shift miss at host_data[21] gone | run K, sign-off |
| routing | no violation | none after the ECO (37 after the first route, 83 after the antenna round's route) | run K, sign-off routing |
| antenna | ratio at most 200 | 17 nets over (worst 524.61, Metal3) | run K, sign-off antenna |
| DRC, LVS | clean | DRC clean; LVS clean | run K, sign-off |
| clocks | built tree, clock slew at typical at most 150 ps, port skew | met (run F: 323 ps on 3 pins) | run K, sign-off clocks |
| electrical | Liberty's slew, capacitance and fanout (8) | 1,132 slew and 413 capacitance pins over at slow, 1 fanout pin (16 on a gated tree's first buffer); run F 1,188, 381 and two trunk branches | run K, sign-off electrical |
| sign-off in func and shift | SIGNOFF PASS | SIGNOFF FAIL, 21 checks passed; open: antenna, slack (setup, one path), electrical; routing, drc, lvs and clocks failed only on run F's pending rows, since removed; rebuilt failed on run F's committed views, since replaced by run K's (`--only rebuilt` then passes 3 of 3) | run K, runs/r07_signoff.txt |
| power | from the workload, 95% of pins annotated | 41.32 mW (clock 17.11, sequential 15.78, macros 4.77, combinational 3.67) | run K, sign-off power |
| static IR drop | 2.5% per rail | 0.16% (1.9 mV) | run K, sign-off ir |
| skew, insertion delay | 0.6 ns, 2.7 ns in every domain | clk_core insertion 2.905 ns and skew 0.630 ns (both miss); clk_host 1.881, 0.190; clk_ch 1.241, 0.051; clk_reg 0.813, 0.036 (run F, nominal RC: 2.942, 0.546) | `make clock-report` on the extracted final layout at maximum RC, run K |
| scan shift | every chain shifts | 8 chains of 750 flops, 2,285 shift cycles | `make scan-sim`, final netlist, run K |
| four-state reset | no control output unknown after reset | known 300 to 400 clk_core cycles after reset, synthesized and final netlists | `make xprop`, run K |
| shift-mode proof | SCE at 1 on every scan flop and clock gate in shift | 6,054 of 6,054 | `make shift-sce`, final netlist, run K |
| late synchronizers | every bench run passes with synchronizers resolving a cycle late | 30 of 30 (10 runs, 3 seeds) | `make late-sync`, run K |
| timing models | within 5 ps of the block at 24 ports | worst 2.04 ps at slow | `make views-check`, run K |

## Release 1.0

Release 1.0 is commit 5f87a10, built by run K. It is not signed off: run K's
sign-off left three items open, each in `signoff/pending` with its figure,
and the project's clock report misses one domain.

- antenna: 17 nets over the ratio (worst 524.61 on Metal3);
- slack: setup -0.1103 ns at slow in func on one endpoint
  (u_core.g_bank[1].u_bank.owner_out[1] to u_core.u_pass.data[62]);
- electrical: 1,132 slew and 413 capacitance pins over the limits at slow,
  and one clock tree buffer driving 16 pins;
- clk_core insertion 2.905 ns against 2.7 and skew 0.630 ns against 0.6, at
  maximum RC.

Everything else is signed off by the same run: function, equivalence,
structure, crossings, placement, macros, grid, routing, DRC, LVS, power, IR
drop, parasitics, corners, hold, clocks, constraints and exceptions, with
scan shift, four-state reset, the shift-mode proof, the late-synchronizer runs
and the views check passing. `signoff run signoff/tfi.toml --release` was not
run on it, because items are open. The views in views/ are run K's, built
from its final database.

### Building the views

`make views` builds every view of the chip level from the final database
into build/tfi/views/, and `make signoff` builds them before it runs the
sign-off:

| view | file | made by |
|---|---|---|
| layout | tfi.gds | `make gds` (KLayout's def2stream), copied by `make views` |
| abstract | tfi.lef | write_abstract_lef, supply pins on TopMetal1, obstructions on Metal1 to Metal5 |
| timing | tfi_slow.lib, tfi_fast.lib | write_timing_model, one corner a session, sign-off's RC |
| netlist | tfi.v, tfi_power.v | write_verilog, without and with supply pins |
| parasitics | tfi_slow.spef, tfi_fast.spef | extract.tcl, capacitance times 1.12 and 0.88 |
| constraints | tfi_func.sdc, tfi_shift.sdc | each mode's SDC read with the tree built, written flat |

`make views-commit` copies the LEF and the two models into views/, where
sign-off's `rebuilt` check compares them with the ones built, and
`make views-check` compares the models with the block's own timing at 24
ports (doc/integration.rst, Views).

## Status

The flow's extracted timing reads each corner's RC as sign-off does, and
matches it within 5 ps in every mode and corner (run K). The per-lane pass
code and first-symbol flag removed the class of run F's 114 setup misses.
Placement repairs on the stock wire figures and the tree stage and the ECO on
figures scaled to the extraction, because repair on the scaled figures before
routing spread the bank buses over the channels and global route overflowed
in runs G to J (runs/r07). Routing, DRC, LVS and the clock checks are clean.
The open items are listed under Release 1.0, each with its cause and the next
attempt in runs/r07. The CI run (`.ci/run`) covers the function checks, the
flow through placement with the early sign-off, the floorplan check, the
late-synchronizer bench runs and the bad-input cases of the project's own
checks.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | frame format, codes, store, units, clocks, resets, crossings, floorplan, size |
| doc/interface.rst | ports, protocols, registers and the outcome of every reset |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/integration.rst | outline, pins, keep-outs, clocks, resets, scan, power and views for the chip level |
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
