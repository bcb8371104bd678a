Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through the plan later. Each row gives the
failing case, its severity, the fix (or the reason for none) and the test or
run that covers it. Bench runs are named by their ``+test=`` argument in
design.json.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - reg_irq crossed from clk_core to clk_reg with no scheme, so a clk_reg
       output register fed by a clk_core register was timed over the clocks'
       5 ps common period.
     - blocks sign-off
     - The interrupt level passes through tfi_sync into the reg_irq
       register, and the crossing is listed.
     - bench run ``registers`` (reg_irq after a frame completes); sign-off
       crossings check
   * - O2
     - A readout request in the east band crossed the macro column to a west
       arbiter and back (about 2.3 mm) inside one cycle.
     - costs a milestone
     - Every requester's address register, the readout's choice of head and
       the grants sit in tfi_addr_gen; the east band returns credits one cycle
       late. The longest one-cycle path is about 1.7 mm.
     - placed timing at slow with the arbitration path reported
       (runs/r03, +1.897 ns)
   * - O3
     - At 4 lanes a pass writes half a parity word at a time and a tied-off
       bit mask clobbers the other half; fill and passes take 82% of the
       frame.
     - breaks function at 4 lanes
     - tfi_sram drives A_BM as eight byte enables. LANES is 8, which keeps
       fill and both passes within 85% of the frame.
     - bench run ``workload`` prints FIGURE phase_cycles
   * - O4
     - Choosing LANES nearest 31,000 cells can pick 16 lanes that throughput
       does not need, which adds a second pass port to the one-cycle
       arbitration path.
     - minor
     - Not adopted as a rule. LANES is 8; the cell count is recorded in
       runs/ against the planned size.
     - placed timing of the arbitration path (runs/)
   * - E1
     - Crossing state was reset only on its own side. A core reset while
       clk_ch was stopped left the channel side's pointers stale, and a host
       reset shorter than a clk_host period could send host_done twice.
     - breaks function
     - Every crossing is closed and cleared on both sides by the clear
       handshake of tfi_cross_clear, which runs on each side's own clock and
       waits for a stopped clock to restart.
     - bench runs ``stop_restart`` (core reset while clk_ch is stopped) and
       ``reset_host`` (pulse shorter than one clk_host period)
   * - E2
     - A core reset cleared every record of the frames in flight, so no
       report ever followed for them.
     - breaks function
     - tfi_host_port keeps the tags of accepted, unreported frames in a list
       that a core reset does not clear, and reports each cut after the
       resync.
     - bench run ``reset_core`` (one cut report for every accepted frame)
   * - E3
     - Readout released a buffer at its last store read while up to 40
       symbols a head were still on chip; a channel reset then cut the next
       frame and reported the old one good.
     - breaks function
     - A buffer is released only when its frame has drained from every head.
       A channel reset cuts the frames that :doc:`interface`, section
       "Resets", names, and readout resumes at a frame's first block.
     - bench run ``reset_ch`` (reset about 30 symbols before a frame's last
       symbol)
   * - E4
     - In shift one clk_test mean judged the port registers of four trees of
       different depth, so shallow register-port registers missed the
       port-skew bar.
     - blocks sign-off
     - The shift constraints create clk_test_core, clk_test_host,
       clk_test_ch and clk_test_reg on the clock mux outputs after the tree.
     - sign-off timing and clocks in shift, run M's sign-off (runs/r09)
       and sign-off L2 of run L (runs/r08): port skew within its bar for
       each of the four test clocks at every corner
   * - E5
     - A register-port reset could not abandon an access that the core had
       already completed.
     - costs a milestone
     - An access that reached the core completes there and one that did not
       is dropped. ACCESS_STATUS says which.
     - bench run ``reset_reg``
   * - E6
     - A core reset reached host_ready only through a synchronizer, so the
       port took words while the core was in reset.
     - breaks function
     - Superseded by case R3 below. host_ready falls on a clk_host edge two
       to four cycles after the core reset, and frames taken in those cycles
       are reported cut.
     - bench run ``reset_core``
   * - B1
     - The limits gave the resets a 20 ns input budget beside an 8.695 ns
       bound, and scan_out in func a 20 ns budget against an 8.695 ns clock.
     - blocks sign-off
     - Limits changed before this design started: resets take a driver and
       the crossing bound, scan ports take 50% of the clock that times them.
     - sign-off sdc check (early run in CI)
   * - B2
     - Skew and insertion delay had no goal in the limits.
     - minor
     - Measured per domain by the project's own script after each clock
       tree, macro clock pins included.
     - ``make clock-report`` (tests/clock) on the extracted final layout;
       in run M (runs/r09), as in run L, clk_core skew 0.521 ns is within
       its target and insertion 2.825 ns over it, listed in signoff/pending
       (run K: 0.630 and 2.905 ns; run N: 0.437 and 2.391 ns on a layout
       whose routing did not finish; run P, runs/r10: 0.411 and 2.345 ns
       on its routed layout before the ECO, whose routing did not finish
       either)
   * - B3
     - The cell ceiling of 62,000 allows three times the planned logic.
     - minor
     - Not adopted. The first synthesis count is recorded against the
       planned 31,000.
     - runs/ synthesis count
   * - B4
     - A clock root at the core centre can be reached only around the macro
       column, so insertion delay was estimated at 2.5 to 2.85 ns.
     - costs a milestone
     - clk_core enters at mid-height on the west edge and its root sits in
       the centre channel between pairs 1 and 2.
     - ``make clock-report`` on the extracted final layout at maximum RC
       (runs L and M: clk_core insertion 2.825 ns, over the 2.7 ns target)
   * - B5
     - The west end of each macro channel carries about 300 of some 416
       horizontal tracks at 8 lanes.
     - minor
     - Channels are sized from global route.
     - global-route overflow (runs/r03, 8 at placement; runs K, L, M and
       N, 0 after the tree)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A reset of one domain cleared the crossing flops of a running domain
       asynchronously, inside the setup window of logic that was not in
       reset (a fill request changing under the bank arbiter).
     - breaks function
     - A flip-flop is reset asynchronously only by its own domain. Peer
       resets arrive through the clear handshake and act on the running
       side's own clock edges; Gray pointers and toggles are never reset
       asynchronously.
     - bench run ``reset_host`` (frames in the store survive a host reset
       during readout); structure is held by the crossings check
   * - R2
     - A host reset cleared the tag list, so a frame whose first words waited
       in the host FIFO was never reported.
     - breaks function
     - The tag list is cleared only when both rst_core_n and rst_host_n are
       low. After a host reset the core names the frames it holds and the
       host port reports the rest cut.
     - bench run ``reset_host`` (frame waiting in the FIFO)
   * - R3
     - A core reset dropped host_ready off the clock edge, so a word the
       buffer manager saw accepted could vanish unreported, and the edge
       could fall in the manager's setup window.
     - breaks function
     - Port outputs fall only on their own clock edges after the
       synchronized request, and frames taken meanwhile are reported cut.
     - bench run ``reset_core`` (reset right after an accepted first word)
   * - R4
     - The drain mark toggled when the last symbol entered the output
       register, so a channel stop and reset before the channel sampled it
       reported a frame good that never reached tape.
     - breaks function
     - The drain mark toggles at the edge at which the channel samples the
       last symbol.
     - bench run ``stop_restart`` (clk_ch stopped right after the last
       symbol, then rst_ch_n)
   * - R5
     - A core reset with clk_host stopped cleared the reports of frames that
       had already reached tape, which were then reported cut.
     - breaks function
     - Results wait in a queue that a core reset alone does not clear, and
       are sent before the host port reports the remaining tags cut.
     - bench run ``reset_core`` (clk_host stopped while two frames finish)
   * - R6
     - ch_gate had no defined meaning.
     - breaks function
     - ch_gate is a symbol enable with one cycle of latency after it is
       sampled. It pauses a block without loss and does not affect the
       frame's report.
     - bench run ``gate_pause``

Faults at the ports after layout
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Readout walked the heads in one counter, so a head whose two word
       slots were full held every other head. A pause on one head made the
       others underrun, and a channel that waited for one head hung.
     - breaks function
     - Each head keeps its own position and a queue of two frames in
       tfi_addr_gen, and the heads take turns for one read slot a cycle.
     - bench runs ``gate_pause`` and ``gate_hold``
   * - P2
     - tfi_frame_ctrl and tfi_fill each took the fill buffer from the free
       flags in different cycles. When both buffers were freed on
       consecutive cycles, a frame's words went to one buffer and its tag,
       passes and readout to the other, and a later frame reached the heads
       with an earlier frame's data, reported good.
     - breaks function
     - tfi_frame_ctrl takes the buffer that tfi_fill latched when it opened
       the frame.
     - bench run ``reset_ch`` (rst_ch_n between the heads' last symbols of a
       frame read from the second buffer)
   * - P3
     - A core reset within about four clk_core cycles after the last head
       took a frame's last symbol lost the drain mark in flight, so the frame
       was reported cut.
     - breaks function
     - The drain receiver, the tags and drain marks of the frames in readout
       keep the records' reset, and such a frame is decided four clk_core
       cycles after the core's reset ends.
     - bench run ``reset_core`` (rst_core_n 1 to 25 ns after the last
       symbol)
   * - P4
     - A head started a frame on the first symbol in its FIFO. With a pointer
       synchronizer that resolved a cycle late, it underran at the second.
     - costs a milestone
     - A head between frames takes the next frame's first symbol only with
       four symbols in its FIFO.
     - ``make late-sync`` (every bench run, synchronizer seeds 1 to 3)
   * - P5
     - A frame in readout at a core reset was decided only once the channel
       side acknowledged the reset. With clk_ch stopped, no frame was
       reported, host_ready stayed low and no frame was taken until clk_ch
       restarted.
     - breaks function
     - Such a frame is decided four clk_core cycles after the core's reset
       ends, whether clk_ch runs or not.
     - bench run ``reset_core`` (rst_core_n while clk_ch is stopped)
