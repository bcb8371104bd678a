r01: trial synthesis and placement
==================================

The whole RTL was synthesized at full size with LANES = 8 and taken through
the floorplan, scan replacement, the grid, placement with scan stitching and
a global route.

Size and LANES
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 25,287 (23,102 logic cells, 2,183 buffers, 8 macros)
   * - flip-flops, clock gates
     - 5,987, 52
   * - one encoder lane
     - 197 cells (32 flip-flops), from a synthesis of tfi_core alone
   * - core at 52% starting utilization
     - 1512.96 x 2268.00 um (3.43 mm2), die 1533.12 x 2290.68 um

The planned size is about 31,000 instances. Eight lanes come to 25,287
cells; sixteen lanes would add eight lanes and a second pass port, an
estimate of about 27,000 cells from the lane's count, still short of the
plan. Sixteen lanes were not built, because the pass engine at eight lanes
already takes 48% of the frame (the workload run measures 5,216 clk_core
cycles of fill and passes against 11,187) and a second pass port lengthens
the one-cycle arbitration path. Four lanes would take 82% of the frame.
LANES stays at 8 and the shortfall against the planned size is recorded.

Timing and congestion
---------------------

Placed setup WNS was -3.25 ns (TNS -1161 ns), and -8.93 ns after global
route. The worst paths started at the channel crossing's hold flags and ran
through fanout trees of sg13g2_buf_1 into every head:

::

  Startpoint: u_ch_clear_core.u_peer_sync.q[0]$_DFF_PN0_
  Endpoint: u_head_fifo0.storage[7][9]$_DFFE_PP_
     3    0.069    1.374    1.383    3.918 ^ _29841_/Y (sg13g2_nor3_1)
     8    0.265    1.664    1.451    5.370 ^ fanout7399/X (sg13g2_buf_1)
                                   -3.246   slack (VIOLATED)

Global routing ended with 10,324 overflows:

::

  Metal2          415468        153439           36.93%             1 /  4 / 4480
  Metal3          483926        150649           31.13%             7 /  1 / 3386
  Metal4          417358         51116           12.25%             1 /  4 / 1949
  Metal5          480861         46016            9.57%             5 /  1 / 509

Most of it lies over banks 4 to 6 and in the channels between facing
macros. The placer had put the read-data AND-OR trees of the pass engine and
the readout in the middle of the macro column, so bank read data ran
vertically over the macros, where only Metal5 is free.

Fixes that followed
-------------------

* The hold flags are registered in each band of the datapath, and the FIFO
  drops a push during a hold instead of raising full (commits 97cf822 and
  993f49b).
* The next run places each unit in its band by placement regions, moves the
  spare rows above and below the column into the pin channels, separates the
  tie cells and repairs timing after placement.

Not run here: clock tree, routing, hold, DRC.
