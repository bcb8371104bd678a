# Monaghan-TFI

Monaghan-TFI is the track formatter and C1/C2/C3 interleaver of a helical-scan
instrumentation tape drive controller. It takes 64-bit words of user data from
the buffer manager, stores each frame in a double-buffered store of eight
512 x 64 SRAMs, adds RS(8,6) parity across tracks and RS(32,28) parity down
columns, and streams sync blocks with RS(72,64) parity, a header and a
scrambler to four write heads. It is one flat block, `tfi`, in IHP SG13G2 at
115 MHz on clk_core (slow corner, 1.08 V, 125 C).

The block is not signed off. Run M, one `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a clean checkout into an empty build folder,
reads SIGNOFF PASS in func and shift, and `signoff run signoff/tfi.toml
--release` was run on its build (see Release 1.0). The one open target is
clk_core's insertion delay, 2.825 ns against 2.7 ns in run M. The sign-off
command does not measure it, but the project's own clock report fails on it,
so `make signoff` exits non-zero, and the target stands in
`signoff/pending`. Release 1.1, which is to close it, is not made: run P
(runs/r10) meets it on its routed layout (2.345 ns) but does not route clean.

![routed layout of run M, clock nets drawn](runs/tfi_routed.png)

## Targets and results

Run M (runs/r09) is one `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from
a clean checkout of commit 75db60b into an empty build folder: synthesis to
GDS, the ECO's two rounds, the views, the whole sign-off in both modes and
the project's own scripts in one invocation. Commit 75db60b holds the same
flow, constraints, RTL and views as the release commit. Run M repeats run L
(runs/r08) to the last digit at every stage: the same final timing, the same
views byte for byte and the same sign-off record, so the figures below that
name run L or sign-off L2 are run M's too. Function figures are the same
runs' sign-off checks.

| target | limit | measured | run, commit |
|---|---|---|---|
| frame throughput | 4,864 clk_ch cycles a frame | 4,864 | bench run `workload`, run M (75db60b), as sign-off L2 |
| fill and both passes | within 85% of the frame (9,509 of 11,187 clk_core cycles) | 7,231 cycles (65%) at most over the four back-to-back frames (5,201, 7,231, 5,215, 5,201) | bench run `workload`, commit 2965a72 |
| stop-restart run | under 50,000 clk_core cycles, each clock stopped 4 times, half with a reset | 40,506 cycles; clk_host 4, clk_ch 5, clk_reg 4 stops (2 of each without a reset, 2 with the domain's reset, one more clk_ch stop with the core reset); resets host 2, ch 2, reg 2, core 1; 2 frames good, each across a stop of every clock without a reset; 4 cut and flagged | bench run `stop_restart`, printed by `make signoff` (flow/stop_restart.py), run M (75db60b), as sign-off L2 |
| coverage | 90% of lines and branches | 98.7% lines, 98.1% branches | run M (75db60b), as sign-off L2 |
| mutants | 85% of all, 70% in control | 26 of 30 (86.7%), 19 of 20 (95%); request_history[2] stuck at 0 fails under late-resolving synchronizers (`make late-sync-bad`) | run M (75db60b), as sign-off L2 |
| size | about 31,000 instances (planned, corrected in doc/specification.rst, Lanes and size) | 25,282 cells after synthesis (sign-off's count), 38,920 routed instances without fill cells, LANES 8 | run M (75db60b) |
| die | 3,518,000 to 3,519,000 um2, fixed at RTL freeze | 1533.60 x 2294.46 um (3,518,784 um2), core 1513.44 x 2271.78 um (3.438 mm2) | run M (75db60b) (floorplan.tcl since eb96e47) |
| utilization | 52% at the floorplan | 52.0% at the floorplan, 57.1% routed | run M (75db60b), `make clock-report` |
| setup at slow, func | 8.695 ns, slack not negative | +0.1013 ns (worst at slow, func); run K -0.1103 ns (1 endpoint), run F -0.695 ns (114) | run M (75db60b), as sign-off L2 |
| flow against sign-off | within 25 ps in each mode and corner | at most 13.8 ps (func fast setup 2.6666 against 2.6528 ns, an output port); the other seven figures within 0.1 ps | run M (75db60b), `make report` and its sign-off, as run L |
| hold, recovery, removal | not negative at every corner | met in func and shift at every corner (hold +0.0561 ns slow, +0.0488 typical, +0.0244 fast) | run M (75db60b), as sign-off L2 |
| routing | no violation | none (4 markers after the route stage, 0 after the ECO) | run M (75db60b), as sign-off L2 |
| antenna | ratio at most 200 | none over (run K: 17 nets) | run M (75db60b), as sign-off L2 |
| DRC, LVS | clean | DRC clean; LVS clean | run M (75db60b), as sign-off L2 |
| clocks | built tree, clock slew at typical at most 150 ps, port skew | met | run M (75db60b), as sign-off L2 |
| electrical | Liberty's slew, capacitance and fanout (8) | none over at any corner (worst capacitance 299.6 fF against 300, worst slew 2.29 ns against 2.507, fanout 8); L1: 2 capacitance pins (305.7 and 304.2 fF against 300); run K 1,132 slew, 413 capacitance and 1 fanout pin | run M (75db60b), as sign-off L2 |
| sign-off in func and shift | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (lock, frozen, levels, faults, record not applicable); L1 was SIGNOFF FAIL on stale pending rows and views and two capacitance pins | run M (75db60b), runs/r09_signoff.txt; as sign-off L2 |
| power | from the workload, 95% of pins annotated | 41.16 mW (clock 17.19, sequential 15.27, macros 4.77, combinational 3.92) | run M (75db60b), as sign-off L2 |
| static IR drop | 2.5% per rail | 0.11% (1.35 mV, VSS) | run M (75db60b), as sign-off L2 |
| skew, insertion delay | 0.6 ns, 2.7 ns in every domain | clk_core insertion 2.825 ns (misses 2.7) and skew 0.521 ns; clk_host 1.784, 0.189; clk_ch 1.196, 0.053; clk_reg 0.801, 0.039; at fast clk_core 1.265, 0.239 (run K: 2.905, 0.630 at slow) | `make clock-report` on the extracted final layout at maximum RC, run M (75db60b) |
| scan shift | every chain shifts | 8 chains of 750 and 751 flops, 2,285 shift cycles | `make scan-sim`, final netlist, run M (75db60b) |
| four-state reset | no control output unknown after reset | known 300 to 400 clk_core cycles after reset, synthesized and final netlists | `make xprop`, run M (75db60b) |
| shift-mode proof | SCE at 1 on every scan flop and clock gate in shift | 6,054 of 6,054 | `make shift-sce`, final netlist, run M (75db60b) |
| late synchronizers | every bench run passes with synchronizers resolving a cycle late | 30 of 30 (10 runs, 3 seeds) | `make late-sync`, run M (75db60b) |
| timing models | within 5 ps of the block at 24 ports | worst 1.63 ps at slow, 2.44 ps at fast | `make views-check`, run M (75db60b) |

## Release 1.0

Release 1.0 is commit aca3364. Its flow, constraints, RTL and views are
those of commit 75db60b (aca3364 reverts the tree change of bc97304 and adds
records), and run M is one `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
from a clean checkout of 75db60b into an empty build folder. Its sign-off reads
**SIGNOFF PASS** in func and shift, 29 checks passed (lock, frozen, levels,
faults and record not applicable): function, equivalence, structure,
crossings, placement, macros, grid, routing, antenna, DRC, LVS, electrical,
power, IR drop, parasitics, corners, slack, clocks, constraints, exceptions
and the rebuilt views (runs/r09_signoff.txt). The project's own scripts pass
on it (scan shift through all eight chains, four-state reset, the shift-mode
SCE proof, the late-synchronizer bench runs, the views check and the
stop-restart figures), except the clock report:

- clk_core insertion delay 2.825 ns at slow with maximum RC, against the
  block's target of 2.7 ns (skew 0.521 ns meets 0.6). Every gated and tap
  tree of clk_core ends at 2.70 to 2.74 ns but the pass unit's hold
  registers' (2.825); the trunk's strip nets carry 0.68 pF each, and Metal5
  beside the grid's stripes extracts at about 0.22 fF/um, above the
  0.159 fF/um that the tree was balanced on (runs/r08, runs/r09). A third
  attempt, run N (commit bc97304, reverted), read 2.391 ns (skew 0.437 ns)
  on its final layout, but its routing did not finish: 12 router markers,
  Metal5 shorts between bank read buses in the 9 um channel between banks 5
  and 6 (runs/r09). A fourth, run P (commits 446ad69 and c102a88,
  reverted), lowered global route's Metal5 capacity in those channels and
  read 2.345 ns (skew 0.411 ns) on its routed layout before the ECO, but
  left router markers at the mouth of the channel of banks 4 and 5 in the
  west band (287 after the route stage, 60 after the ECO's first router call, 88 and 117 after new guides for their nets; runs/r10). The target stands in `signoff/pending`.

`signoff run signoff/tfi.toml --release` on run M's build, at the release
commit aca3364: **SIGNOFF PASS**, 30 checks passed, record 42 of 42
(runs/r09_release.txt). Its DRC notes that the kit's extra rules were not
run for a release of over 10,000 cells and that density was not checked:
metal and active density is not signed off. The views in views/ are run M's (equal byte
for byte to run L's), built from its final database after the ECO's second
round.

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

Sign-off passes in both modes on run M, the clean run of the release
commit (runs/r09), and on run L (runs/r08), which it repeats. The drivers of the long
bank buses are made stronger where they stand, at placement, after global
route and in the ECO, which took run K's 1,132 slew and 413 capacitance
misses to none without spreading buffers over the channels. Clock nets are
routed on Metal4 and Metal5 and the clock gates hang on branches by channel,
which brought clk_core's skew within 0.6 ns;
its insertion delay is the one target still missed. The route stage repeats
its antenna round until no net is over, and the ECO locks unchanged cells
in legalization and runs in two rounds. The flow's extracted timing matches
sign-off's within 14 ps in every mode and corner. The CI run (`.ci/run`)
covers the function checks, the flow through placement with the early
sign-off, the floorplan check, the late-synchronizer bench runs and the
bad-input cases of the project's own checks.

Known weaknesses, not yet mended: the ECO reads the routed extraction of a
database in which about 500 nets share a cell's name (names.tcl renames
them only in the final database), so OpenSTA warns (STA-1652) on their
nodes; a trial that renamed them first read the same 63 misses and the same
worst slack, so run L's figures did not change. The tree changes of commit
bc97304 (flat trees for wide clock gates, a buffer per half strip, root and
clock mux by the west strip, clock layers calibrated on run L) took clk_core's
insertion to 2.391 ns on run N's final layout, but left Metal5 shorts in
the 9 um channel between banks 5 and 6 that neither the route stage nor the
ECO cleared (runs/r09). Run P put them back with global route's Metal5
capacity lowered in the two 9 um channels, and those channels then routed
clean; but its antenna rounds left 287 markers at the mouth of the channel
of banks 4 and 5 in the west band, where the address fence leaves the west
band's cells for those banks 53 um of height beside the strip, and the ECO,
which now also repairs the route stage's markers with new guides for their
nets (commit c102a88), took them to 60 and, with new guides for those nets, back up to 88 and 117. Both commits are reverted on main, whose
flow builds Release 1.0's layout (run M). The next attempt moves the
address fence off the channel mouths (trial W: the mouth's densest bin 101%
at placement against 117%; its route stage stopped on EST-0104 in the
repair after global route, not yet understood) (runs/r10).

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
| `make cts`, `make route`, `make eco`, `make report`, `make gds`, `make views` | clock tree, routing (`ROUTE_ITERATIONS` router passes, 10 by default), the ECO on the routed database in two rounds, final timing from extraction in each mode and corner, GDS, and the views for the chip level |
| `make signoff` | the whole flow, the views and `signoff run signoff/tfi.toml` with the project's own scripts: scan shift, four-state reset, the shift-mode SCE check, the late-synchronizer bench runs, the clock report, the views check and the stop-restart figures; `BUILD=` names another build folder, `SIGNOFF_FLAGS=--record` writes runs/signoff.csv, `THREADS=8` is the count that runs E to N used |
| `make scan-sim`, `make xprop`, `make shift-sce`, `make clock-report`, `make late-sync`, `make views-check` | the project's own checks: scan shift through all eight chains, the four-state reset simulation, SCE at logic 1 on every scan flop and clock gate under the shift constraints (the proof behind the shift mode's hold exception), skew, insertion delay and utilization by domain, every bench run with synchronizers that resolve a cycle late, and the timing models against the block |
| `make calibrate CALIBRATE_BUILD=...` | the wire estimates' scale factors (flow/scripts/wire_rc.tcl) from a finished build's extraction |

## RTL freeze

The RTL is frozen at commit 18fd8fc. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit. Since the first
freeze (commit 7f64080) two changes have been made: the per-lane pass code
and first-symbol flag (commit 6cbfd5d), for run F's sign-off setup report,
and the per-head readout, the fill's single buffer choice and the drain
marks kept across a core reset (commit 18fd8fc), for three faults at the
ports, each shown by a bench run that fails on the RTL before it.
