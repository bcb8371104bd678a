# Monaghan-TFI

Monaghan-TFI is the track formatter and C1/C2/C3 interleaver of a helical-scan
instrumentation tape drive controller. It takes 64-bit words of user data from
the buffer manager, stores each frame in a double-buffered store of eight
512 x 64 SRAMs, adds RS(8,6) parity across tracks and RS(32,28) parity down
columns, and streams sync blocks with RS(72,64) parity, a header and a
scrambler to four write heads. It is one flat block, `tfi`, in IHP SG13G2 at
115 MHz on clk_core (slow corner, 1.08 V, 125 C).

Run X2 reads **SIGNOFF PASS** in func and shift, 30 checks passed (frozen,
levels, faults and record not applicable; runs/r12_signoff.txt), and every
one of the project's own scripts passes on it, clk_core's insertion delay
among them (2.409 ns at slow with maximum RC, against 2.7). The RTL was
changed for a core reset that, with clk_ch stopped, held every frame report
and host_ready (commit 34e2218), and the block was laid out again with the
clock tree of run P (run X, commit d4aa16e). Run X's sign-off failed on two
nets over the antenna ratio and one output at 301.4 fF against 300 after the
ECO; run X2 is the ECO of commit 0f19444 (a diode beside an SRAM input over
the ratio, and a third round) on a copy of run X's routed database
(runs/r12). `signoff/pending` is empty. The layout was built in two steps,
so a single `make signoff` of one commit from an empty build folder, and
`signoff run --release`, are still to be run. Release 1.0 (run M) is the
layout of the RTL before commit 18fd8fc.

![routed layout of run X2, clock nets drawn](runs/tfi_routed.png)

## Targets and results

Run X (runs/r12) is `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a
clone of commit d4aa16e beside the project with its own empty build folder.
Run X2 is a copy of run X's build folder beside a clone of commit 0f19444,
whose stages up to the route stage equal d4aa16e's: its ECO (three rounds),
final database, report, GDS and views ran there, its views were committed
(3400897), and `make signoff THREADS=8 SIGNOFF_FLAGS=--record` ran at
commit 5534ecb, whose flow, constraints, RTL and testbench equal 0f19444's.
The RTL is that of commit 34e2218. Function figures are the same sign-off's
checks.

| target | limit | measured | run, commit |
|---|---|---|---|
| frame throughput | 4,864 clk_ch cycles a frame | 4,864 | bench run `workload`, run X2 |
| fill and both passes | within 85% of the frame (9,509 of 11,187 clk_core cycles) | 7,231 cycles (65%) at most over the four back-to-back frames (5,201, 7,231, 5,215, 5,201) | bench run `workload`, run X2 |
| stop-restart run | under 50,000 clk_core cycles, each clock stopped 4 times, half with a reset | 40,660 cycles; clk_host 4, clk_ch 5, clk_reg 4 stops (2 of each without a reset, 2 with the domain's reset, one more clk_ch stop with the core reset); resets host 2, ch 2, reg 2, core 1; 2 frames good, each across a stop of every clock without a reset; 4 cut and flagged | bench run `stop_restart`, printed by `make signoff` (flow/stop_restart.py), run X2 |
| coverage | 90% of lines and branches | 98.8% lines, 98.2% branches | run X2 |
| mutants | 85% of all, 70% in control | 26 of 30 (86.7%), 19 of 20 (95%); request_history[2] stuck at 0 fails under late-resolving synchronizers (`make late-sync-bad`) | run X2 |
| size | about 31,000 instances (planned, corrected in doc/specification.rst, Lanes and size) | 25,944 cells after synthesis, 23,782 logic cells (sign-off's count), 39,914 placed instances, LANES 8 | run X2 |
| die | 3,518,000 to 3,519,000 um2, fixed at RTL freeze | 1533.60 x 2294.46 um (3,518,784 um2), core 1513.44 x 2271.78 um (3.438 mm2) | run X2 (floorplan.tcl since eb96e47) |
| utilization | 52% at the floorplan | 57.5% routed | run X2, `make clock-report` |
| setup at slow, func | 8.695 ns, slack not negative | +0.2049 ns (worst at slow, func) | run X2 |
| hold, recovery, removal | not negative at every corner | met in func and shift at every corner (hold +0.1872 ns slow, +0.1060 typical, +0.0252 fast) | run X2 |
| routing | no violation | none (0 markers after the route stage and after each ECO round) | run X2 |
| antenna | ratio at most 200 | none over (0 after the route stage, 2 after each of the ECO's first two rounds, 0 after its third); run X: 2 over | run X2 |
| DRC, LVS | clean | DRC clean (density not checked); LVS clean | run X2 |
| clocks | built tree, clock slew at typical at most 150 ps, port skew | met (clock slew 92.8 ps, port skew 0.135 ns) | run X2 |
| electrical | Liberty's slew, capacitance and fanout (8) | none over at any corner; run X: 1 pin at 301.4 fF | run X2 |
| sign-off in func and shift | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (frozen, levels, faults, record not applicable) | run X2, runs/r12_signoff.txt |
| power | from the workload, 95% of pins annotated | 40.98 mW (clock 16.32, sequential 15.76, macros 4.77, combinational 4.14); run U 44.03 (clock 19.35) | run X2 |
| static IR drop | 2.5% per rail | 0.12% (1.44 mV) | run X2 |
| skew, insertion delay | 0.6 ns, 2.7 ns in every domain | met: clk_core insertion 2.409 ns, skew 0.335 ns; clk_host 1.784, 0.240; clk_ch 1.117, 0.081; clk_reg 0.862, 0.051; at fast clk_core 1.125, 0.198 (run U 2.883, run M 2.825) | `make clock-report` on the extracted final layout at maximum RC, run X2 |
| scan shift | every chain shifts | 8 chains of 761 and 762 flops, 2,318 shift cycles | `make scan-sim`, final netlist, run X2 |
| four-state reset | no control output unknown after reset | known 300 to 400 clk_core cycles after reset, synthesized and final netlists | `make xprop`, run X2 |
| shift-mode proof | SCE at 1 on every scan flop and clock gate in shift | 6,147 of 6,147 | `make shift-sce`, final netlist, run X2 |
| late synchronizers | every bench run passes with synchronizers resolving a cycle late | 33 of 33 (11 runs, 3 seeds) | `make late-sync`, run X2 |
| timing models | within 5 ps of the block at 24 ports | worst 1.92 ps at slow, 2.21 ps at fast (70 figures) | `make views-check`, run X2 |

The flow's own final timing (`make report`, run X2) reads func setup +0.2049
ns at slow and +2.6678 at fast, hold +0.1872 and +0.0252 ns, against the
sign-off's +0.204865, +2.662651, +0.187153 and +0.025183: at most 5.2 ps
apart (fast setup), within the 25 ps allowed.

## Release 1.0

Release 1.0 is commit aca3364, the layout of the RTL before commit 18fd8fc. Its flow, constraints, RTL and views are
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

Sign-off passes in both modes on run X2, the layout of the RTL of commit
34e2218 with the clock tree of run P. The route stage ended with no marker
after its ten passes and after each of its three antenna rounds. Run P's
tree had failed only at the mouth of the channel of banks 4 and 5 in the
west band, which global placement now holds to 35% density (place.tcl), and
global route's Metal5 capacity is lowered over the two 9 um bank channels in
the route stage and in the ECO. The ECO runs three rounds and gives diodes
to the nets over the antenna ratio, SRAM inputs included. clk_core's
insertion delay is 2.409 ns at slow, so every target of the project's own
scripts is met. The CI run (`.ci/run`) covers the function checks, the flow
through placement with the early sign-off, the floorplan check, the
late-synchronizer bench runs and the bad-input cases of the project's own
checks.

Known weaknesses, not yet mended:

- The ECO reads the routed extraction of a database in which about 500 nets
  share a cell's name (names.tcl renames them only in the final database),
  so OpenSTA warns (STA-1652) on their nodes.
- A core reset within two clk_core cycles after the core acknowledges a
  channel reset can take the channel side's cleared drain toggles as drain
  marks of the frame that was in readout, which could then be reported good
  though cut (reasoned from the RTL, not seen in a run).
- The fault of a fill cut by a protocol error one cycle before the other
  buffer's frame drains (the second way to free both buffers on consecutive
  cycles) needs cycle-exact core timing that the ports do not give, so no
  bench run reaches it; the mend covers it by construction.
- The bench run `reset_core` bounds the reports after a core reset by 71
  clk_host cycles, the interface's figure for the report path after
  rst_host_n, since the interface states none for rst_core_n. Its cases with
  clk_ch stopped take frame A at head 0's symbols 3,400 to 4,200 (so that
  frame B has finished its passes), stop clk_ch before the core reset in
  every case, and draw each range once (one seed).
- The ECO marker repair of commit c102a88 is kept as a patch in eco/earlier
  (base 446ad69), outside make and CI. The address fence over banks 3 and 4
  of runs R and S was never committed; its figures are in runs/r10 (trial
  W) and runs/r11.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | frame format, codes, store, units, clocks, resets, crossings, floorplan, size |
| doc/interface.rst | ports, protocols, registers and the outcome of every reset |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/integration.rst | outline, pins, keep-outs, clocks, resets, scan, power and views for the chip level |
| runs/ | the run table and the record of each run that decided something |
| eco/earlier/ | patches of earlier ECO scripts that the current flow does not use, with the commit each applies to |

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
| `make cts`, `make route`, `make eco`, `make report`, `make gds`, `make views` | clock tree, routing (`ROUTE_ITERATIONS` router passes, 10 by default), the ECO on the routed database in three rounds, final timing from extraction in each mode and corner, GDS, and the views for the chip level |
| `make signoff` | the whole flow, the views and `signoff run signoff/tfi.toml` with the project's own scripts: scan shift, four-state reset, the shift-mode SCE check, the late-synchronizer bench runs, the clock report, the views check and the stop-restart figures; `BUILD=` names another build folder, `SIGNOFF_FLAGS=--record` writes runs/signoff.csv, `THREADS=8` is the count that runs E to N and X used |
| `make scan-sim`, `make xprop`, `make shift-sce`, `make clock-report`, `make late-sync`, `make views-check` | the project's own checks: scan shift through all eight chains, the four-state reset simulation, SCE at logic 1 on every scan flop and clock gate under the shift constraints (the proof behind the shift mode's hold exception), skew, insertion delay and utilization by domain, every bench run with synchronizers that resolve a cycle late, and the timing models against the block |
| `make calibrate CALIBRATE_BUILD=...` | the wire estimates' scale factors (flow/scripts/wire_rc.tcl) from a finished build's extraction |

## RTL freeze

The RTL is frozen at commit 34e2218. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit. Since the first
freeze (commit 7f64080) these changes have been made, each for a failure
that a report or a bench run showed:

| commit | change | reason |
|---|---|---|
| 6cbfd5d | per-lane pass code and first-symbol flag | run F's sign-off setup report |
| 18fd8fc | per-head readout, the fill's single buffer choice, drain marks kept across a core reset | three faults at the ports, each failing a bench run (runs/r11) |
| 3d24c0c | a head starts a frame only with four symbols in its FIFO | `make late-sync` failed at synchronizer seed 3 (runs/r11) |
| 34e2218 | a frame left in readout by a core reset is decided four clk_core cycles after the reset ends | with clk_ch stopped, a core reset held every report and host_ready (bench run `reset_core`, runs/r12) |
