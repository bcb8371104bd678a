r04: clock tree and first routing
=================================

Starting from the r03 placement, the clock trees were built with leaf
clusters of eight (the kit's fanout limit), buffers every 100 um, sg13g2_buf_4
and buf_8 with a buf_16 root, then the constraints were read again so that
the port budgets follow the tree, and setup and hold were repaired at the slow
and fast corners.

Placement runs that led here
----------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS / TNS (ns)
     - arbitration path (ns)
     - global-route WNS / TNS (ns)
     - overflow
   * - base
     - new RTL, old flow
     - -3.86 / -1459
     - -3.02
     - -9.42 / -4597
     - 9,447
   * - A
     - regions, 39-row channels, Metal5 stripes, repair without buf_1,
       repair_timing
     - +0.117 / 0
     - +0.117
     - stopped while congested
     -
   * - B
     - A with timing-driven placement
     - +0.246 / 0
     - +1.66
     - -0.71 / -10.8
     - 0
   * - D
     - B, new cells join the region of their driver
     - +0.075 / 0
     - +1.80
     - -2.34 / -20.7
     - 0
   * - E
     - D with a repair margin of 0.3 ns
     - +0.276 / 0
     - +1.80
     - -0.93 / -19.0
     - 0
   * - F (r03)
     - E, south band in the bottom corners, south pins west of the column
     - +0.311 / 0
     - +1.90
     - -2.06 / -37.9
     - 8

Run D showed 2,469 overflows after the clock tree, almost all under bank 0:
the south band sat beneath the column, where no upright route can pass. With
the south band in the bottom corners the overflow after the tree is 0.

Clock tree
----------

After the tree and repair, on placement parasitics: setup +0.063 ns, hold
+0.050 ns at both corners, 1,458 hold buffers. The own clock report
(``make clock-report`` on 4_cts.odb) gives:

::

  FAIL clk_core       sinks  4350  insertion 2.638 ns  skew 0.708 ns
  ok   clk_host       sinks  1357  insertion 1.323 ns  skew 0.004 ns
  ok   clk_ch         sinks   161  insertion 0.988 ns  skew 0.002 ns
  ok   clk_reg        sinks   130  insertion 0.628 ns  skew 0.001 ns
  utilization 56.5% of a 1513 x 2268 um core

The macro clock pins arrive at 2.24 to 2.63 ns, the bank registers from
1.93 ns, so the macros do not lead by more than 0.3 ns. The clk_core skew of
0.71 ns lies among its registers (1.93 to 2.64 ns), between the gated write
data registers of the banks and the head pipelines, and misses the 0.6 ns
target.

Routing
-------

Global route after the tree: overflow 0, setup WNS -1.73 ns before and
-1.12 ns (TNS -15.3 ns) after repair. The worst path is the write-data
select from u_core.u_addr_gen.pass_write_index into every bank's
write_data_q, where one gate drives 0.34 pF across the column.

Detailed routing was still running at the time of this record. Its
violations fell by iteration from 31,050 to 16,586, 15,864, 3,468, 2,001 and
1,626, mostly Metal2 shorts and spacing. The macro pins are a likely cause:
only 11 of the 346 signal pins of each macro lie on the routing grid
(MPL-0002).

Not run: routed timing, GDS, DRC, LVS and the whole sign-off.
