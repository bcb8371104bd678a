r12: a core reset with clk_ch stopped, and run P's clock tree on the mended RTL
==============================================================================

Starting point: main at aaebd07, run U's layout (runs/r11) of the RTL of
commit 3d24c0c, SIGNOFF PASS with clk_core's insertion delay at 2.883 ns at
slow. Two faults were open: a core reset while clk_ch was stopped held every
frame report and host_ready until clk_ch restarted, and the insertion delay
had grown from run M's 2.825 ns. Every figure below was read on this machine
from the runs named.

1. RTL change
-------------

tfi_frame_ctrl kept a frame that was in readout at a core reset open until
``orphan_ready = side_clear_seen || !ch_hold``, that is until the channel
side acknowledged the core's clear request. That acknowledge moves only on
clk_ch edges. While such a frame was open, the END message, the fill enable
and the readout start were held, so with clk_ch stopped no listed frame was
reported and no frame was taken.

Commit 34e2218 decides the frame four clk_core cycles after the core's reset
ends, from a two-bit count that the core reset clears. A drain mark that the
channel side sent before the reset pin fell has passed the receiver's
two-flop synchronizer by then, whatever clk_ch does (the receiver keeps the
records' reset and runs through the core reset). side_clear_seen is gone;
side_clear_sync still masks the channel side's toggle clear.

2. Tests
--------

The bench run ``reset_core`` gained two groups of cases, written from the
interface's reset rules (commits a08c17b and 2b9af83):

.. list-table::
   :header-rows: 1

   * - case
     - check, with clk_ch still stopped
     - on aaebd07's RTL
     - on 34e2218
   * - clk_ch stopped with a frame on the heads, one stored, one arriving;
       rst_core_n 0.1 to 3 us later; a second case right after a drain;
       a third 3 to 6 us into the stop
     - every listed frame reported within 71 clk_host cycles, host_ready
       high, a new frame taken whole, then reported good after the restart
     - ``BENCH FAIL ... rst_core_n with clk_ch stopped in mid-frame: 0 of 3
       listed frames reported, host_ready 0, 2000 clk_host cycles after
       rst_core_n``
     - pass (reports after 23 to 27 cycles)
   * - the last head takes a frame's last symbol, clk_ch stops within a
       cycle, rst_core_n 1 to 25 ns after the symbol (one pulse 2 to 5 ns)
     - that frame reported good, the others cut, within 71 cycles
     - not run (the RTL before 34e2218 does not report with clk_ch stopped)
     - pass (30 to 33 cycles)

The bound of 71 clk_host cycles is the interface's figure for the report
path after rst_host_n; the interface gives none for rst_core_n. With
``orphan_ready`` tied to 1 in a scratch copy, the second group fails (frame
28 reported cut, rst_core_n 1.00 ns after the drain, 4.03 ns low), and so
does the existing drain series with clk_ch running. The mutation check on
2b9af83 read 26 of 30 and 19 of 20, the same survivors as before (runs/r11).

3. Layout runs
--------------

Each run is ``make signoff SIGNOFF_FLAGS=--record`` from a clone beside the
project with its own empty build folder. Setup WNS in func at slow, ns:

.. list-table::
   :header-rows: 1

   * - run
     - commit, change
     - placed
     - tree
     - global route, repaired
     - detailed route
   * - X (8 threads)
     - d4aa16e (run P's tree of 446ad69 on 34e2218, with run U's mouth
       blockage)
     - +0.333
     - +0.073, hold +0.047; clk_core sinks 2.036 to 2.235 (estimate)
     - 0 overflow, 5,127,436 um; -2.890, +0.079
     - 0 markers after 10 passes and after each of three antenna rounds
       (86, 11 and 1 nets over); 0 nets over after the stage
   * - Y (6 threads)
     - 34e2218 with run U's tree
     - +0.333
     - clk_core sinks 2.304 to 2.522 (estimate)
     - 0 overflow, 5,109,084 um; -3.197, +0.080
     - 0 markers after 10 passes and after the antenna rounds (94, 15, 4
       nets); stopped in its sign-off once run X had routed clean

Run P's routing had failed only at the mouth of the channel of banks 4 and
5 in the west band (runs/r10). Run U's partial blockage over that mouth in
global placement (commit 13ea5d1) cleared the same spot with run P's tree:
run X's route stage left no marker. The Metal5 adjustment over the two 9 um
bank channels is now one procedure that the route stage and the ECO's
incremental global route both apply.

Run X's ECO (two rounds, commit d4aa16e)::

  eco: before, setup -0.044 ns, hold 0.042 ns, 62 slew and capacitance misses, 0 nets over the antenna ratio
  eco: 147 diodes on 61 touched nets over 150 um or over the antenna ratio
  eco: 0 router violations left                  (2 nets over the ratio after it)
  eco: before, setup 0.204 ns, hold 0.031 ns, 3 slew and capacitance misses, 2 nets over the antenna ratio
  eco: 6 diodes on 5 touched nets over 150 um or over the antenna ratio
  eco: 0 router violations left                  (2 nets over the ratio after it)

Its sign-off (views of commit 3ee93b4) failed two checks and passed the
rest::

  FAIL  antenna      net13645 on Metal3 at u_core.g_bank[0].u_bank.u_sram.u_macro/A_DIN[47] (ratio 227.50, at most 200.00),
                     driver_buffer19091_net on Metal4 at u_core.g_bank[1].u_bank.write_data_q[54]$_DFF_P_/D
  FAIL  electrical   capacitance/func/slow_1p08V_125C: worst _26712_/X 301.4 fF (at most 300), and the same in shift

The ECO put diodes beside gate inputs only, so the SRAM input kept its
ratio, and its second round rerouted a net past the ratio. Commit d150de3
(with the bracket of 0f19444) gives an SRAM input over the ratio a diode
off the bank's edge beside the pin, and adds a third round.

The project's clock report on run X's final layout (``make clock-report``,
extraction at maximum RC)::

  ok   clk_core       sinks  4458  insertion 2.411 ns  skew 0.333 ns  slow
       clk_core       earliest 2.077  register mean 2.257  midway 2.142  latest 2.411  SRAM clock pins 2.077 to 2.405
  ok   clk_host       sinks  1357  insertion 1.784 ns  skew 0.240 ns  slow
  ok   clk_ch         sinks   161  insertion 1.116 ns  skew 0.080 ns  slow
  ok   clk_reg        sinks   130  insertion 0.862 ns  skew 0.051 ns  slow
  utilization 57.5% of a 1513 x 2272 um core
  CLOCK REPORT PASS

clk_core's insertion delay meets 2.7 ns for the first time on a layout
that routes clean (run U 2.883, run M 2.825).

4. Run X's ECO again
--------------------

The ECO of commit 0f19444 runs again on run X's routed database, in a copy
of run X's build folder beside a clone of 0f19444 (the stages' content
records moved to the new clone's path, so no stage before the ECO ran
again). Its rounds, from their logs::

  eco: before, setup -0.044 ns, hold 0.042 ns, 62 slew and capacitance misses, 0 nets over the antenna ratio
  eco: 147 diodes on 61 touched nets over 150 um or over the antenna ratio
  eco: 0 router violations left
  eco: before, setup 0.204 ns, hold 0.031 ns, 3 slew and capacitance misses, 2 nets over the antenna ratio
  eco: 7 diodes on 5 touched nets over 150 um or over the antenna ratio      (the seventh beside bank 0's A_DIN[47])
  eco: 0 router violations left                                               (net1330 and driver_buffer19091 over after it)
  eco: before, setup 0.205 ns, hold 0.024 ns, 1 slew and capacitance misses, 2 nets over the antenna ratio
  eco: 7 diodes on 3 touched nets over 150 um or over the antenna ratio

In the third round the driver of _26712_ was made stronger (its second pass
found no pin over), the ECO's check found 0 nets over the antenna ratio, and
the router left no marker. The flow's final timing on run X2 reads func setup
+0.2049 ns at slow and +2.6678 at fast, hold +0.1872 and +0.0252 ns. Its
sign-off (views of commit 3400897) first failed antenna and electrical only
on their pending rows ("nothing fails under the pending row"), and ran again
with signoff/pending empty (commit 5534ecb): antenna 1 of 1, electrical 19 of
19 passed, and the whole sign-off read::

  SIGNOFF PASS tfi: 30 passed; not applicable: frozen, levels, faults, record

Setup +0.2049 ns and hold +0.1872 ns at slow, hold +0.0252 ns at fast, no
electrical miss, DRC and LVS clean, 40.98 mW (clock 16.32; run U 44.03 and
19.35), IR drop 0.12%. The project's clock report on run X2::

  ok   clk_core       sinks  4458  insertion 2.409 ns  skew 0.335 ns  slow
  ok   clk_core       sinks  4458  insertion 1.125 ns  skew 0.198 ns  fast

``make signoff`` then ran the project's own scripts in that build, and every
one passed: scan shift through 8 chains of 761 and 762 flops (2,318 shift
cycles), the four-state reset simulation, SCE at 1 on 6,147 of 6,147 scan
flops and clock gates, 33 of 33 late-synchronizer bench runs, the views
within 1.92 ps at slow and 2.21 ps at fast, and the stop-restart figures
(40,660 clk_core cycles).

5. Open
-------

- No single ``make signoff`` of one commit has run: run X's route stage ran
  at d4aa16e and its sign-off at 3ee93b4, whose flow equals d4aa16e's, and
  the ECO of 0f19444 ran in a copy of run X's build (run X2). ``signoff run
  --release`` was not run.
- The bench's bound on the reports after a core reset (71 clk_host cycles)
  is borrowed from rst_host_n's figure; the cases with clk_ch stopped draw
  each range once.
