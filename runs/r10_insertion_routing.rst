r10: Release 1.1 attempt, clk_core insertion with the routing of run N's tree
==========================================================================

Starting point: Release 1.0 (commit aca3364, run M), SIGNOFF PASS in func
and shift, with clk_core's insertion delay at 2.825 ns at slow with maximum
RC against 2.7 ns in the project's own clock report (runs/r09). Run N
(commit bc97304's tree) read 2.391 ns on a final layout whose routing did
not finish; trial 9e lowered global route's Metal5 capacity in the two 9 um
bank channels and ended detailed routing with one marker. Release 1.1 is to
close the insertion target by a physical change only, with the RTL, the
constraints and the limits as they are, and everything that 1.0 signed off
kept.

Every figure below is from run P (one ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from a clean clone of commit 446ad69 beside the
project, restarted at commit c102a88 after its route stage, section 3) or
trial W (section 4), read from their logs and reports on this machine.

1. Changes
----------

- Commit 446ad69: commit bc97304's tree again (trunk.tcl, cts.tcl, load.tcl,
  clock_rc.tcl, calibrate_clock.tcl, calibrate.py and the Makefile as
  there; runs/r09 section 2), and in route.tcl global route's Metal5
  capacity lowered by 60% over the channels between banks 1 and 2 and
  between banks 5 and 6, found from the banks' positions (trial 9e's
  setting, x 374.82 to 1159.3 um, y 595.8 to 604.8 and 1699.56 to
  1708.56 um).
- Commit c102a88: the ECO (eco.tcl) also runs when its input has router
  markers, and gives the nets that the markers name new wires and guides;
  the router's two extra calls do the same for the markers still left.
  flow/scripts/routing.tcl holds the route stage's layers and adjustments,
  which the ECO's incremental global route had lacked (the Metal5 channel
  adjustment), and the parser of the router's marker report (a missing
  report, or a count of markers that differs from the count of source
  lines, is an error; both were seen to fail on such inputs, on a router
  report of the flow's own gcd example).
  The route stage keeps its own copy of the channel adjustment (route.tcl),
  so that run P's route stage, already under way, stayed valid: the two
  copies are to be merged when route.tcl next changes.

2. Run P up to the routed database (commit 446ad69)
---------------------------------------------------

Synthesis (25,290 instances, the 8 SRAMs included), placement (+0.369 ns)
and the tree's stage read as run N's (runs/r09), and global route as trial
9e's. Setup WNS in func at slow, ns::

  stage                     WNS      other
  placed                    +0.369
  tree, repaired            +0.059   hold +0.048; clk_core sinks 1.998 to 2.166 ns (estimate)
  global route              -2.537   0 overflow, 4,954,744 um of wire
  global route, repaired    +0.055
  detailed route                     1 marker after 10 passes
  antenna round 1                    76 nets over the ratio; 153 markers after
  antenna round 2                    7 nets over; 220 markers after
  antenna round 3                    2 nets over; 287 markers after
  routed, extracted         -0.577   hold +0.035; 105 slew and capacitance pins

Each antenna round reruns the router, and each left more markers than the
one before, all of them in one spot: 253 of the 287 at x 300 to 325 um,
y 1,500 to 1,525 um, and the other 34 within x 300 to 350, y 1,475 to
1,525 (Metal2 spacing 147, Metal2 shorts 109, Metal3 28, Metal4 1, Metal5
2; 54 nets). That is the mouth of the pair channel of banks 4 and 5 in the
west band, the spot of runs F, K and N and trial 9e (runs/r07, r09), by
bank 5's lower edge (y 1,508.22). Cells with their lower left corner in
x 300 to 330, y 1,495 to 1,525 on ``5_route.odb``: 28 buf_1, 19 o21ai_1,
18 antenna diodes, 13 a221oi_1 (the lanes' read-data select), 3 inv_1,
2 buf_2 and four others, with 37 fill cells. The diodes of the antenna
rounds go into the most crowded rows of the block.

Why the spot is crowded: the address fence (floorplan.tcl, x 252.96 to
372.96 um, y 850.5 to 1,455.3 um, 569 cells in 72,576 um2) covers the lower
two thirds of the mouth, so that the west band's cells for banks 4 and 5
stand in the 53 um between the fence's top and bank 5. Cell area in 20 um
bins of run P's placement (``3_place.odb``), lower left corner of the bin::

  y \ x    240    260    280    300    320    340 (strip)
  1500     86%    68%    77%    68%    67%     2%
  1480     78%    85%    97%    52%    62%     5%
  1460    117%   112%   113%   102%    76%    21%
  1440     51%    23%    17%    24%    11%     4%
  1420     64%     0%     2%     0%     0%     4%

The project's clock report on run P's routed layout before the ECO
(``5_route.odb`` with its extraction at maximum and minimum RC, ``make
clock-report CLOCK_DATABASE=... CLOCK_SPEF=... CLOCK_SPEF_FAST=...``; ns)::

  clock     corner  earliest  register mean  latest   skew    
  clk_core  slow    1.934     2.206          2.345    0.411   (SRAM clock pins 1.934 to 2.345)
  clk_core  fast    0.873     0.981          1.106    0.234
  clk_host  slow    1.581     1.728          1.790    0.208
  clk_ch    slow    1.145     1.158          1.194    0.048
  clk_reg   slow    0.773     0.793          0.815    0.043

CLOCK REPORT PASS at both corners, utilization 57.1%: the tree meets the
insertion target (2.7 ns) and the skew aim (0.5 ns) on a routed layout.

3. Run P's ECO (commit c102a88)
-------------------------------

Run P's ``make`` was stopped once its route stage had ended, its clone was
moved to commit c102a88 (which changes only the ECO, routing.tcl and the
ECO's inputs in the Makefile), and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` was started again in the same build folder: the
stages before the ECO were up to date by content, and the extraction and
the ECO ran again.

Its first round, from its log (``eco.log``)::

  input                     287 router markers on 53 signal nets (route_drc.rpt)
  routed, extracted         setup -0.577 ns, hold +0.035 ns, 105 slew and capacitance pins
  repairs                   177 diodes on 51 touched nets over 150 um;
                            129 nets touched, 53 of them at markers, 121 wires removed
  router, first call        60 markers after 10 passes, all at x 300 to 350,
                            y 1,475 to 1,525 um (Metal2 and Metal3 shorts 43,
                            spacing 17)
  router, second call       the 27 nets at the 60 markers given new wires and
                            guides: 383 markers after the first pass, 226,
                            179, 165 from the third pass to the eighth, 88
                            after the tenth
  router, third call        the same for the nets at the 88: 268 after its
                            first pass, 117 after the tenth

The second round (``eco2.log``) read setup +0.074 ns, hold +0.033 ns and
1 slew or capacitance pin on the first round's extraction, and started
from 117 markers on 42 signal nets (46 nets touched, 9 diodes): 205 after
its router's first pass. So new guides for the nets at the markers made
the spot worse (60 to 88, then 117), not better: the markers come from the
crowding of cells and pins at the mouth, which the router cannot route
round with any guide. When this record was written the ECO's second round
had not ended; the sign-off of run P has not run. Run P is
not signed off and Release 1.1 is not made. Commits 446ad69 and c102a88 are
reverted on main, so that main's flow builds Release 1.0's layout (run M)
again.

4. Trial W: the address fence off the channel mouths
----------------------------------------------------

Commit 446ad69 with floorplan.tcl's address fence from bank 3's lower edge
to bank 4's upper edge (y 945.0 to 1,359.36 um, clear of the mouths of the
pair channels of banks 2 and 3 and of banks 4 and 5) and 175.2 um wide, so
that its area stays 72,576 um2 (the placer takes 44,525 um2 of blockage off
every fence: a fence of 120 x 414 um stopped global placement with
GPL-0301, 221% utilization). ``make cts THREADS=7`` in its own clone and
build folder, and the route stage by hand::

  stage                     WNS      other
  placed                    +0.225   (run P +0.369)
  tree, repaired            +0.053   hold +0.044; clk_core sinks 1.975 to 2.170 ns (estimate)
  global route              -1.355   0 overflow, 5,098,903 um of wire (run P -2.537, 4,954,744)

The mouth's bins at placement stay at or under 101% (run P: 102 to 117% in
the row above the fence)::

  y \ x    240    260    280    300    320    340 (strip)
  1500     74%    74%    79%    54%    67%     5%
  1480     91%    79%    80%    56%    62%     0%
  1460     98%    78%   101%    68%    77%     9%
  1440     65%    84%    95%    59%    67%     9%
  1420     73%    82%    86%    91%    67%    15%

Its route stage then stopped in the repair after global route, on
``estimate_parasitics -global_routing`` (EST-0104, inconsistent parasitics
state), twice: once as route.tcl stands, and once without the
``detailed_placement`` ahead of it. Run P's session passed the same lines.
Trial W's detailed routing has therefore not run; the change is not
committed.

5. What is open
---------------

- clk_core's insertion delay (signoff/pending, ``skew_insertion``): run P's
  tree meets it on a routed layout (2.345 ns, skew 0.411 ns at slow), but
  the layout does not route clean. The cause is placement, not the tree: the
  west band's cells for banks 4 and 5 stand in the 53 um between the address
  fence and bank 5, beside the strip, and each antenna round's diodes go
  into those rows (1 marker after detailed routing, 287 after three antenna
  rounds).
- Next attempt: the address fence clear of the channel mouths (trial W),
  once the stop of its repair after global route (EST-0104) is understood;
  judged at detailed routing and the antenna rounds before any ECO, with
  the ECO of c102a88 only if the route stage leaves a few markers.
- c102a88's new guides for the nets at the markers made run P's spot worse
  (60 to 88, then 117 markers): keep the ECO's marker trigger, and drop that step or
  limit it to markers that are not in a crowded bin.
- The route stage and the ECO's copies of the Metal5 channel adjustment
  (route.tcl and routing.tcl) are to be merged.
- The ECO still reads a routed extraction whose nets share cells' names
  (STA-1652 warnings; runs/r08).
