r08: electrical, clock insertion and antennas after run K; run L
================================================================

Starting point: run K (runs/r07), SIGNOFF FAIL on the pending rows for
antennas (17 nets), setup (-0.1103 ns, one endpoint), electrical (1,132 slew
and 413 capacitance pins at slow, one clock buffer with fanout 16) and the
clock report (clk_core insertion 2.905 ns, skew 0.630 ns). Each cause below
was read from run K's databases in short OpenROAD sessions, each fix judged at
placement or global route on trial layouts (8a to 8g in runs/README.rst), and
run L is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout into an empty build folder, whose ECO was then run again in two
rounds (section 6).

1. Electrical
-------------

Run K's misses, read on its final database with its slow extraction (the
sign-off's own pin lists, grouped by net): 437 nets, 258 of them driven by a
bank read register (sg13g2_sdfrbp_1, limit 300 fF, worst 817 fF), the rest by
weak gates (58 buf_1, 39 inv_1, 32 buf_2, 26 o21ai_1, 13 mux2_1 and a few
others). Their half-perimeters::

  half-perimeter (um)   400  600  800  1000  1200  1400  1600  1800  2000  2200
  nets                   47   47   30    70    85    77    34    12    34     1

A read register stands in its bank's pair channel and drives one load in the
west band (the lanes) and one in the east band (the readout), about 1,100 um
apart. repair_design at placement saw these nets on the stock wire figures,
47% under the extraction, so most stayed under its limits; where it did
buffer a bank bus on the scaled figures (runs G to J), its buffers stood at
steiner points over the banks and the legalizer moved them into other
channels, where global route overflowed.

Fix (flow/scripts/drivers.tcl): each net over the slew or capacitance limit
keeps its wire, and its driver gets stronger where it stands. A gate with a
stronger size of its own function takes it (up to size 4, or the next size),
and a flop or a gate with no stronger size gets a buf_8 beside it that takes
every load. No cell goes where its driver is not. The pass runs three times:

- at placement, on the scaled estimate with 15% more capacitance, twice with
  the estimate brought up to date between;
- after global route, on the routed estimate with 15% more capacitance;
- in each ECO round, on the extraction at both corners (a net with a buffer of the
  pass is left alone there, since it keeps the old wire's parasitics: a
  second pass without that rule buffered 275 of the 285 buffered nets again).

Trials, each on run K's floorplan (pins at slow over the slew, capacitance
limit)::

  trial  change                                         placement      global route, repaired
  7f/K   run K's flow                                    25 / 61        (routed: 1,132 / 413)
  8b P1  drivers at placement                            6 / 6          145 / 70, WNS +0.029
  8d P3  + clock layers, + drivers after global route    6 / 6          36 / 5, WNS -0.115
  8e P4  + 15% more capacitance after global route       6 / 6 (P3's)   8 / 3, WNS -0.048

Global route had no overflow in any of them (4.92 m of wire). On run K's
routed database the ECO alone (trial 8f) changed 436 drivers (151 resized,
285 buffered); with every cell free in legalization it touched 3,153 nets
and was stopped, with unchanged cells locked 919 nets, and its router ended
at 338 markers after 10 passes (18,419 in the first). That is why the pass
runs before routing and the ECO only meets what routing adds.

2. Clock insertion and skew
---------------------------

Run K's latest clk_core sinks were bank 5's write and read registers (128 at
2.83 to 2.905 ns); every other gated or tap tree ended by 2.70 ns, and the
earliest sinks were the SRAM clock pins at 2.275 ns behind padding chains.
The path to the latest sink, at slow on the extraction (arrival at each
driver's output, ns)::

  clk_core_port (buf_16 by the pin)             0.138
  u_clock_mux_core (mux2_2, 745 um east)        0.457
  clk_core_trunk_root                           0.673
  clk_core_trunk_strip (west strip)             0.942
  clk_core_trunk_gates (gate branch, 550 um up) 1.401
  bank 5 data gate GCLK (620 um from it)        2.129
  its tree (5 levels)                           2.902

Two causes. The gate branch took gates of two pair channels, sorted by
height, and stood half way between their centre and the strip, 620 um from
bank 5's gates, whose trees then started 0.3 ns after the other banks'.
And every clock net was routed on Metal2 to Metal5: Metal2 and Metal3 have
2.5 and 1.5 ohm/um, Metal4 and Metal5 0.63 and 0.68.

Global route of run K's tree alone, with clock nets on three layer ranges
(trial 8a; clk_core arrival at slow on the routed estimate, which reads
later than the extraction on every range)::

  clock layers     earliest   latest   skew    overflow
  Metal2-Metal5    2.444      3.620    1.176   0
  Metal3-Metal5    2.341      2.821    0.480   0
  Metal4-Metal5    2.124      2.493    0.369   0

Fix: clock nets are routed on Metal4 and Metal5 (route.tcl and the ECO), and
the tree is built and balanced on those layers' mean figures times the
placement calibration's clock factors (cts.tcl, 0.704 ohm/um and
0.159 fF/um). Gate branches take the gates of one pair channel or of one
band, at most eight, and stand at their gates' centre (trunk.tcl). The tree
builder's own root buffers drive at most 8 loads: run K's fanout miss was
clkbuf_0 of head 0's parity clock with 16, now split in two (cts.tcl).

3. Antennas
-----------

Run K's 17 nets over the ratio were the route stage's: one antenna round
after detailed routing took 81 nets to 15, and the ECO's rerouting left 17.
The route stage now repeats the round (repair_antennas, detailed route) while
nets are over, up to three times.

4. Setup
--------

Run K's one miss (bank 1's owner flag to u_pass.data[62], -0.1103 ns) and the
pass_c2 paths to the bank address registers, the worst in every trial at
global route, are left to the repair at global route and in the ECO.

5. Run L
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
commit d7151fb into an empty build folder (flow 1 h 45 min, 17:02 to 18:47
UTC on this machine). Stage by stage, from its logs (setup WNS in func at
slow, ns; electrical pins over the slew / capacitance limit at slow)::

  stage                     WNS      electrical    other
  placement, repaired       +0.369   3 / 2         drivers 128+3 resized, 310+6 buffered
  tree, repaired            +0.061   5 / 0         clkbuf_0 of head 0's parity clock split
  global route              -2.097                 0 overflow, 4.93 m of wire
  global route, repaired    -0.244   10 / 4        drivers 110+3 resized, 55+2 buffered
  detailed route                                   4 markers after 10 passes
  antenna rounds                                   68, 14, 3 nets over; 4 markers after
  routed, extracted         -0.530   41 / 22       (63 pins, against 1,577 in run K)
  ECO                                              21 resized, 4 buffered, 1 resized for
                                                   setup, 7 hold buffers, 128 diodes;
                                                   75 nets touched, 0 markers, 0 antenna nets

Its final report (make report: the final layout extracted, each mode and
corner in a session of its own, worst slack in ns)::

  mode   corner  setup     hold
  func   slow    +0.0949   +0.0561
  func   fast    +2.6666   +0.0235
  shift  slow    +16.2685  +0.0561
  shift  fast    +17.4910  +0.0235

The clock report on the extracted final layout of L1 (``make clock-report``,
insertion and skew in ns; after the ECO's second round, L2, clk_core reads
2.825 and 0.521 at slow and every other figure is the same)::

  clock     corner  earliest  register mean  latest   skew    SRAM clock pins
  clk_core  slow    2.304     2.577          2.829    0.525   2.304 to 2.720
  clk_core  fast    1.026     1.163          1.265    0.239   1.026 to 1.265
  clk_host  slow    1.594     1.733          1.784    0.189
  clk_host  fast    0.667     0.728          0.756    0.089
  clk_ch    slow    1.143     1.159          1.196    0.053
  clk_ch    fast    0.488     0.495          0.509    0.021
  clk_reg   slow    0.762     0.784          0.801    0.039
  clk_reg   fast    0.316     0.330          0.343    0.026

Skew is now within 0.6 ns at slow (0.525), and clk_core's insertion misses
2.7 ns by 0.129 ns. Every gated and tap tree of clk_core ends at 2.70 to
2.74 ns but the pass unit's hold registers (256 sinks behind one gate, six
levels), which end at 2.829. The tree was balanced on an estimate that put
the latest sink at 2.330 ns: the extraction gives Metal5 about 0.22 fF/um
beside the grid's Metal5 stripes (the trunk root's 825 um net carries
186 fF), against setRC's 0.086, and each strip net, from the strip end to
its branches over the whole height of the column, carries 0.68 pF and
2.75 kohm, a stage of 0.59 ns. Three changes on insertion over two runs
(run K's port buffer and trunk limits, 2.905 ns; run L's gate branches by
group and clock layers, 2.829 ns) leave this target open with its row in
signoff/pending. The next attempt is a buffer for each half of each strip,
a flatter tree for the hold registers, and the clock layers' figures
calibrated from run L's extraction.

Routed instances without fill cells: 38,912 (1,235 antenna diodes), against
38,975 in run K. Utilization 57.1% of the fixed core.

Sign-off L1, run L's own (``signoff run`` inside its ``make signoff``): SIGNOFF
FAIL, 25 checks passed. antenna and slack failed only because their pending
rows had nothing left to hold (0 antenna nets; setup +0.0949 ns at slow,
hold +0.0235 ns at fast), and rebuilt because views/ still held run K's
models. electrical was open on two pins::

  capacitance/func/slow_1p08V_125C: 2 pins over; worst _25727_/X 305.7 fF
  (at most 300), u_core.u_pass.write_data[39]$_DFF_P_/Q 304.2 fF (at most 300)

No slew and no fanout miss at any corner. The project's own scripts passed
(scan 8 chains, 2,285 shift cycles; four-state reset; SCE 6,054 of 6,054;
late synchronizers 30 of 30; views check 1.63 ps at slow and 2.44 ps at
fast; stop-restart) except the clock report (clk_core insertion).

6. The ECO's second round
-------------------------

Both nets had been touched by the ECO (a load resized or moved), destroyed
and routed again, and carried ECO diodes. On the routed extraction before the
ECO neither was within 15% of its limit: read at 1.12 x 1.15 the slow
corner's capacitance gave 62 nets over, and not these two. So a margin in the
ECO's pass would not have caught them; their new wires had grown by more than
15%. The ECO now runs in two rounds (Makefile, eco.tcl): the second reads the
first's result, extracted again, and mends what the first one's rerouting
raised. On run L's ECO result (trial 8g) the second round resized one driver
and buffered one, touched 8 nets, put 7 diodes on 2 of them, routed with 0
markers, and its extraction read no slew or capacitance pin over at slow.

``make report gds views`` in run L's checkout at commit 7cb4b8f then redid
the ECO (both rounds) and every stage after it; the stages up to routing did
not run again, since none of their inputs had changed.

7. Sign-off L2 and the release run
----------------------------------

After the second round (``make report gds views`` at 7cb4b8f), views/ took
the LEF and models that the build made and signoff/pending lost the antenna,
slack and electrical rows (commit 461112b). ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in the same checkout then found every stage up to
date and ran the sign-off and the own scripts (runs/r08_signoff.txt):

- sign-off L2: SIGNOFF PASS, 29 checks passed (lock, frozen, levels, faults
  and record not applicable); electrical with no pin over at any corner
  (worst capacitance 299.6 fF against 300, worst slew 2.29 ns against
  2.507); setup +0.1013 ns at slow, hold +0.0244 ns at fast; 0 antenna nets;
  DRC, LVS and routing clean; power 41.16 mW; IR drop 0.11%.
- flow against sign-off (make report): func slow setup 0.1013 / 0.1013,
  hold 0.0561 / 0.0561; func fast setup 2.6666 / 2.6528 (an output port,
  13.8 ps), hold 0.0244 / 0.0244; shift slow 16.2685 / 16.2685 and 0.0561 /
  0.0561; shift fast 17.4910 / 17.4910 and 0.0244 / 0.0244 ns.
- own scripts: scan 8 chains, 2,285 shift cycles; four-state reset; SCE
  6,054 of 6,054; late synchronizers 30 of 30; views check 1.63 ps at slow,
  2.44 ps at fast; stop-restart as in run K; clock report FAIL on clk_core
  insertion 2.825 ns (skew 0.521 ns), the other domains met, fast corner
  met (clk_core 1.265 ns, skew 0.239 ns).
- routed instances without fill cells: 38,920 (1,242 antenna diodes);
  sign-off counts 25,282 synthesized cells, 38,912 placed, 57.05%
  utilization.

A first ``signoff run signoff/tfi.toml --release`` on this build, before
runs/signoff.csv held L2's record, failed only on record (setup_slack_ns
0.10125 against run K's recorded -0.11029). With L2's record committed (146e66c), ``signoff run
signoff/tfi.toml --release -j 8 -D build=build/tfi`` on the same build read
SIGNOFF PASS, 30 checks passed, record 42 of 42 (runs/r08_release.txt).
Notes the release run gives and the record keeps: the kit's extra DRC rules
were not run ("a release of over 10,000 cells"), density was not checked
(L2's DRC says so too), and the SRAMs are black boxes inside DRC.

What is still open: clk_core's insertion delay in the project's clock report
(2.825 ns against 2.7, signoff/pending), and the ECO's reading of a routed
extraction whose nets share cells' names (STA-1652 warnings; a trial with
the nets renamed first read the same 63 misses and the same worst slack).

