r05: write data from flops, balanced clk_core tree, first routed run
====================================================================

Starting point: the r04 clock tree, whose global route after the tree missed
setup by 1.12 ns on the write-data select and whose clk_core skew was
0.708 ns.

Write-data select (RTL, commit 7f64080)
---------------------------------------

The tool's lines (route stage of r04, global route after repair)::

  worst slack max -1.118
  worst   ... u_core.u_addr_gen.pass_write_index[1]$_DFFE_PN0P_/Q -> u_core.g_bank[7].u_bank.write_data_q[17]$_DFF_P_/D

With Metal2 held back for pin access (global-route adjustments 0.65, 0.5 and
0.15 on Metal2, Metal3 and above) the same path read -6.877 ns.

Diagnosis: the 2-bit pass write index, a register of the address generator,
chose one byte of each lane's parity hold register through 64 selectors, and
the 64 outputs fanned out to all eight banks. The pass engine's hold
registers lie over 1,470 um of the west band (y 798 to 2,268 um, read from
3_place.odb), so the path crossed the die twice.

Fix: each lane's hold register shifts up one symbol on every granted pass
write, so the symbol to write is always its upper byte and the write data
leaves straight from flops. The ten bench runs pass with the same figures
(frame_channel_cycles 4864, phase_cycles 5216, stop-restart 37,285 cycles);
coverage 98.7% lines, 98.1% branches; mutants 26 of 30 and 19 of 20 in
control logic, the same five survivors as runs/r02 (``signoff run --only
design,bench`` and ``--only mutants,coverage`` at commit 7f64080).

Synthesis then gave 25,263 cells (8 macros), and the floorplan a core of
1513.44 x 2271.78 um at 52.0% (floorplan log).

Placement (commit 7f64080)
--------------------------

::

  == repair_timing
  worst slack max 0.320
  tns max 0.0
  arbitration    2.909  u_core.u_addr_gen.pass_c2$_DFFE_PN0P_/Q -> u_core.g_bank[4].u_bank.address_q[6]$_DFF_P_/D

Global route of the placement (``make congestion``): overflow 0 on every
layer, 4,526,409 um of wire, setup WNS -0.871 ns with ideal clocks (the
arbitration path from u_core.u_addr_gen.ro_count into the host FIFO's read
pointer). The write-data select no longer appears among the worst paths.

clk_core balance (commit 225c7ce)
---------------------------------

The own clock report on the tree's database gave clk_core 0.709 ns of skew
over 4,350 sinks. The arrivals at the slow corner, estimated from placement,
ran from 2.563 ns (bank 7's gated address registers) through 2.796 (1%),
2.975 (median) and 3.275 (99%) to 3.285 ns (the head FIFOs' storage), so the
miss came from a few gated leaves at the column's ends, not from the tree as a
whole.

Fix: after the tree, each leaf net whose sinks lead the latest sink by more
than 0.45 ns gets an sg13g2_buf_4 at the centre of its loads, up to three in
a row, with the latest sink as the tree left it as the reference::

  clock balance: clk_core sinks 2.563 to 3.285 ns after the tree
  clock balance: round 1, 94 leaf nets lead the latest sink by over 0.45 ns
  clock balance: round 2, 3 leaf nets lead the latest sink by over 0.45 ns
  clock balance: round 3, 1 leaf nets lead the latest sink by over 0.45 ns
  clock balance: clk_core sinks 2.836 to 3.285 ns after balancing

A first version, which took the latest sink again after each round and put
an sg13g2_buf_2 wherever the tool chose, raised the latest sink to 3.507 ns
and buffered 845 leaf nets in its second round; it was stopped. After the
balance, repair gave setup +0.056 ns and hold +0.049 ns (1,315 hold
buffers), and ``make clock-report`` on 4_cts.odb::

  ok   clk_core       sinks  4350  insertion 2.437 ns  skew 0.535 ns
  ok   clk_host       sinks  1357  insertion 1.324 ns  skew 0.127 ns
  ok   clk_ch         sinks   161  insertion 0.988 ns  skew 0.002 ns
  ok   clk_reg        sinks   130  insertion 0.628 ns  skew 0.001 ns
  utilization 56.3% of a 1513 x 2272 um core

Global route after the tree
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - global-route adjustments
     - WNS before / after repair (ns)
     - overflow
     - wire (um)
   * - A
     - unbalanced (r04's tree script)
     - 0.25 on Metal2 to Metal5
     - -1.146 / -0.539
     - 0
     - about 5.0 million
   * - B
     - balanced
     - 0.25 on Metal2 to Metal5
     - -0.827 / -0.733
     - 0
     - 4,988,887
   * - C
     - balanced
     - 0.65, 0.5, 0.15 (Metal2, Metal3, above)
     - -6.985 / stopped
     - 837
     - stopped

Run C held Metal2 back for pin access, as recommended for IHP at size, but
here the banks' read data then detoured (worst path
u_core.g_bank[6].u_bank.read_data[9] into the readout slots at -6.985 ns),
so 0.25 stays. After repair the worst paths of A and B are the arbitration
paths from the address generator and the fill queue into the host FIFO's read
pointer, the banks' address registers and a bank's data clock gate; these are
global-route estimates, which read worse than extraction.

Detailed routing
----------------

Runs A and B routed with the router's default of 64 passes. The router's
violations after each pass (A ran 35 passes, B 29, before both were stopped
at 39 and 51 violations, after 3 h 45 min and 3 h 30 min):

.. list-table::
   :header-rows: 1

   * - run
     - passes 0 to 4
     - passes 5 to 9
     - passes 10 to 14
     - passes 15 to 20
   * - A
     - 31,431; 15,911; 15,876; 3,219; 1,775
     - 1,588; 1,302; 1,168; 905; 696
     - 610; 254; 237; 221; 157
     - 155; 146; 146; 121; 106; 106
   * - B
     - 30,308; 15,594; 15,206; 2,683; 1,365
     - 1,061; 753; 652; 633; 592
     - 423; 298; 225; 192; 187
     - 179; 171; 171; 146; 131; 106

From the fifth pass on, each pass took 3.5 to 12 minutes with cpu time equal
to elapsed time at 8 threads: the router spent them on a few regions one
worker at a time. The residue is Metal2 shorts and spacing (at pass 16 of
A: Metal2 43 spacing and 80 shorts, Metal3 4 and 13, Metal4 1 and 4).

Markers after each pass (``-drc_report_iter_step 1`` in run D below) place
the residue: of the 1,061 violations after pass 5, 960 lie in the south
band's west corner (x 0 to 400 um, y 0 to 200 um), where the register block,
the reset synchronizers and the register-port pins share a fence of 36 rows,
and 97 at x 200 to 400 um, y 1,400 to 1,600 um in the west band beside bank 5.
The south band's fence is too dense for its pins and nets; it is the
floorplan's next change.

Run D: bounded routing, ECO, GDS and the whole sign-off
--------------------------------------------------------

Run D (commits 9fdbf47 to c23ad53, build folder of its own) repeats B's
route stage with ``ROUTE_ITERATIONS=5`` and the ECO stage, so that the
whole chain runs to GDS and sign-off. Its global route matched B's exactly
(-0.827 / -0.733 ns). The router stopped after its passes with 1,061
violations; antenna repair before routing inserted 752 diodes and jumpers in
five rounds, and check_antennas found 81 nets still over the ratio after
routing (the second antenna round runs only on a clean route).

ECO, on the SPEF of the routed database::

  eco: before, setup -1.362 ns, hold -0.020 ns
      final |  0 | 27 | 0 | 0 | 0 | +0.0% | 0.023 | -15.4 | 0.0 | 0 | (setup, on estimates)
      final |  0 |  6 |  0 | +0.0% |  0.030 | 0.000 | (hold)
  eco: 245 nets touched, 169 wires removed
  eco: 808 router violations left

The first ECO attempts stopped on GRT-0116 (incremental global route
congested: the new session had no layer adjustment) and on DRT-1010
(extraction inside the session had changed the wires); extract.tcl and the
layer settings fixed both (commit c23ad53). The 808 markers left lie where
the route's did: 745 in the south-west corner, 61 beside bank 5.

names.tcl renamed 89 nets that insert_buffer had named like their buffers
(clock_balanceN): sign-off's first run could not read the final netlist
(yosys: ``Cannot add cell `\clock_balance16608' because a signal with the
same name was already created``).

Final timing from the extracted layout (``make report``, run D)::

  timing func  slow setup   -0.835  u_regs.access_rdata[12]$_SDFFCE_PN0P_/D
  timing func  slow hold     0.071  u_core.g_bank[2].u_bank.u_sram.u_macro/A_DIN[24]
  timing func  fast setup    2.739  u_core.g_bank[6].u_bank.address_q[3]$_DFF_P_/SCD
  timing func  fast hold     0.031  u_core.g_head[0].u_head.parity[4]$_DFF_PN0_/SCD
  timing shift slow setup   12.484  u_reset_sync_list.stage1$_DFF_PN0_/SCD
  timing shift slow hold    -3.742  u_reg_clear_core.u_peer_sync.stage1[0]$_DFF_PN0_/D
  timing shift fast setup   15.021  u_reset_sync_list.stage1$_DFF_PN0_/SCD
  timing shift fast hold    -2.928  u_reg_clear_core.u_peer_sync.stage1[0]$_DFF_PN0_/D

The setup misses in func (eight endpoints, TNS -2.80 ns in the flow's own
session) all end in u_regs, in the congested south-west corner: register
address to read data, and the request synchronizer to the interrupt status
and scratch registers. The hold misses in shift run from one domain's
register into another domain's functional D pin: in shift every domain is
clocked from clk_test, clk_core's tree is 2 to 3 ns longer than clk_reg's,
and the kit's scan flop times its D pin whatever SCE holds.

Own clock report on the final layout (``make clock-report``, final SPEF)::

  FAIL clk_core       sinks  4350  insertion 4.235 ns  skew 1.073 ns
  ok   clk_host       sinks  1357  insertion 1.797 ns  skew 0.233 ns
  ok   clk_ch         sinks   161  insertion 1.250 ns  skew 0.055 ns
  ok   clk_reg        sinks   130  insertion 0.782 ns  skew 0.062 ns
  utilization 56.6% of a 1513 x 2272 um core

clk_core's insertion rose from 2.437 ns on placement estimates to 4.235 ns
extracted, and its skew from 0.535 to 1.073 ns; clk_host's from 1.324 to
1.797 ns. The platform's wire estimate is far lighter than the extracted
clock wires, which the tree then meets unprepared: the same gap shows in
sign-off's electrical check (bank read-data registers driving up to 886 fF
against 300, 1,241 pins over the slew limit at slow). Calibrating the
estimate against the extraction, and a non-default rule on upper layers for
the trunk, are the next changes for the tree.

Scan shift on the final netlist (``make scan-sim``): all eight chains shift
(749, 749, 749, 748, 748, 748, 748, 748 flops, 2,279 shift cycles).
Four-state reset (``make xprop``): every control output known 300 to 400
clk_core cycles after reset on the synthesized and the final netlists.

Die: 1533.60 x 2294.46 um (3.519 mm2), core 1513.44 x 2271.78 um
(3.438 mm2) at 52.0% starting utilization; 161,374 instances in the final
DEF, 123,059 of them fill cells.

Sign-off of run D
-----------------

``signoff run signoff/tfi.toml -j 8 -D build=build/tfi_d``, on the layout
after names.tcl. Its lines, with the pending rows of that time (rows for
checks that now pass were removed from ``signoff/pending`` during the run, so
this run printed FAIL for them: "nothing fails under the pending row")::

  PASS  lock, design, size, placement, grid, bench, coverage, constrained,
        exceptions, sdc, mutants
  pass  structure, equiv, crossings, parasitics, corners, power, macros,
        gatesim, ir, rtl (every item but the stale pending row)
  OPEN  antenna      83 nets break an antenna rule (worst ratio 246.84, at most 200)
  OPEN  electrical   1 of 19 items; slew at slow 1,241 pins over (worst 5.957 ns
                     at most 2.507), capacitance 412 pins over (886.1 fF, at most 300),
                     fanout 3 pins (clkbuf_0_reg_clk 16, at most 8)
  OPEN  slack        31 of 36 items; recovery/func/slow -0.5214 ns (21 endpoints),
                     setup/func/slow -1.6827 ns (169 endpoints, 55.11 ns in all),
                     hold/shift -2.5527 ns slow, -1.7126 typ, -1.2328 fast
  OPEN  clocks       26 of 28 items; clock slew 480.07 ps (at most 150) at typical,
                     u_core.g_bank[6].u_bank.write_q CLK, 21 pins
  OPEN  routing      4 of 14 items; Metal2 355 shorts and 178 spacing, Metal3 83
                     and 36, Metal4 65 and 41, Metal5 13 and 2, Via4 1; 182 shorts
  OPEN  lvs          8 of 10 items; 41 shorts (the router's), and 4 faults at
                     the R0 banks' edge: a wire touches the macro's inner Metal1
                     at x 767.06 um, y 404.57, 945.11, 1508.33 and 2048.87 um

Power and drop (the ir step's report): 40.4 mW in all from the workload on
the final netlist with every pin annotated; static drop 0.31% on VDD and
1.50% on VSS, within 2.5%. gatesim passed on the final netlist, and the final
netlist is equal to the RTL (equiv, rtl) with scan_en and test_mode at 0.

DRC (the kit's main and extra rules, 1,916 s): 7,952 markers over 12 rules:
M1.b 2,072, NW.d 1,593, pSD.c 1,058, M1.e 1,032, NW.b1 532, M2.b 107, M3.b 20,
M4.b 20, M2.a 6, Cnt.c 2, M5.b 1, V4.a 1. The Metal1, n-well and p-implant
markers stand along the banks' long edges (for instance x 767 to 1,150 um at
y 404, 1,168, 1,508 and 1,709 um), where rows of cells abut a macro with no
vertical halo (cut_rows -halo_width_y 0); the same edges carry LVS's four
faults. The metal spacing markers above Metal1 are the router's residue. The
whole run's verdict was SIGNOFF FAIL: 12 passed; failed gatesim, equiv, rtl,
structure, crossings, macros, power, ir, corners and parasitics, each only on
its stale pending row; open routing, antenna, drc, lvs, slack, clocks,
electrical and record. Its figures: die 3,518,784 um2, core 3,438,203 um2,
cells 745,312 um2, macros 1,200,819 um2, utilization 56.6%, power 40.43 mW
(clock 16.40, sequential 15.72, macros 4.77, combinational 3.54, leakage
0.014), drop 1.50% (18.0 mV), setup slack at slow -1.683 ns, hold in func
+0.067 / +0.063 / +0.021 ns at slow, typical and fast.

What follows (for the next run): a vertical halo of cells at the banks' long
edges (rows cut a row or more from each macro), which the DRC and LVS
markers at the macros' edges call for; a larger or second south-band fence
for the register block and its pins; the wire estimate calibrated against extraction
and repair_design after the tree, which the electrical and clock-slew misses
call for; in shift, the functional D pins across domains either timed away by
an exception with a written proof or met by the tree; and the router's full
passes once the south-west corner routes.
