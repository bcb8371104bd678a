r02: testbench, coverage, mutants and gate-level runs
=====================================================

The testbench was written from the specification against the reference
model and run on the RTL through ``signoff run signoff/tfi.toml --only
design,bench``. Its first run failed four of ten runs, each on a fault of
the RTL:

.. list-table::
   :header-rows: 1

   * - run
     - the bench's line
     - cause and fix
   * - registers
     - ACCESS_STATUS reads 0x00000002 after power-up
     - The power-up handshake was taken for a register-port reset. A reset
       seen while the core side requests its own clear no longer counts.
   * - reset_reg
     - SCRATCH write took effect but ACCESS_STATUS reads 0x00000002
     - The port lowered its request when the acknowledge came back, so a
       reset before the microcontroller saw reg_ack found no open access. The
       request now stays high until reg_req falls.
   * - reset_ch
     - the frame after the cut one carries its data (symbol ff, expected d6)
     - A channel reset cut both frames in readout. The frame behind the one
       on the heads is now read again from its first block unless a head had
       started it.
   * - reset_host
     - host_ready rose 37 clk_host edges after rst_host_n, limit 18
     - The limit in the interface was wrong: host_ready waits for the frame
       records to be resent. The interface now bounds it at 71 cycles.

After those fixes all ten runs pass (commit d693513). The figures of the
workload and stop-restart runs:

::

  bench_frame_channel_cycles=4864 bench_phase_cycles=5216 bench_stop_restart_core_cycles=37285
  bench_clk_host_stops=4 bench_clk_ch_stops=5 bench_clk_reg_stops=4
  bench_rst_host_resets=2 bench_rst_ch_resets=2 bench_rst_reg_resets=2 bench_rst_core_resets=1
  bench_frames_good=1 bench_frames_cut=5

Coverage reached 98.7% of lines and 98.1% of branches with no exclusion.
Mutants: 26 of 30 over all modules and 18 of 20 in control logic were
caught. One survivor (the core side of the channel crossing open during its
own request) was answered by a longer reset_core run, in which a frame goes
through fill and both passes while clk_ch is stopped after a core reset; it
now fails that run. Five survivors remain, none of which a zero-delay
simulation can show:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no run catches it
   * - u_core.u_pass.last2 never reset
     - it is reloaded on every clk_core edge during reset, and clk_core runs
       whenever any other clock does
   * - u_regs.request_history[2] stuck at 0
     - the third cycle of the window covers a synchronizer that resolves a
       cycle late, which sign-off's zero-delay runs never do. With the
       simulation model tests/bench/tfi_sync_late.sv in place of tfi_sync,
       which resolves each synchronizer a random extra cycle late, the
       reset_reg run fails on this mutant (``make late-sync-bad``), while
       every bench run passes on the design (``make late-sync``). Sign-off
       simulates its mutants on Yosys's reading of the RTL, where no
       simulation-only model can act, so it still counts the survivor
   * - bank 6 A_MEN stuck at 1
     - the macro then reads while idle, and no output uses those reads
   * - u_reset_sync_host.stage2 never reset
     - with clk_host running in reset it is cleared by stage1 on the next
       edge; it shows only as one edge less of release delay
   * - u_host_clear_host settle count running without the acknowledge
     - it shortens the settle time, which matters only for a metastable
       synchronizer

Gate-level simulation passed all ten runs on the synthesized netlist from
three random starts and from all ones (``--only gatesim``, 85 s); the final
netlist does not exist yet. The crossings and structure checks pass on the
placed netlist (``-D layout=placed``).
