r11: three faults at the ports, the RTL mended, and a new layout
===============================================================

Starting point: main at fd3333e, whose RTL is Release 1.0's (commit 7f64080
and 6cbfd5d) and whose layout is run M's (runs/r09). Three faults showed at
the ports of that RTL: a head paused alone stalled the readout of every head,
a channel reset between the heads' last symbols of a frame read from the
second buffer sent a later frame with an earlier frame's data, reported good,
and a core reset just after a frame's last symbol reported that frame cut.
The RTL was mended, a test was added for each fault, and the block was laid
out again. Every figure below was read on this machine from the runs named.

1. RTL changes
--------------

- Commit 18fd8fc. Readout (tfi_addr_gen): each head keeps its own position
  and a queue of two frames, and the heads take fixed turns for one
  registered read slot a cycle, so a head whose slots are full holds only
  itself. A frame is handed to readout as soon as it is complete in the
  store. tfi_readout keeps a tag per head. Fill (tfi_frame_ctrl): the buffer
  that a fill opens in is the one tfi_fill latched, so both act on one
  choice. Drain marks (tfi_frame_ctrl): the receiver, the tags, the drain
  marks and the order bit keep the records' reset, and a frame that was in
  readout at a core reset is reported good once the channel side
  acknowledges that reset, if every head drained it.
- Commit 3d24c0c. A head between frames takes the next frame's first symbol
  only with four symbols in its FIFO (tfi_async_fifo gives the count that
  its read side sees).

Two first versions were changed before they were committed. A rotating
priority among the heads had two drawn mutants (a bit of the rotation stuck
or inverted) that only reorder reads which have bandwidth to spare, so no run
could show them; the fixed turns replaced it. A variant that left the
channel side's drain toggles uncleared at a core reset had one such mutant as
well (its clear matters only for four-state start-up), and the
acknowledge-based receiver replaced it. With both, the mutation check read 23
of 30; with the committed 18fd8fc it read 26 of 30.

2. Tests
--------

The tests were written from the issue's inputs at the ports (commit 3d24c0c,
and the underrun run of commit 2965a72). Each new check failed on
fd3333e's RTL:

.. list-table::
   :header-rows: 1

   * - run
     - first failure on fd3333e's RTL
     - on 3d24c0c
   * - gate_pause
     - pause on head 1: ch_valid low with the gate high inside a frame on
       heads 1101
     - pass
   * - gate_hold (new)
     - hold in the first frame: head 1 went from symbol 164 to 164 of frame
       0 in 1001 clk_ch cycles
     - pass
   * - reset_ch
     - head 0 frame 7 symbol 4: got db, expected f2; frame 7 (tag 179)
       reported good with 18432 wrong symbols
     - pass
   * - reset_core
     - frame 7 (tag 179) reported cut with no reset or protocol error in its
       span, at all five offsets (1 to 25 ns)
     - pass

The workload run now holds every PHASE_CYCLES value of its back-to-back
frames to 9,509 cycles (85% of the frame) and prints the largest:
5,201, 7,231, 5,215 and 5,201 at commit 2965a72 (FIGURE phase_cycles_max
7231). ``make phase-limit-bad`` runs it with the bound at 5,000 and passes
only when it fails (PHASE_CYCLES 5201 of frame 0 above the limit of 5000
cycles); CI runs it.

Late synchronizers. With 18fd8fc, ``make late-sync`` failed registers and
host_errors at seed 3 (IRQ_STATUS 09 against 01): a head started a frame on
the first symbol in its FIFO and underran at the second when the pointer's
synchronizer resolved a cycle late. fd3333e's RTL shows the same at seeds 5
and 6, outside the three seeds that the check runs. With the four-symbol
start (3d24c0c) every run passed at seeds 1 to 8 (88 of 88).

Mutants. The four-symbol start left mutant 14 (bit 1 of head 3's
synchronized write pointer stuck at 1) alive: in the underrun run at 5 ns the
synchronizer's delay outlasted a core cycle, so the slots that the read side
ran ahead into were always written in time. The underrun run now runs
clk_ch at 5, 4 and 3 ns and requires every head to underrun in each period;
the mutant then reads stale symbols (head 3 frame 0 symbol 1601: got 42,
expected 05), and the check fails with the middle period at 20 ns (no
underrun on heads 1111). ``signoff run --only mutants`` on 2965a72: 26 of 30
caught, 19 of 20 in control logic, with the same four survivors as Release
1.0 (runs/r02).

3. Layout runs
--------------

Each run is ``make signoff SIGNOFF_FLAGS=--record`` from a clone beside the
project with its own empty build folder (THREADS as given). Setup WNS in
func at slow, ns:

.. list-table::
   :header-rows: 1

   * - run
     - commit, change
     - placed
     - tree
     - global route, repaired
     - detailed route
   * - Q (8 threads)
     - 9a733b5 (18fd8fc's RTL, release flow)
     - +0.182
     - +0.053, hold +0.042
     - 0 overflow, 5,188,406 um; -1.271, +0.058
     - 20 markers after 10 passes, all at x 300 to 335, y 1,450 to 1,530 um;
       106 after the first antenna round (86 nets); stopped in the second
   * - R, S (8 threads)
     - 3d24c0c, address fence over banks 3 and 4 (175.2 um wide)
     - +0.190
     - +0.055, hold +0.018
     - 58 overflow (x 280 to 390 and 1,116 to 1,123, y 1,330 to 1,520 um),
       5,457,016 um; -1.596; the repair stopped on EST-0104 (R) and on
       EST-0005, then GRT-0116 (S)
     - not run
   * - T (8 threads)
     - 3d5bf68, mouth held to 50% in global placement
     - +0.220
     - +0.062, hold +0.046
     - 0 overflow, 5,140,569 um; -5.578, -1.137
     - 4 markers after 10 passes; stopped in the first antenna round
   * - U (6 threads)
     - 3d5bf68 with the mouth at 35% (main's 13ea5d1)
     - +0.255
     - +0.053, hold +0.035
     - 0 overflow, 5,095,915 um; -1.276, -0.449
     - 0 markers after 10 passes; see below
   * - V (8 threads)
     - 13ea5d1 without the mouth blockage (run Q's placement)
     - not read
     - not read
     - -1.170, -0.696
     - stopped in detailed routing once run U had routed clean

Run Q's tree stage first stopped on the trunk's fanout check (the west
strip end would drive 9 branches): placement had put two clock gates in the
west band of the lower half, which got a gate branch of their own. Up to four
band gates now stay on their branch (commit 9a733b5), at the same number of
stages.

Run Q's markers lie where runs F, N, 9e and P left theirs: in the west band
at the mouth of the channel of banks 4 and 5, between the address fence's top
(y 1,455 um) and bank 5 (y 1,508 um). Run Q's placement had 84% of that mouth
(x 252 to 335, y 1,455 to 1,530 um) covered by cells, and each antenna round
added diodes there. Moving the fence off the mouth (R, S) overflowed global
route in the mouth itself. A partial placement blockage over the mouth for
global placement only (the legalizer takes it as a hard one: DPL-0004 on 384
cells in T's first attempt) left 57% (T, 50%) and 45% (U, 35%) of the mouth
covered, and the route stage's passes ended with 4 and 0 markers.

4. Run U to sign-off
--------------------

Run U's route stage ended with 0 markers after its 10 passes and after each
of its three antenna rounds (87, 15 and 5 nets over the ratio), with 2 nets
still over. Its first sign-off (commit 5b996bb's ECO) failed three checks:
9 nets over the antenna ratio (the route stage's 2 and 7 that the ECO's
first round rerouted without a diode), one capacitance pin
(scan_lockup_5_638/Q at 339.4 fF against 300, into a buffer that stood far
from it and that strengthen_drivers passes by), and five crossings from
read_binary[4] of the FIFOs, which synthesis merged with read_gray[4] (equal
by Gray coding) once the head FIFOs' read side counts its entries. Commit
b7eb677 gives the ECO diodes and new wires for the nets over the ratio on
its input, moves such a buffer beside its driver, and lists the merged bit
with the Gray pointers. The ECO and sign-off then ran again in run U's build:

::

  eco: before, setup -0.095 ns, hold -0.034 ns, 40 slew and capacitance misses, 2 nets over the antenna ratio
  eco: 1 buffers moved beside their drivers
  eco: 115 diodes on 41 touched nets over 150 um or over the antenna ratio
  eco: 0 router violations left                        (7 nets over the ratio after it)
  eco: before, setup 0.118 ns, hold 0.019 ns, 2 slew and capacitance misses, 7 nets over the antenna ratio
  eco: 28 diodes on 9 touched nets over 150 um or over the antenna ratio
  eco: 0 router violations left                        (0 nets over the ratio after it)
  SIGNOFF PASS tfi: 30 passed; not applicable: frozen, levels, faults, record

The sign-off (runs/r11_signoff.txt, commit c41f5ee with run U's views
committed) reads setup +0.0838 ns and hold +0.0893 ns at slow, hold +0.0331
ns at fast, no electrical miss, DRC and LVS clean, 44.03 mW (clock 19.35),
IR drop 0.13%. The project's own scripts pass (scan shift through 8 chains
of 761 and 762 flops, four-state reset, SCE on 6,146 of 6,146, 33 of 33
late-synchronizer runs, the views within 2.73 ps, the stop-restart figures)
but the clock report: clk_core 2.883 ns at slow with maximum RC, skew 0.430
ns (clk_host 1.882, clk_ch 1.206, clk_reg 0.797 ns), so ``make signoff``
exited non-zero. ``signoff run --release`` was not run on this build.

5. Open
-------

- clk_core's insertion delay (signoff/pending).
- Run U's flow differs from the commit it records in its ECO script (the
  route stage ran at 5b996bb, the ECO and sign-off at b7eb677 and c41f5ee),
  so no single clean run of one commit has yet been made; the next
  ``make signoff`` of main repeats it.
- Run U ran at 6 threads; the README's earlier runs used 8.

