Specification
=============

Monaghan-TFI is the track formatter and C1/C2/C3 interleaver of a helical-scan
instrumentation tape drive controller. It takes user data from the buffer
manager in 64-bit words, stores each frame in a double-buffered store of eight
512 x 64 SRAMs, adds C3 parity across tracks and C2 parity down columns, and
streams the tracks as sync blocks with C1 parity, a header and a scrambler to
four write heads. It is one flat block in IHP SG13G2, timed at 115 MHz on
clk_core (slow corner, 1.08 V, 125 C). Its layout, run X2, passes sign-off
in both modes (runs/r12). The ports and registers are given
in :doc:`interface`.

Frame format
------------

A symbol is one byte, taken as an element of GF(2^8) with the field
polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and the primitive element
alpha = 0x02.

A frame holds 8 tracks (t = 0 to 7) of 32 rows (r = 0 to 31) of 64 columns
(c = 0 to 63), 16 KB in all. User data fills tracks 0 to 5, rows 0 to 27, so a
frame carries 6 x 28 x 64 = 10,752 bytes, or 1,344 host words.

Codes
~~~~~

All three codes are systematic Reed-Solomon codes with the generator
polynomial g(x) = (x + alpha^0)(x + alpha^1) ... (x + alpha^(n-k-1)). The k
data symbols d_0 to d_(k-1), taken in the order given below, are the
coefficients of x^(n-1) down to x^(n-k). The parity symbols p_0 to p_(n-k-1)
are the coefficients of x^(n-k-1) down to x^0 of the remainder of
d(x) mod g(x), and follow the data in that order.

.. list-table::
   :header-rows: 1

   * - code
     - (n, k)
     - codeword
     - generator coefficients, x^(n-k) first
   * - C3
     - (8, 6)
     - tracks 0 to 5 of one (row, column), rows 0 to 27; parity in tracks 6
       and 7
     - 01 03 02
   * - C2
     - (32, 28)
     - rows 0 to 27 of one (track, column), all 8 tracks; parity in rows 28
       to 31
     - 01 0F 36 78 40
   * - C1
     - (72, 64)
     - columns 0 to 63 of one (track, row); parity sent after the data
     - 01 FF 0B 51 36 EF AD C8 18

C3 is computed first, so C2 also protects the C3 parity tracks. The loss of
one azimuth pair, tracks (2i, 2i + 1), is two erasures in every C3 codeword.

Sync block
~~~~~~~~~~

Each row of each track is sent as one sync block of 76 symbols:

.. list-table::
   :header-rows: 1

   * - symbols
     - content
     - scrambled
   * - 0, 1
     - sync pattern 0xC7, 0x5A
     - no
   * - 2
     - frame tag
     - yes
   * - 3
     - block ID, {t[2:0], r[4:0]}
     - yes
   * - 4 to 67
     - columns 0 to 63 of the row
     - yes
   * - 68 to 75
     - C1 parity p_0 to p_7
     - yes

The scrambler of each head restarts at every sync block. Symbol j of the block
(j = 2 to 75) is sent as its value XOR s_j, where s_2 = 0xFF and
s_(j+1) = alpha x s_j in GF(2^8), so s_j = 0xFF x alpha^(j-2). C1 parity is
computed on the symbols before scrambling.

Head order
~~~~~~~~~~

The azimuth pairs are tracks (0, 1), (2, 3), (4, 5) and (6, 7). Head h writes
track h and then track h + 4, rows 0 to 31 of each, so the four heads write two
pairs at once. A head sends 2 x 32 x 76 = 4,864 symbols a frame at one symbol a
clk_ch cycle, which sets the throughput of one frame per 4,864 clk_ch cycles
(97.28 us, 11,187 clk_core cycles).

Frame store
-----------

Eight banks of RM_IHPSG13_1P_512x64_c2_bm_bist hold two frames (buffer b = 0
and 1). A word is 8 adjacent columns (w = c / 8) of one row of one track, with
column 8w + k in bits 8k + 7 to 8k. The word (b, t, r, w) lives in bank
(t + r + w) mod 8 at address {b, t[2:0], r[4:0]}. Each bank holds exactly one
word of every (b, t, r). Consecutive accesses of every pattern in the design
touch different banks: C3 steps across tracks, C2 steps down rows, and fill and
the readout of each head step along a row.

A frame moves through four phases in its buffer: fill, C3 pass, C2 pass and
readout. tfi_frame_ctrl gives one buffer to fill and the passes while the other
is read out. A phase starts only when the last write of the phase before has
been granted, so no read overtakes a write. Each head reads its own two tracks
on its own. A head starts the next frame as soon as that frame is complete in
the store and the head has room for it, which can be before the other heads
finish the frame before. A buffer is given to fill only when its frame's last
symbol has drained from every head, so the heads can drift apart by as much as
the two buffers hold.

.. list-table:: Clock cycles a frame, at 115 MHz
   :header-rows: 1

   * - phase
     - bank accesses
     - cycles at 8 lanes, no conflict
   * - fill
     - 1,344 writes
     - 1,546 (host words at 100 MHz)
   * - C3 pass
     - 1,344 reads, 448 writes
     - 1,792
   * - C2 pass
     - 1,792 reads, 256 writes
     - 2,048
   * - fill and both passes
     -
     - 5,386 of 11,187
   * - readout
     - 2,048 reads
     - spread over 11,187

Readout wins every bank it asks for, and in back-to-back frames the passes of
one frame run beside the readout of the frame before. With a full-rate host,
fill and both passes (PHASE_CYCLES) of the four back-to-back frames of bench
run ``workload`` take 5,201, 7,231, 5,215 and 5,201 cycles (at most 65%) at
commit 2965a72. The second frame's passes wait longest on the readout of the
first. The limit is 9,509 cycles (85%).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - tfi_host_port
     - clk_host
     - pin registers, FIFO write side, frame reports, tag list
   * - tfi_async_fifo
     - two
     - Gray-pointer FIFO (host 16 x 74 bits, each head 16 x 10 bits)
   * - tfi_cross_clear
     - one
     - the clear handshake of one side of a crossing
   * - tfi_fill
     - clk_core
     - checks tag, first, last and length, and writes user words
   * - tfi_frame_ctrl
     - clk_core
     - buffer ownership, phase sequencing, cut flags, report queue
   * - tfi_addr_gen
     - clk_core
     - (track, row, word) address generators of every requester and the
       per-bank arbiters
   * - tfi_bank (x 8)
     - clk_core
     - input register, SRAM wrapper and read register at the macro pins
   * - tfi_pass
     - clk_core
     - C3 and C2 sequencing over LANES encoder lanes
   * - tfi_rs_lane (x LANES)
     - clk_core
     - GF(2^8) encoder lane for RS(8,6) or RS(32,28)
   * - tfi_readout
     - clk_core
     - two-word buffer for each head
   * - tfi_head (x 4)
     - clk_core
     - byte serializer, header, C1 encoder, scrambler, FIFO write side
   * - tfi_channel_port
     - clk_ch
     - FIFO read sides, gate and output registers, underrun flags, drain
       marks
   * - tfi_reg_port
     - clk_reg
     - request/acknowledge port and interrupt register
   * - tfi_regs
     - clk_core
     - control, status and interrupt registers

Wrappers: tfi_sram (the macro, BIST inputs tied off, A_DLY tied high, A_BM
driven as eight byte enables), tfi_clock_gate (sg13g2_slgcp_1, test enable on
scan_en), tfi_clock_mux (functional clock or clk_test), tfi_sync (two-flop
synchronizer) and tfi_reset_sync.

Lanes and size
~~~~~~~~~~~~~~

LANES is 8. A lane takes one symbol a cycle, so eight lanes take the whole
word that a bank read delivers each cycle, and the pass engine moves one word
a cycle. The requirements allow 4 to 16 lanes. Sixteen lanes would need a
second pass read port to feed them, as well as eight more lanes, and the frame
budget does not call for them. At eight lanes, fill and both passes stay within
the 85% of the frame allowed (section "Frame store").

The planned size of about 31,000 instances assumed more logic than that
budget needs. It is replaced by the counts below.

.. list-table:: Size at eight lanes
   :header-rows: 1

   * - count
     - figure
     - source
   * - synthesized cells, macros included
     - 25,263 (1,688,828 um2)
     - synthesis of commit 7f64080 (runs/r05)
   * - routed instances, fill cells excluded
     - 38,479
     - final layout of run F (runs/r06)

The routed count includes every instance of the final layout other than the
120,566 fill cells. The floorplan removes the 2,124 buffers and tie cells of
synthesis, and the later stages add cells that synthesis does not count:

.. list-table:: Routed instances of run F
   :header-rows: 1

   * - instances
     - count
   * - macros
     - 8
   * - netlist cells from synthesis, scan flops and clock gates included
     - 23,131
   * - lockup latches and their tie cells
     - 6
   * - tie cells, one for each tied pin
     - 6,023
   * - clock tree: trunk 30, tree buffers 1,826, delay buffers 364, dummy
       loads 127
     - 2,347
   * - hold buffers
     - 1,528
   * - repair buffers from placement, fanout, port and timing repair
     - 4,457
   * - antenna diodes
     - 979
   * - total
     - 38,479

The kit has no tap or end-cap cells. Sign-off reports the same layout as
38,471 placed cells, the macros aside.

Pipeline
~~~~~~~~

Two paths close in one cycle. Bank arbitration with address issue runs from
the requesters' address registers, all held in tfi_addr_gen, through the
per-bank arbiters and address multiplexers into each bank's input register,
and the grant returns to the address registers in the same cycle. Each
encoder's parity feedback (input XOR top parity, constant multiplies, parity
update) closes in one cycle, in the lanes and in the C1 encoders.

A read is granted in cycle 0, the bank's input register holds it in cycle 1
and the macro samples it at the end of cycle 1, the read register at the macro
pins captures the data at the end of cycle 2, and the requester holds it at the
end of cycle 3. No logic sits between a macro output and its read register.
The readout's requests and its choice of head are generated in tfi_addr_gen
as well, and the east band returns buffer space for each head as credits
registered one cycle late, so no one-cycle loop crosses the macro column.

Requesters and bank priority: readout, then the pass engine's write, its
read, and fill. A request that loses waits in its address register.

The pass engine's parity words leave from flops: each lane's parity hold
register is loaded when the lanes finish a codeword and shifts up one symbol
on every granted pass write, so the symbol to write is always its upper byte
(write j carries parity symbol 3 - j).

Each lane registers the pass code and the first-symbol flag in flops of its
own, so neither fans out across the lanes inside the one-cycle parity loop.
The code copy follows the code one cycle late. That is safe because the code
changes only when a pass starts, and the first symbol of a pass reaches the
lanes no earlier than four cycles after it.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 34e2218. A later change needs a reason from a
report, a review or a failing test, named in its commit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - domain
   * - clk_core
     - 8.695 ns
     - 0.261 ns
     - store, passes, heads, registers
   * - clk_host
     - 10 ns
     - 0.30 ns
     - host port, FIFO write side
   * - clk_ch
     - 20 ns
     - 0.60 ns
     - channel port, FIFO read sides
   * - clk_reg
     - 40 ns
     - 1.20 ns
     - register port
   * - clk_test
     - 40 ns
     - 1.20 ns
     - every domain in shift

Hold uncertainty is 0.05 ns. The four functional clocks are asynchronous to
each other, and clk_host, clk_ch and clk_reg can stop at any phase while
clk_core runs.

There are two modes. In ``func`` test_mode and scan_en are 0. In ``shift``
both are 1, each tfi_clock_mux selects clk_test, each tfi_reset_sync passes
its reset pin straight through, so that shifting its own flops cannot reset
the domain, and the reset pins are held high. Every clock gate passes the clock
in shift.

Resets
~~~~~~

Each domain has an active-low reset pin, asserted asynchronously and released
through a tfi_reset_sync in its own domain. A flip-flop is reset
asynchronously only by its own domain's reset. Two records are reset only when
rst_core_n and rst_host_n are low together, through their own reset
synchronizers fed by the OR of the two pins: the tag list in tfi_host_port
(clk_host) and the report queue in tfi_frame_ctrl (clk_core). They carry the
frame reports across a reset of either domain alone.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - host words, clk_host to clk_core
     - tfi_async_fifo, storage written by clk_host, read under the
       synchronized pointer
   * - frame reports, clk_core to clk_host
     - toggle handshake with held data
   * - head symbols, clk_core to clk_ch (x 4)
     - tfi_async_fifo
   * - drain marks and underrun flags, clk_ch to clk_core
     - toggle handshake
   * - register access, clk_reg to clk_core and back
     - four-phase req/ack, address and data held
   * - interrupt, clk_core to clk_reg
     - level through tfi_sync into the reg_irq register

Each crossing is bounded by set_max_delay -ignore_clock_latency of at most
8.695 ns with its hold check removed. No clock groups and no blanket false
paths are used.

Every crossing is closed and cleared as a whole by the reset of either of its
domains. Each side of a crossing has a tfi_cross_clear, which runs this
handshake on the side's own clock:

1. A side's own reset sets its request flag at once, and the side stops
   transferring. The flag crosses to the peer through tfi_sync.
2. The peer stops transferring as soon as it sees the request, raises its
   acknowledge one edge later, and clears its half of the crossing on its own
   clock edges for as long as the acknowledge is high.
3. The requesting side, on seeing the acknowledge, clears its half on its own
   clock edges, and drops its request after six cycles of clearing.
4. The peer, on seeing the request drop, drops its acknowledge and reopens.
   The requesting side keeps clearing while it sees the acknowledge, and
   reopens when it sees the acknowledge drop.

Gray pointers and toggle flags carry multi-bit or edge-coded state to the other
domain, so they are never reset asynchronously: they are cleared only while
the other side is closed and ignoring them. A flag that crosses as a level (a
request, an acknowledge, a ready) may be reset asynchronously by its own
domain. A toggle receiver clears its copy of the toggle with the crossing and
neither updates it nor acts while the crossing is closed, so a message sent
just after the peer reopens is taken once this side reopens, and none is lost.
If the peer's clock is stopped, the running side stays closed until the peer
restarts and finishes the handshake. Both sides restart empty.

The six cycles of step 3 make a cleared pointer or toggle reach the peer's
synchronizer at least one peer clock period before the request drops (52 ns
at clk_core, against the longest peer period of 40 ns), so the peer never
reopens on a value from before the clear. Clearing on every acknowledge in
step 4, rather than only while requesting, covers a second reset that meets
the tail of the acknowledge to the first.

A reset of both domains at once runs both handshakes together; each side
acknowledges the other's request while holding its own.

The drain-mark receiver is the exception to the toggle rule above. Its
synchronizer, its copy of each toggle, the tags of the frames in the store,
their drain marks and the order of the two buffers are reset only when
rst_core_n and rst_host_n are low together, as the report queue is, so that
a mark sent just before a core reset is still received. A frame that was in
readout when the core was reset is decided four clk_core cycles after the
core's reset ends, whether clk_ch runs or not. A mark sent before the reset
pin fell has passed the receiver's two-flop synchronizer by then. The
frame's result is queued as good if every head had drained it, and otherwise
it is left to the reset's report, which gives it as cut. Until the frame is
decided, no fill starts and the END message is held. Because the channel
side clears its toggles one clk_ch cycle after it raises its acknowledge of
the core's request, the receiver takes no mark once that acknowledge reaches
it. After a channel
reset the receiver takes marks until two cycles after the core acknowledges
it, and the channel side clears its toggles later than that.

Frame survival
~~~~~~~~~~~~~~

A frame's span runs from the acceptance of its first word to the clk_ch edge
at which its last symbol is taken on the last head. A frame survives every
reset outside its span and reaches the heads bit-exact. A reset inside the
span cuts the frame as the table in :doc:`interface`, section "Resets", gives;
a cut frame is reported with host_done_cut high. A frame cut by a protocol
error or by rst_host_n never reaches the heads.

The report path keeps the reports across a reset of either domain alone.
tfi_frame_ctrl keeps a queue of up to four results (tag and cut flag) that
rst_core_n alone does not clear, and tfi_host_port keeps the list of accepted,
unreported tags (at most four) that rst_host_n alone does not clear. After the
report crossing reopens, tfi_frame_ctrl sends the queued results, then a HOLD
message for each frame still in the store, and then an END message.
tfi_host_port reports every listed tag that was neither reported nor held as
cut when END arrives.

Deviations from the plan
~~~~~~~~~~~~~~~~~~~~~~~~

The plan fed both reset pins to each side of a crossing, which cleared the
running side's flip-flops asynchronously inside its own clock's setup window,
and dropped host_ready, ch_valid and reg_ack off their clock edges on a peer's
reset. Both are replaced by the handshake above: each side clears on its own
edges, and a port output falls on its own clock two to four cycles after the
peer's reset. Transfers taken in those cycles belong to frames that the reset
cuts, except as the table in :doc:`interface`, section "Resets", gives for a
frame's last symbol.

Floorplan
---------

The outline is fixed. The die is 1533.60 x 2294.46 um (3.519 mm2), and the
core is 1513.44 x 2271.78 um (3.438 mm2), with its lower left corner at
(10.08, 11.34) um in the die. Utilization is always reported against this
core.

Each macro is 784.48 x 191.34 um, blocks Metal1 to Metal4 and has its signal
pins on Metal2 along one long edge. The eight macros form one column in the
middle of the core as four facing pairs. In each pair the lower bank is
mirrored (MX) so its pins face up, and the upper bank (R0) faces down onto the
same channel, which holds both banks' input and read registers. Between pairs
1 and 2, at mid-height, a centre channel holds the clk_core root and the core
reset synchronizer.

The west band holds the host port at its pins, the host FIFO, fill, the pass
sequencer and the lanes, with tfi_addr_gen against the column at mid-height.
The east band holds the readout word buffers and the four head pipelines. The
south band holds the register port, the register file, the clock muxes, the
reset synchronizers and the test pins. Host pins are on the west edge, channel
pins on the east edge, register, reset and test pins on the south edge, and
clk_core at mid-height on the west edge.

Signals are routed on Metal2 to Metal5, and clock nets on Metal4 and Metal5,
whose resistance is a quarter to a half of Metal2's and Metal3's
(runs/r08). The grid uses Metal1 rails, Metal5
stripes and TopMetal1 stripes, with the block's supply pins on TopMetal1.
Metal5 stripes cross the macros' Metal4 supply pins. TopMetal2 is left to the
chip.

Sizes and margins
~~~~~~~~~~~~~~~~~

The outline was derived once, from the netlist of the frozen RTL (commit
7f64080), and later runs keep it. The starting utilization is 52%.

.. list-table:: Core area
   :header-rows: 1

   * - item
     - area (um2)
   * - eight macros, 8 x 784.48 x 191.34 um
     - 1,200,819
   * - standard cells after synthesis
     - 488,021
   * - scan replacement, 5,987 flops to sg13g2_sdfrbp_1
     - 97,765
   * - total
     - 1,786,605
   * - core at 52%
     - 3,435,779

The outline is taller than wide, with an aspect ratio of 1.5. The width is
sqrt(3,435,779 / 1.5) = 1513.45 um, rounded to 3,153 sites of 0.48 um
(1513.44 um). The height is 1.5 x 1513.44 = 2270.16 um, rounded to 601 rows of
3.78 um (2271.78 um). The core then holds 3,438,203 um2, of which the netlist
fills 52.0%. Run F's routed layout fills 56.7%.

The margins are whole numbers of sites, rows and routing tracks, so the
tracks stay on the cells' grid. The 10.08 um margin in x is 21 sites and 21
track pitches of 0.48 um, and the 11.34 um margin in y is 3 rows and 27 track
pitches of 0.42 um. The die is therefore 1513.44 + 2 x 10.08 = 1533.60 um wide
and 2271.78 + 2 x 11.34 = 2294.46 um tall.

The column needs 784.48 um of the width, which leaves 364.48 um on either
side for the bands and the free strips beside the column. Each macro takes 51
rows. Of the 601 rows, the eight macros, two gaps of 2 rows between banks that
stand back to back, the centre channel of 8 rows and 12 rows above and below
the column leave 157. Each of the four pair channels gets 39 rows
(147.42 um), and one row is spare.

Each pair channel carries, for its two banks, two 64-bit read buses that leave
at both ends, two 64-bit write buses and two sets of address and control
(12 wires each), about 280 horizontal wires in all. Metal3 and Metal5 give
two horizontal tracks every 0.42 um, so a channel has about 700 tracks and the
buses take 40% of them. Nothing may cross a macro below Metal5, so every bus
leaves its channel horizontally and turns only in the bands.

A bank read at the slow corner leaves little of the cycle: the macro's clock
to output is 6.4 to 6.7 ns, 7.0 ns with the 5% derate, against 8.434 ns of
period less setup uncertainty. The read register therefore sits at the macro
pins with no logic in between, and the macro clock may lead the bank
registers by up to 0.3 ns. The host port window is 10 - 6.5 = 3.5 ns inside
the block for input and for output, which holds only a pin register and its
wire, so the host port registers share one clock branch.

Clock distribution
~~~~~~~~~~~~~~~~~~

Nothing upright crosses a macro, so clk_core's tree runs on a planned trunk
of sg13g2_buf_16 stages. The clk_core multiplexer and the root stand in the
centre channel beside the free strip of the side with more clock gates (the
west). From there the trunk runs along that channel to both strips, and up
and down each strip as a balanced tree (strip end, a buffer for each half of
a strip with more than four branches, branch, leaf) to the heights of the
four pair channels. Each leaf drives taps, one for each group of sinks that
no macro divides (a zone of a band, or one half of a channel). The clock
gates hang on the branches, one level above the leaves, or on gate branches
beside them, since a gate and its own tree follow them. Every tap and every
clock gate has a tree of its own at the kit's fanout limit of 8. A gate
whose sinks spread over more than 800 um (the fill entry gates, the pass
data and hold gates) gets a tree of three levels instead, with one
sg13g2_buf_16 for each part of at most 300 um along the band. A tap or gate
whose sinks end early gets a chain of delay buffers ahead of its tree
(flow/scripts/trunk.tcl and cts.tcl, runs/r09, runs/r12). The other domains'
trees start at their multiplexers in the south band.

Test
----

Every flip-flop is a scan flip-flop (sg13g2_sdfrbp_1) on one of eight chains
of equal length, ordered by domain, with a lockup latch (sg13g2_dllrq_1) where
a chain changes domain. No chain ends on a synchronizer's first stage.
