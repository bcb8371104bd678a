r07: closure by class, runs G to K
==================================

Starting point: run F (runs/r06), SIGNOFF FAIL with the routing spot, 17
antenna nets, 12 DRC markers, 3 LVS shorts, setup -0.695 ns, one shift hold
miss, clock slew 323 ps at typical, and 1,188 slew and 381 capacitance pins
at slow. Each class below was diagnosed on run F's databases with short
OpenROAD sessions, and each fix was judged at placement, at the tree or at
global route on trial layouts (7a to 7f in runs/README.rst). Runs G to K are
each one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout into an empty build folder. G to J were stopped in the route stage
because global route overflowed (section 6), and K, from commit 5f87a10, is
the run this record ends with.

1. Correlation
--------------

Sign-off extracts with the flow's own rules and then times the slow corner
with every capacitance times 1.12 and the fast one times 0.88 (the SPEF's
``*C_UNIT``); resistances are the technology LEF's in both. The flow's nominal
SPEF of run F equals sign-off's typical one, date line aside. The flow had
read that nominal SPEF at both corners, so every repair aimed at typical RC.

extract.tcl now writes a slow and a fast copy of each SPEF with the scaled
unit. The ECO reads them by corner, and the final report times each mode and
corner in a session of its own: with both corners in one session, the shift
mode's generated clocks mixed the corners' latencies (slow setup 13.612 ns
against sign-off's 14.961). On run F's final layout (worst slack, ns)::

  mode  corner check   flow, nominal   flow, by corner   sign-off   difference
  func  slow   setup     -0.040          -0.6946          -0.6946      0
  func  slow   hold       0.005           0.0242           0.0242      0
  func  fast   setup      2.835           2.8484           2.8657     17 ps
  func  fast   hold       0.020           0.0154           0.0154      0
  shift slow   setup     14.026          14.9610          14.961       0
  shift slow   hold       0.005           0.0242           0.0242      0
  shift fast   setup     15.982          17.1221          17.1221      0
  shift fast   hold      -0.022          -0.0170          -0.0015     15.5 ps

The two differences left are under the 25 ps target. The fast setup figure
is an output port (host_done), which sign-off reports as output_setup; the
fast shift hold is the host_data[21] input path, where the reference pin of
the input budget (at_mean_arrival) is chosen in each session. Run K, its own final report against its sign-off::

  mode  corner check   flow (make report)   sign-off   difference
  func  slow   setup     -0.1103             -0.1103      0
  func  slow   hold       0.0286              0.0286      0
  func  fast   setup      2.6591              2.6541      5 ps
  func  fast   hold       0.0344              0.0344      0
  shift slow   setup     16.3212             16.3212      0
  shift slow   hold       0.0286              0.0286      0
  shift fast   setup     17.4822             17.4822      0
  shift fast   hold       0.0344              0.0344      0

Wire estimates. flow/calibrate.py compares the placement and global-route
estimates of run F's final layout (flow/scripts/calibrate.tcl) with its
extraction at maximum RC, summed over the nets both carry::

  estimate        nets     capacitance   resistance
  placement       36,795   x 1.472       x 1.087      signal nets
  global route    36,795   x 1.173       x 0.992
  placement        1,314   x 1.260       x 1.070      clock nets
  global route     1,314   x 0.960       x 0.910

load.tcl scales the platform's signal wire RC and each layer's RC by these
factors (flow/scripts/wire_rc.tcl, generated; ``make calibrate`` makes it
again from a finished build). The placement estimate gives clock nets the
signal figures: with the scaled ones, a trial tree read its latest sink at
3.198 ns against 2.871 ns with the stock ones, and run F's tree had read
2.945 ns at placement against 2.942 ns extracted. The tree is therefore built
and balanced on the stock figures (cts.tcl). The placement stage, too, went
back to the stock figures (section 6), so the scaled ones serve the timing
repair after the tree, at global route and in the ECO.

2. Electrical
-------------

Run F's worst pins were the banks' read registers (g_bank[3].read_data[27]
drove 956 fF against 300) and buffers of the bank buses with slews up to
6.3 ns. repair_design had run once, at placement, on an estimate 47% under
the extraction, and the legalizer had moved its buffers up to 494 um, off the
macro column where the steiner points put them. On trial 7a, with the scaled
estimate and 20% margins, the pins over the limits after placement fell to
312 slew and 164 capacitance, mostly bank read registers whose buffers had
again been legalized far away.

Trial 7b buffered every net that crosses a column edge inside its pair
channel (1,562 buffers) before repair_design: 2 slew and 2 capacitance pins
after placement, and setup +0.199 ns after repair_timing. Global route then
overflowed by 18,606 (usage 35.4% against run E's 28.8%): 317 of the buffers
had been legalized outside the channels, and their nets crossed the banks,
where the grid leaves no horizontal track. The exits were dropped. repair_design
now also runs after the tree (20% margins) and at global route (10%), on the
scaled estimate. That made it worse: those buffers, too, stood at steiner
points over the banks and were legalized into other channels, and global
route after the tree overflowed by 3,357 to 4,622 in runs G, H and I
(section 6). repair_design now runs at placement only, with 20% margins, on
the stock estimate (section 6), and the lockup latches, whose outputs may cross the block
to the next domain's flop, each drive through a sg13g2_buf_8 (chain 7's latch
drove 520 fF with a 3.1 ns slew and missed func setup by 1.74 ns on trial
7e; +1.111 ns with the buffer).

Run K: 25 slew and 61 capacitance pins over the limits after repair_design
at placement (stock estimate), 615 and 302 on the scaled global-route
estimate after the route stage's repair, which mends timing only, and at
sign-off 1,132 slew and 413 capacitance pins at slow (run F: 1,188 and 381),
the worst a bank read register driving 817 fF (run F: 956 fF). One pin is
over the fanout limit: the first buffer of head 0's gated parity tree drives
16 (clkbuf_0_u_core.g_head[0].u_head.parity_clk), which the tree builder
made; the trunk's branches, 21 and 18 in run F, are within it. The
electrical class stays open: each repair that reached these pins before
routing also spread the bank buses over the channels, so the next attempt is
a repair whose buffers are placed by the buses' channels, not by the steiner
points.

3. Clock tree
-------------

(a) Fanout. A branch took all the gates of its half of the strip and drove 21
and 18 pins. Beyond four, the gates now hang in groups of at most eight on
gate branches beside the branch, at the same depth (trunk.tcl); each strip
end drives at most seven.

(b) Slew. Bank 6's write register sat 490 um from the other sinks of its
gated tree and read 323 ps at typical against 150 (0.42 ns at slow, on a
sg13g2_buf_8 with 330 fF of wire). Clock pins over 0.22 ns at slow (about
110 ps at typical) now get a buffer beside them, one for each group within
60 um.

(c) Insertion. The path to the latest sink of trial 7a, traced pin by pin::

  clk_core port buffer (new)     0.138 ns
  mux input, after 825 um        0.224
  mux output                     0.500
  trunk root                     0.686
  strip end                      0.919  (0.35 ns of the 413 um wire to it)
  gate branch                    1.287
  nine delay buffers             2.293
  clock gate, tree               2.832

Without the port buffer the mux output had come 0.45 ns after the port. The
delay chains then pad every early tap and gate up to the latest sink; the
first round now counts 0.12 ns a buffer and later rounds top up, because
run F's chains overshot the mark by up to 0.17 ns. Moving each clock gate to
the centre of its registers (trial 7c) put the bank gates between channels
and raised the latest sink to 3.190 ns; without it (trial 7d) the tree read
2.496 to 2.716 ns on the stock estimate, and runs G to I 2.560 to 2.855 ns.

Run K's tree: no clock pin over 0.22 ns at slow after the tree, and
sign-off's clock checks pass (clock slew at typical within 150 ps on every
pin, port skew in every mode and corner; run F: 323 ps on 3 pins).
The project's clock report on the final layout at maximum RC (make
clock-report, which now reads the slow SPEF)::

  domain    sinks   insertion   skew
  clk_core  4,365   2.905 ns    0.630 ns   over both targets (2.7, 0.6)
  clk_host  1,357   1.881       0.190
  clk_ch      161   1.241       0.051
  clk_reg     130   0.813       0.036

Run F read 2.942 ns and 0.546 ns on the nominal RC. Insertion and skew stay
open: the port buffer and the lighter padding took about 0.2 ns off the
estimate, and maximum RC puts most of it back. The next attempts are a second
buffer on the 825 um port wire and the root net, and padding toward the
taps' mean rather than the latest sink.

4. Setup
--------

All 114 failing endpoints of run F ran from u_core.u_addr_gen.pass_c2 into
the lanes' parity registers: one flag selected the C2 or C3 update of 256
parity flops across the west band, inside the one-cycle parity loop. Trial 7a
showed the same class from u_core.u_pass.first4, the first-symbol flag
(-1.223 ns after placement). Each lane now registers both in flops of its own
(commit 6cbfd5d, which names sign-off's report); the bench, coverage and
mutants pass as before, and synthesis gives 25,290 cells.

Run K: +0.337 ns after placement, +0.054 ns after the tree and +0.077 ns
after the route stage's repair on the scaled global-route estimate, where
the same estimate read -5.037 ns before it. Extracted at maximum RC, the
routed layout read -0.277 ns before the ECO, and the final layout -0.1103 ns
in the flow's report and at sign-off alike: one endpoint of 12,661,
u_core.g_bank[1].u_bank.owner_out[1] to u_core.u_pass.data[62], a bank's
owner flag into the pass engine's read word. No pass_c2 or first4 path is
among the endpoints under 0.3 ns. Setup stays open by one path.

5. Hold in shift
----------------

host_data[21] to u_host_port.word_data[21]/D missed by 1.5 ps at fast: the
shift budget's minimum input delay is 0, the func budget's 1.0 ns, and hold
was repaired in func only. Every hold repair (after the tree, at global route,
in the ECO) now sets the host inputs' minimum delay to 0 against the same
reference for the repair (repair_hold in summary.tcl) and reads the SDC again
after it. No exception was widened.

Run K: hold met in both modes at every corner. The final report reads
+0.0286 ns at slow and +0.0344 ns at fast in func and in shift (run F:
-0.0015 ns at fast in shift).

6. Routing, DRC and LVS
-----------------------

Run F's 29 router markers, 12 DRC markers and 3 LVS shorts lay at x 330 to
340 um, y 1,508 to 1,512 um, and 303 of run E's 326 markers after the first
route lay within x 300 to 350 um, y 1,450 to 1,550 um: the mouth of the pair
channel of banks 4 and 5 in the west band. Cell area in 20 um bins of run F's
final layout there::

  y \ x    240    260    280    300    320    340 (strip)
  1540     56%    90%    91%   126%    82%     6%
  1520     90%    66%    85%   102%    65%    15%
  1500     84%   103%   100%    73%    73%    16%
  1460    103%    92%   127%    99%    73%    18%

against about 60% elsewhere in the band, with 150 to 208 pins a bin. The
cells are the lanes' read-data select logic (a221oi, o21ai), the fill entries
and repair buffers of the bank read buses, which the legalizer packed against
the strip where the buses leave the channel. Cells in a 40 um bin over 80%
now get a site of padding each side and are legalized again, up to three
times, after repair_timing at placement (spread_dense_bins): the densest 40 um
bin goes from 117% to 101%. Run G spread before repair_timing at 85% and
ended its placement at 3.02 m of half-perimeter wire against 2.80 m on trial
7a; spreading after the tree as well was dropped with trial 7c.

Global route then became the binding problem. Runs G, H and I overflowed by
3,357, 3,311 and 4,622 after the tree, with 6.4 to 6.7 m of wire against run
E's 4.9 m and no overflow. The markers lay over the banks, where the grid
leaves no horizontal track (capacity 0), around the channel of banks 4 and 5.
The nets there were bank buses and their buffers, for example
(run I's 4_cts.odb)::

  bank_read_data[410]   bank 6 read register (681, 1917) -> repair buffer (702, 1470)
  net15062              repair buffer (927, 1470) -> bank 7 A_DIN[41] (375, 2049)
  bank_read_data[481]   bank 7 read register (817, 2026) -> inverter (838, 1459)

In runs G and H, 15 of bank 6's and 29 of bank 7's registers had also drifted
to that channel. Run I moved every bank register into the channel its bank's
pins face after global placement (92 moved), and still overflowed by 4,622:
its placement alone left 269 congestion markers, the tree stage without
repair_design 447 (trial 7e), and the tree stage as run I had it 4,622. The
repair buffers of the tree stage were the first cause, and repair_design now
runs at placement only. Run J, with that change, still overflowed by 575
with 6.48 m of wire: its placement, repaired on the scaled estimate, had
3.12 m of half-perimeter wire. Trial 7f, the same commit with the stock
figures at placement, had 2.91 m, +0.337 ns after placement and +0.054 ns
after the tree, and routed globally without a congestion marker. Placement
therefore repairs on the stock figures (commit 5f87a10), which brings back
the electrical misses that the scaled estimate had removed at placement
(section 2).

The router gets 10 passes in place of 5 (ROUTE_ITERATIONS); the later passes
work only where markers are left.

Run K: global route without overflow (4.93 m of wire, 28.99% of the
resources), and 37 router violations after 10 passes (run E: 218 after 5),
all at x 300 to 350 um, y 1,450 to 1,550 um, the mouth of the channel of
banks 4 and 5 again (27 spacing, 10 shorts). After the antenna round's
second route 83 were left, and the ECO's route ended with none. Sign-off's
routing check and LVS pass (run F: 29 markers and 3 shorts). KLayout's DRC is clean (run F: 12 markers). Those three checks failed in
run K only on the pending rows that run F had left for them.

7. Antennas
-----------

Run F's 17 nets over the ratio were rerouted by the ECO, which had no antenna
round (with one, the router refused the ECO's guides, DRT-0352). The route
stage's second antenna round now keeps the 30% margin of the first, and the
ECO puts an sg13g2_antennanp beside every gate of each touched net over
150 um before it routes them again.

The ECO of this commit was tried on run F's routed database (5_route.odb of
run E), extracted at each corner's RC: setup -1.562 ns before it, 1,027
diodes on 171 touched nets, 830 nets touched, and the router ended with no
violation, but check_antennas then found 26 nets over the ratio against run
F's 17, so the diodes by the gates did not serve.

Run K: 81 nets over the ratio after the first detailed route, 15 after the
route stage's antenna round, and 17 at sign-off after the ECO, which put 157
diodes on 46 touched nets (worst ratio 524.61 on Metal3, _07734_ at
_30485_/A1). The class stays open.

8. The clean run
----------------

Run K, one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of 5f87a10 into an empty build folder, ran every stage, the views,
the whole sign-off in both modes and the project's own scripts (log excerpt
in runs/r07_signoff.txt, figures in runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - class
     - run F
     - run K
   * - correlation, flow against sign-off
     - up to 655 ps (nominal RC)
     - at most 5 ps in every mode and corner
   * - setup at slow, func
     - -0.695 ns, 114 endpoints
     - -0.1103 ns, 1 endpoint
   * - hold
     - -0.0015 ns at fast in shift
     - met everywhere
   * - router markers, DRC, LVS
     - 29, 12, 3 shorts
     - 0, 0, clean
   * - antenna
     - 17 nets
     - 17 nets
   * - clock slew at typical
     - 323 ps on 3 pins
     - met (80 ps worst)
   * - slew, capacitance, fanout at slow
     - 1,188, 381, 2 trunk branches
     - 1,132, 413, 1 tree buffer
   * - clk_core insertion, skew (own report)
     - 2.942 ns, 0.546 ns (nominal RC)
     - 2.905 ns, 0.630 ns (maximum RC)

Sign-off's verdict was SIGNOFF FAIL, 21 checks passed. routing, drc, lvs and
clocks failed only because their pending rows had nothing left to cover,
and rebuilt failed because the committed views were run F's; the views are
now run K's, and ``signoff run --only rebuilt`` on run K's build passes 3 of
3. Open: antenna, slack and electrical (signoff/pending), and the own clock
report. Scan shift (8 chains of 750 flops, 2,285 cycles), four-state reset,
the SCE proof (6,054 of 6,054), the late-synchronizer runs (30 of 30), the
views check (worst 2.04 ps at slow) and the stop-restart figures passed.
Power 41.32 mW, static IR drop 0.16%, utilization 57.0%, 38,975 routed
instances without fill cells.

After run K finished, ``make routed-picture`` was started from the project's
own checkout with run K's build folder. Its prerequisite on final.odb started
the stages again at 4 threads, because the SDC path in the stages' inputs
differed, and it rewrote 2_floorplan.odb to 4_cts.odb and 5_1_fill.odb and
their logs before it was stopped; 5_route.odb, 6_eco.odb, final.odb,
final.gds and the sign-off's own copies were not touched. The figures of run
K's placement, tree and route stages above were read from its logs before
that. The target no longer has that prerequisite.

What was not run or not checked
-------------------------------

- Runs G to J were stopped at global route, so none of them reached sign-off.
- ``signoff run --release`` was not run on run K's build: run K has open
  items, and the time of this session was spent on runs G to K.
- Sign-off was not run again on run K's build with the new pending rows and
  views, so its recorded verdict stays SIGNOFF FAIL.
- doc/integration.rst gives run F's insertion delays; run K's clock report is
  above.
- Spreading the dense bins lowered the densest 40 um bin from 117% to 101%,
  and run K's first route still left its 37 markers at the same channel
  mouth; the ECO's route cleared them.
- The diodes that the ECO puts by the gates of touched nets did not lower the
  antenna count (26 nets on run F's routed database, 17 in run K).
- The column exit buffers, the clock gate moves and repair_design after the
  tree were dropped after trials 7b, 7c and run I; the scaled estimate at
  placement after run J. The bank registers' move into their channels stays.
