Integration notes
=================

Monaghan-TFI is delivered to the chip as one hard block, ``tfi``. It is flat,
with no hardened partition inside it, and it carries its own clock trees, its
own supply grid up to TopMetal1 and its own scan chains. The ports, protocols
and registers are given in :doc:`interface`, and the floorplan inside the
block in :doc:`specification`, section "Floorplan". Figures come from the
final layout of run F (runs/r06) unless a table names another source.

Outline
-------

Coordinates are in the block's own frame, with the origin at the lower left
corner of the die. The outline is fixed (:doc:`specification`, section "Sizes
and margins").

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die, the block's boundary
     - 1533.60 x 2294.46 um (3.519 mm2)
   * - core
     - 1513.44 x 2271.78 um (3.438 mm2)
   * - core offset in the die
     - 10.08 um in x, 11.34 um in y, the same on both sides
   * - rows
     - 601 rows of 3.78 um, on the 0.48 um CoreSite

Pins
----

The block has 235 signal pins on its west, east and south edges and 40
supply pins on TopMetal1. No pin lies on the north edge. A signal pin on
Metal3 is 0.20 um wide and reaches 0.72 um into the die (clk_core 0.80 um),
and a signal pin on Metal2 is 0.20 um wide and 0.72 um deep. Positions are pin
centres measured along the edge, y on the west and east edges and x on the
south edge. The LEF abstract holds the exact shape of every pin.

.. list-table:: Pins by edge, run F
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span (um)
   * - west
     - Metal3
     - 88
     - y 140.28 to 1641.78
   * - east
     - Metal3
     - 49
     - y 142.38 to 1194.48
   * - south
     - Metal2
     - 98
     - x 20.64 to 351.84
   * - north
     -
     - 0
     -
   * - over the core
     - TopMetal1
     - 40 (20 VDD, 20 VSS)
     - x 22.58 to 1498.98
   * - total
     -
     - 275
     -

.. list-table:: Pin groups, run F
   :header-rows: 1

   * - pins
     - count
     - edge
     - layer
     - span (um)
   * - clk_host
     - 1
     - west
     - Metal3
     - y 140.28
   * - host_last, host_first, host_valid, host_ready
     - 4
     - west
     - Metal3
     - y 488.88 to 522.48
   * - host_data[63:0]
     - 64
     - west
     - Metal3
     - y 453.18 to 1641.78
   * - host_tag[7:0]
     - 8
     - west
     - Metal3
     - y 629.58 to 766.08
   * - host_done, host_done_cut, host_done_tag[7:0]
     - 10
     - west
     - Metal3
     - y 627.48 to 728.28
   * - clk_core
     - 1
     - west
     - Metal3
     - y 1147.86
   * - clk_ch
     - 1
     - east
     - Metal3
     - y 142.38
   * - ch_symbol[31:0]
     - 32
     - east
     - Metal3
     - y 381.78 to 1194.48
   * - ch_valid, ch_block_start, ch_track_start, ch_gate (4 each)
     - 16
     - east
     - Metal3
     - y 547.68 to 1013.88
   * - scan_en, test_mode
     - 2
     - south
     - Metal2
     - x 20.64 to 164.64
   * - scan_out[7:0]
     - 8
     - south
     - Metal2
     - x 87.84 to 279.84
   * - scan_in[7:0]
     - 8
     - south
     - Metal2
     - x 140.64 to 299.04
   * - clk_reg, clk_test
     - 2
     - south
     - Metal2
     - x 126.24 and 159.84
   * - rst_reg_n, rst_ch_n, rst_host_n, rst_core_n
     - 4
     - south
     - Metal2
     - x 133.44 to 335.04
   * - reg_req, reg_write, reg_addr[5:0], reg_wdata[31:0]
     - 40
     - south
     - Metal2
     - x 128.64 to 351.84
   * - reg_ack, reg_rdata[31:0], reg_irq
     - 34
     - south
     - Metal2
     - x 155.04 to 342.24

The groups on one edge overlap, because the pin placer interleaves them. The
south pins stay west of the macro column (x 374.82 um), since nothing inside
the block routes upright across bank 0. clk_core enters at mid-height on the
west edge, level with the centre channel that holds its root.

Layers and keep-outs
--------------------

The block occupies Metal1 to TopMetal1 over its whole outline. TopMetal2 is
left to the chip.

.. list-table:: Layers inside the block
   :header-rows: 1

   * - layer
     - use
     - routed signal wire, run F
   * - Metal1
     - cell pins, the rails of the grid
     - none
   * - Metal2
     - signal routing, macro pins and obstructions, south pins
     - 1,139 mm
   * - Metal3
     - signal routing, macro obstructions, west and east pins
     - 1,287 mm
   * - Metal4
     - signal routing, macro supply pins and obstructions
     - 933 mm
   * - Metal5
     - signal routing, horizontal supply stripes
     - 709 mm
   * - TopMetal1
     - vertical supply stripes, which are the supply pins
     - none
   * - TopMetal2
     - not used
     - none

The LEF abstract of run F's layout obstructs each of Metal1 to Metal5 with
one rectangle from (0, 0) to (1533.60, 2283.75) um, which is where the
block's shapes end. The strip from y 2283.75 um to the north edge holds no
shape of the block. TopMetal1 carries only the supply pins, and the abstract
has no obstruction there, so the chip's grid can reach them. The chip may
cross the block on TopMetal2, and it reaches the supply pins with TopVia2. Because the abstract gives no antenna
figures for the pins, the chip's antenna check of a wire that ends on a block
pin does not see the gate behind the pin.

Power
-----

VDD and VSS are the only supplies. The eight macros take VDD on their VDD! and
VDDARRAY! pins and VSS on VSS!, all inside the block.

.. list-table:: Supply pins, run F
   :header-rows: 1

   * - net
     - pins
     - layer
     - width
     - left edges (x)
     - extent (y)
   * - VSS
     - 20
     - TopMetal1
     - 2.2 um
     - 22.58 um + k x 75.6 um, k = 0 to 19
     - 10.71 to 2283.34 um
   * - VDD
     - 20
     - TopMetal1
     - 2.2 um
     - 60.38 um + k x 75.6 um, k = 0 to 19
     - 11.12 to 2283.75 um

.. list-table:: Grid
   :header-rows: 1

   * - layer
     - shapes
     - width (um)
     - pitch of each net (um)
     - direction
   * - Metal1
     - rails along every row
     - 0.44
     - 3.78
     - horizontal
   * - Metal5
     - stripes over the cell rows, mid-row, VDD 37.8 um above VSS
     - 2.2
     - 75.6
     - horizontal
   * - Metal5
     - straps across each macro's Metal4 supply pins, VDD 20 um above VSS
     - 2.0
     - 40.0
     - horizontal
   * - TopMetal1
     - stripes, VDD 37.8 um right of VSS
     - 2.2
     - 75.6
     - vertical

Via stacks join the rails to TopMetal1 where they cross, the Metal5 stripes
and straps are joined to TopMetal1, and the straps to the macros' Metal4
supply pins.

The block's share of the chip's static IR-drop budget is 2.5% per rail,
taken from its TopMetal1 pins down to the cells and macros. The chip's grid
adds its own drop from the supply to those pins, and the chip's budget must
keep the block's share free.

.. list-table:: Static IR drop, run F (sign-off)
   :header-rows: 1

   * - rail
     - worst drop
     - average drop
     - limit
   * - VDD
     - 1.03 mV (0.09%)
     - 0.19 mV
     - 2.5% (30 mV)
   * - VSS
     - 1.71 mV (0.14%)
     - 0.20 mV
     - 2.5% (30 mV)

The drop was solved at the typical corner (1.20 V) for the power of the func
workload on the final netlist, 42.59 mW (35.5 mA), with every TopMetal1 pin
held at its supply along its whole length. To match that assumption, the
chip's TopMetal2 stripes must cross and connect all 40 straps.

Clocks
------

The block has five clock pins and a tree for each functional domain. clk_core
runs from its pin to its multiplexer by the west strip and from there on a
trunk of sg13g2_buf_16 stages to the taps (:doc:`specification`, section
"Clock distribution"). clk_host, clk_ch and clk_reg start at their
multiplexers in the south band. In shift, clk_test reaches every domain
through the same multiplexers.

.. list-table:: Clock arrival at the sinks (ns from the clock pin), run X2
   :header-rows: 1

   * - clock
     - sinks
     - corner
     - earliest
     - register mean
     - register mean midway, without derate
     - latest
     - SRAM clock pins
   * - clk_core
     - 4,450 registers, 8 SRAMs
     - slow
     - 2.074
     - 2.257
     - 2.143
     - 2.409
     - 2.074 to 2.403
   * - clk_core
     - 4,450 registers, 8 SRAMs
     - fast
     - 0.927
     - 0.995
     - 0.944
     - 1.125
     - 0.927 to 1.125
   * - clk_host
     - 1,357 registers
     - slow
     - 1.544
     - 1.735
     - 1.646
     - 1.784
     -
   * - clk_host
     - 1,357 registers
     - fast
     - 0.652
     - 0.725
     - 0.687
     - 0.747
     -
   * - clk_ch
     - 161 registers
     - slow
     - 1.036
     - 1.065
     - 1.008
     - 1.117
     -
   * - clk_ch
     - 161 registers
     - fast
     - 0.441
     - 0.450
     - 0.426
     - 0.470
     -
   * - clk_reg
     - 130 registers
     - slow
     - 0.811
     - 0.832
     - 0.786
     - 0.862
     -
   * - clk_reg
     - 130 registers
     - fast
     - 0.340
     - 0.350
     - 0.330
     - 0.361
     -

The rows are the project's clock report (``make clock-report``,
tests/clock/clock_report.tcl) on run X2's final database (after the ECO's
third round, runs/r12), one OpenROAD session
for each corner with the func SDC read after the tree, that corner's Liberty
only (standard cells at slow 1.08 V 125 C or fast 1.32 V -40 C, the macros at
slow 1.08 V 125 C or fast 1.32 V -55 C) and the flow's extraction at that
corner's RC (slow with maximum RC, fast with minimum RC, as sign-off's). A
sink's figure is its late arrival, which includes the func SDC's 5% late
derate. Registers are the clock pins that OpenSTA's all_registers gives for
the domain (flip-flops and the lockup latches), and the means leave the SRAMs
out. The midway column is the registers' mean latency halfway between early
and late, which carries no derate; the port budgets count from it (section
"Port timing"), and the chip's tree balances each interface against that
figure of its domain at the corner in use. It agrees with the sign-off's own
clock arrival figures of run X2 to the picosecond (clk_core 2.143 ns at slow).

Clock nets are routed on Metal4 and Metal5 only (:doc:`specification`,
section "Floorplan"). clk_core's latest sink at slow, 2.409 ns, is within the
block's target of 2.7 ns; at fast it is 1.125 ns.

Port timing
-----------

Every interface budget in the SDC counts from the mean clock arrival of its
domain inside the block, not from the clock pin. Each set_input_delay and
set_output_delay names as its reference pin the register clock pin whose
latency, taken midway between early and late, is nearest the mean of those
latencies over the domain's registers at the corner in use. Both SDC files
get that pin from ``at_mean_arrival`` in the sign-off helper that they source
(/opt/signoff/sdc.tcl), and the mean leaves out the macros and clock gates. A
host input delay of 6.5 ns therefore counts from the clk_host edge at the
block's mean host register, which comes about 1.646 ns after the edge at the
clk_host pin at slow in run X2 (the clock report's midway mean).
When the chip clocks its own registers on an interface at the block's mean
arrival without derate, the budgets hold as written.

Sign-off holds each port register within 0.5 ns of its domain's mean on
clk_core and clk_host, 0.6 ns on clk_ch and 1.2 ns on clk_reg; the
sign-off clocks check of runs L and M passes that bar (runs/r08_signoff.txt,
runs/r09_signoff.txt).

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input delay, max and min (ns)
     - output delay, max and min (ns)
     - load
   * - host_*
     - func
     - clk_host
     - 6.5, 1.0
     - 6.5, 0.0
     - 20 fF
   * - ch_*
     - func
     - clk_ch
     - 9.0, 0.0
     - 9.0, 0.0
     - 10 fF
   * - reg_*
     - func
     - clk_reg
     - 20.0, 0.0
     - 20.0, 0.0
     - 10 fF
   * - scan_*, test_mode
     - func
     - the clock of the first or last register reached
     - half its period, 0.0
     - half its period, 0.0
     - 10 fF
   * - host_*, ch_*, reg_*, scan_in, scan_out
     - shift
     - clk_test through the multiplexer of the domain reached
     - 20.0, 0.0
     - 20.0, 0.0
     - as in func

The SDC assumes that sg13g2_buf_4 drives each input and sg13g2_buf_8 each
clock pin. The reset pins have no budget. Their paths into the reset
synchronizers are bounded at 8.695 ns with no hold check, so the chip's reset
network needs no balancing against the clocks.

Resets and stopped clocks
-------------------------

Each domain has an active-low reset pin, asserted asynchronously and released
through a reset synchronizer on the domain's own clock. A domain leaves reset
three edges of its own clock after its pin rises. A domain whose clock is
stopped leaves reset only once its clock restarts.

.. list-table::
   :header-rows: 1

   * - domain
     - reset pin
     - released on
     - clock may stop
   * - core
     - rst_core_n
     - clk_core
     - only while clk_host, clk_ch and clk_reg are stopped too
   * - host
     - rst_host_n
     - clk_host
     - at any phase, with or without its reset, while clk_core runs
   * - ch
     - rst_ch_n
     - clk_ch
     - at any phase, with or without its reset, while clk_core runs
   * - reg
     - rst_reg_n
     - clk_reg
     - at any phase, with or without its reset, while clk_core runs

clk_core carries the clear handshake of every crossing, hence its rule in the
table. A stopped clock holds its domain as it was. A peer's reset that falls
while a clock is stopped takes effect on that domain's first edges after the
restart, before any transfer, and the running side of the crossing stays
closed until then. A core reset while clk_ch is stopped still reports every
listed frame, raises host_ready and lets new frames into the store, and their
readout waits for clk_ch. rst_core_n and rst_host_n low together clear the records of
accepted frames. What each reset does to frames and ports, and how soon each
interface works again, is given in :doc:`interface`, section "Resets".
clk_test is used only in shift (section "Scan").

Scan
----

Every flip-flop is a scan flip-flop (sg13g2_sdfrbp_1) on one of eight chains
from scan_in[i] to scan_out[i], ordered by domain. A lockup latch
(sg13g2_dllrq_1), open while the launching domain's clock is low, sits where a
chain changes domain.

.. list-table:: Scan chains, run F
   :header-rows: 1

   * - chain
     - flops
     - domains in shift order
     - lockup latches
   * - 0, 1, 2
     - 749 each
     - core
     -
   * - 3, 4
     - 748 each
     - core
     -
   * - 5
     - 748
     - core 598, host 150
     - scan_lockup_5_598
   * - 6
     - 748
     - host
     -
   * - 7
     - 748
     - host 458, ch 160, reg 130
     - scan_lockup_7_458, scan_lockup_7_618
   * - total
     - 5,987
     -
     - 3

In shift, test_mode and scan_en are held at 1 and every reset pin at 1.
clk_test (25 MHz) then clocks every domain through its multiplexer, each
reset synchronizer passes its pin straight through, and every clock gate
passes the clock. ``make scan-sim`` shifts all eight chains on the final
netlist in 2,279 cycles (runs E and F).

In func, test_mode and scan_en are held at 0. The func SDC still gives the
test pins half the period of the clock whose registers they reach.

.. list-table:: Test pin budgets in func
   :header-rows: 1

   * - pins
     - clock
     - budget
   * - test_mode, scan_en, scan_in[0] to scan_in[5], scan_out[0] to
       scan_out[4]
     - clk_core
     - 4.348 ns
   * - scan_in[6], scan_in[7], scan_out[5], scan_out[6]
     - clk_host
     - 5.0 ns
   * - scan_out[7]
     - clk_reg
     - 20.0 ns

Neither mode times a change of test_mode or scan_en, because both are
constants in each mode. Capture is not a signed-off mode, and a capture cycle
that clocks two domains at once is not timed by the block's constraints.

Shift-mode exceptions
~~~~~~~~~~~~~~~~~~~~~

The four test clocks come from the one clk_test pin, but their trees differ
by up to 2.0 ns at slow (the clk_test means above), and the functional paths
between clk_core and the other domains would miss hold in shift. Those that
end on a flop's D pin or a clock gate's GATE pin have their hold check
removed in shift. With scan_en at 1 every scan flop takes SCD and every clock
gate passes the clock, so neither pin is captured, but the kit's hold checks
on D and GATE carry no SCE condition. The same paths keep their setup checks,
and the scan paths, which end on SCD, and the lockup latches keep every check.

.. list-table:: Hold exceptions in constraints/tfi_shift.sdc
   :header-rows: 1

   * - from
     - to
   * - clk_test_core
     - D and GATE pins clocked by clk_test_host, clk_test_ch or clk_test_reg
   * - clk_test_host, clk_test_ch, clk_test_reg
     - D and GATE pins clocked by clk_test_core

tests/shift/sce_check.tcl is the proof. It reads the final netlist under the
shift SDC's case analysis and requires SCE at logic 1 on every instance that
has an SCE pin. On run F it found 6,039 of 6,039, the 5,987 scan flops and 52
clock gates (``make shift-sce``). With scan_en held low
(tests/cases/shift_scan_en_low.sdc) it finds none and fails
(``make shift-sce-bad``). Both run in CI.

One shift hold path is still open. host_data[21] into
u_host_port.word_data[21]/D misses by 0.0015 ns at fast in run F's sign-off,
because it starts at an input port, which the exceptions do not cover
(signoff/pending).

Views
-----

``make views`` builds the views from the final database into
build/tfi/views/. The LEF abstract and the two Liberty models are also
committed in views/.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - layout
     - tfi.gds
     - streamed from the final database, fill cells included
   * - abstract
     - tfi.lef
     - outline, pins, supply pins on TopMetal1, obstructions on Metal1 to
       Metal5
   * - timing
     - tfi_slow.lib, tfi_fast.lib
     - func mode, slow 1.08 V 125 C with maximum RC, fast 1.32 V -40 C with
       minimum RC
   * - netlist
     - tfi.v, tfi_power.v
     - the final netlist with its scan chains, without and with supply pins
   * - parasitics
     - tfi_slow.spef, tfi_fast.spef
     - extracted from the final layout at each corner
   * - constraints
     - tfi_func.sdc, tfi_shift.sdc
     - each mode's constraints as read with the tree built, written flat, so
       that the chip needs neither the block's variables nor its helper
       procedures

Each timing view is written in a session with only its own corner loaded.
With both corners loaded, the fast view would take the slow corner's clock to
output and hide hold misses at the chip level. The views leave out the clock
ports' driving cell, which the SDC sets for the block alone, and the output
loads, which the models' own load tables carry. A model keeps one
clock-to-output figure for each arc, the latest, so the chip's hold checks at
the block's outputs are optimistic by up to 25.7 ps at slow and 10.2 ps at
fast (run F). The models carry no derate, and the chip derates the block's
arcs itself.

``make views-check`` reads the abstract and both models back into OpenROAD
and compares setup, hold and clock to output at 24 sample host, channel and
register ports with the block's own timing at the same corner, within 5 ps.
On run F the worst difference was 1.73 ps at slow and 1.69 ps at fast.
``make views-check-bad`` shows that the fast model fails against slow
timing.
