r03: placement closure
======================

The placement of r01 missed setup by 3.25 ns and overflowed global routing
10,324 times, because the read-data trees of the pass engine and the readout
sat in the middle of the macro column and the crossing hold flags fanned out
through chains of sg13g2_buf_1. Run r03 (commit 1f7fbf5, from a clean
checkout through ``.ci/run``) carries every fix that the reports justified:

* The hold flags are registered in each band of the datapath and kept out of
  the FIFO's full flag (RTL, commits 97cf822 and 993f49b).
* Placement regions hold the host port, host FIFO, fill, pass engine and
  address generator in the west band, the readout, heads, head FIFOs and
  channel port in the east band, and the register and reset logic in the
  south band. The banks' own registers stay free and settle in their pin
  channels, so each read bus leaves its channel horizontally.
* The spare rows above and below the macro column were moved into the four
  pin channels.
* Tie cells are separated, repair_design builds fanout trees without
  sg13g2_buf_1, and repair_timing runs after global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r03
   * - placed setup WNS, func, slow
     - -3.25 ns
     - +0.311 ns
   * - placed setup TNS
     - -1161 ns
     - 0.0 ns
   * - bank arbitration path slack
     - not reported
     - +1.897 ns (u_core.u_addr_gen.ro_count[0] to u_core.g_bank[7].u_bank.address_q[4])
   * - core reset recovery slack
     - +0.77 ns
     - +0.747 ns
   * - global-route overflow
     - 10,324
     - 8 (Metal3 1, Metal5 7)
   * - utilization, floorplan and placed
     - 52.0%, 53.9%
     - 52.0%, 53.9%

The layout picture is runs/tfi_placed.png and the congestion map
runs/tfi_congestion.png. The early sign-off (lock, sdc, constrained,
exceptions) and the floorplan check pass on this placement. Timing here uses
ideal clocks and estimated wires; hold is not judged before the clock tree.

The placed netlist, with its scan chains, was proved equal to the
synthesized one in functional mode (``signoff run signoff/tfi.toml --only
equiv,size -D layout=placed``; synth_cells 25,238 for the RTL of this run).
