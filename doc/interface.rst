Interface
=========

Monaghan-TFI (level and top module ``tfi``) takes frames of user data from the
buffer manager, adds C3, C2 and C1 Reed-Solomon parity and sends sync blocks to
four write heads. This document gives everything that can be seen at its ports
and registers. The frame format and the codes are defined in
:doc:`specification`, section "Frame format".

Every port has a register next to its pin and no logic lies between that
register and the pin. All inputs are sampled on the rising edge of the clock of
their interface and all outputs change on that edge, except where a domain's
own reset clears an output.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - main clock, 115 MHz (8.695 ns)
   * - clk_host
     - in
     - 1
     -
     - buffer manager clock, 100 MHz, may stop
   * - clk_ch
     - in
     - 1
     -
     - write channel clock, 50 MHz, may stop
   * - clk_reg
     - in
     - 1
     -
     - microcontroller clock, 25 MHz, may stop
   * - clk_test
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - rst_core_n, rst_host_n, rst_ch_n, rst_reg_n
     - in
     - 1 each
     - none
     - active-low reset of each domain, asserted asynchronously
   * - host_valid
     - in
     - 1
     - clk_host
     - a word is offered
   * - host_data
     - in
     - 64
     - clk_host
     - eight user bytes, column 8w + k in bits 8k + 7 to 8k
   * - host_tag
     - in
     - 8
     - clk_host
     - frame tag, equal on every word of a frame
   * - host_first, host_last
     - in
     - 1 each
     - clk_host
     - first and last word of a frame
   * - host_ready
     - out
     - 1
     - clk_host
     - the block takes the word offered
   * - host_done
     - out
     - 1
     - clk_host
     - one-cycle frame report
   * - host_done_tag
     - out
     - 8
     - clk_host
     - tag of the reported frame
   * - host_done_cut
     - out
     - 1
     - clk_host
     - the reported frame was cut
   * - ch_gate
     - in
     - 4
     - clk_ch
     - symbol enable, one bit a head
   * - ch_symbol
     - out
     - 32
     - clk_ch
     - head h sends bits 8h + 7 to 8h
   * - ch_valid, ch_block_start, ch_track_start
     - out
     - 4 each
     - clk_ch
     - symbol valid and block and track markers, bit h for head h
   * - reg_req, reg_write
     - in
     - 1 each
     - clk_reg
     - four-phase access request and its direction
   * - reg_addr
     - in
     - 6
     - clk_reg
     - word address
   * - reg_wdata
     - in
     - 32
     - clk_reg
     - write data
   * - reg_ack
     - out
     - 1
     - clk_reg
     - access acknowledge
   * - reg_rdata
     - out
     - 32
     - clk_reg
     - read data, valid while reg_ack is high after a read
   * - reg_irq
     - out
     - 1
     - clk_reg
     - interrupt level
   * - test_mode, scan_en
     - in
     - 1 each
     - none
     - 0 in functional mode, 1 in scan shift
   * - scan_in
     - in
     - 8
     - clk_test
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - clk_test
     - scan chain outputs, 0 until the chains are stitched

Host link
---------

A word moves at a rising edge of clk_host at which host_valid and host_ready
are both high at the pins. The buffer manager may change host_valid and the
word in any cycle in which no transfer takes place. host_ready can fall while
host_valid is high, and the block never drops a word that it took.

A frame is 1,344 words. Its first word carries host_first and its 1,344th word
carries host_last, and every word carries the frame's tag. Word i of a frame
(i = 0 to 1,343) holds track t = i / 224, row r = (i / 8) mod 28 and word
w = i mod 8 of that row, so fill steps along a row, then down the rows of a
track, then across tracks 0 to 5.

The buffer manager must not reuse a tag until the frame that carried it has
been reported. After rst_core_n and rst_host_n low together every tag is free.
At most four frames can be accepted and not yet reported. host_ready is low
while four are, so the second word of the fourth frame also waits for a
report. While three are, host_ready is high at most every other cycle.

Protocol errors
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a word without host_first while no frame is open
     - the word is dropped and PROTOCOL_ERRORS counts it
   * - host_first while a frame is open
     - the open frame is cut and the word starts a new frame
   * - host_last on a word other than the 1,344th
     - the frame is cut
   * - the 1,344th word without host_last
     - the frame is cut and later words are dropped up to the next host_first
   * - a word whose tag differs from its frame's
     - the frame is cut and later words are dropped up to the next host_first

Each case increments PROTOCOL_ERRORS and sets IRQ_STATUS.error. A word that
meets several cases counts once, but host_first with host_last while a frame
is open counts twice, once for each frame that it cuts. A cut frame gets one report with
host_done_cut high, like a frame cut by a reset.

Frame reports
~~~~~~~~~~~~~

Every frame whose first word was accepted gets exactly one report: host_done
high for one clk_host cycle with host_done_tag and host_done_cut. A frame is
reported good (host_done_cut low) after its last symbol has been taken by the
write channel on all four heads. Reports of good frames come in the order in
which the frames were accepted. A cut report can come before the report of a
frame accepted earlier, so the order between a cut frame and other frames is
free.

Channel interface
-----------------

Each head h has its own stream. The write channel takes ch_symbol[8h+7:8h] at
every rising edge of clk_ch at which ch_valid[h] is high. ch_block_start[h]
marks the first symbol of a sync block and ch_track_start[h] the first symbol
of a track, which is also a block start. While ch_valid[h] is low the symbol
and markers are 0.

Head h sends track h and then track h + 4 of each frame, rows 0 to 31 of each,
one sync block a row. The readout of each head runs on its own. A head whose
gate is high sends one symbol a clk_ch cycle while its frame is in the store.
Its readout starts the next frame as soon as that frame is complete in the
store and the head has room for it, which can be before the other heads finish
the frame before. Frames follow each other on a head with no gap while the
store holds the next frame, and a head sends 4,864 symbols a frame in 4,864
clk_ch cycles. A head that has no next frame in the store waits between
frames. The heads can drift apart by as much as the two store buffers hold.

ch_gate[h] is a symbol enable. It is sampled into a register at each rising
edge of clk_ch. A head presents a new symbol at edge n + 1 only if ch_gate[h]
was high at edge n, so the channel receives at most one more valid symbol
after the edge at which it samples ch_gate low. Lowering the gate pauses that
head's stream and no other: no symbol is lost or repeated, a block resumes
where it stopped, and the frame is neither cut nor delayed in its report
beyond the pause.

A head underruns when its gate is high inside a frame (from the frame's first
track start to its last symbol) and no symbol is ready. ch_valid[h] is then
low for that cycle, the stream resumes unchanged, STATUS.underrun[h] and
IRQ_STATUS.underrun are set, and the frame is not cut. A head that waits
between frames does not underrun. With clk_core at 115 MHz and clk_ch at no
more than 50 MHz no head underruns, whatever the gates do.

A frame has drained from head h at the clk_ch edge at which the write channel
samples its last symbol for that head.

Register port
-------------

An access is a four-phase handshake on clk_reg. The microcontroller sets
reg_write, reg_addr and reg_wdata and raises reg_req, and holds them until it
sees reg_ack high. The block performs the access in clk_core, then raises
reg_ack with reg_rdata valid after a read. The microcontroller lowers reg_req
and the block lowers reg_ack, after which the next access may start. A write
to a read-only register or an address with no register is ignored, and reads
of such an address return 0. Bits that the table does not name read 0, and
writes to them are ignored.

With clk_core at 115 MHz and clk_reg at no more than 25 MHz, reg_ack rises at
the fourth clk_reg edge after the edge that first samples reg_req high, and
falls at the fourth edge after the edge that first samples reg_req low. A
microcontroller that answers each change of reg_ack at its next edge spends 12
clk_reg cycles on an access.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x54464901
     - block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 enable: a new frame is started only while it is 1
   * - 0x02
     - STATUS
     - RO
     -
     - bits 1 to 0 buffer busy, bit 2 fill active, bit 3 readout active,
       bits 7 to 4 underrun of heads 0 to 3 (sticky, cleared with
       IRQ_STATUS.underrun)
   * - 0x03
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 frame done, bit 1 frame cut, bit 2 error, bit 3 underrun
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0
     - one enable for each IRQ_STATUS bit
   * - 0x05
     - FRAMES_DONE
     - RO
     - 0
     - frames reported good, 16 bits, wraps
   * - 0x06
     - FRAMES_CUT
     - RO
     - 0
     - frames reported cut, 16 bits, wraps
   * - 0x07
     - PROTOCOL_ERRORS
     - RO
     - 0
     - host protocol errors, 16 bits, wraps
   * - 0x08
     - SCRATCH
     - RW
     - 0
     - 32 bits with no function
   * - 0x09
     - ACCESS_STATUS
     - RO
     - 0
     - bit 0 set if a register-port reset cut an open access (reg_req
       seen and reg_req not yet lowered after reg_ack) that had reached the
       core, where it completed; cleared if the reset found no such access.
       Bit 1 set by a register-port reset that falls after the register
       crossing has reopened from the last core reset
   * - 0x0A
     - PHASE_CYCLES
     - RO
     - 0
     - clk_core cycles from the start of fill to the end of the C2 pass of
       the last frame that finished its passes, 16 bits, wraps

FRAMES_DONE, FRAMES_CUT and IRQ_STATUS bits 0 and 1 count when the core
queues a frame's result, which can be before host_done shows it. Frames
reported cut with no result from the core (every frame cut by rst_core_n, and
a frame whose first word was still in the host FIFO at rst_host_n) are not
counted.

For a register-port reset within two clk_reg cycles after reg_req is sampled
low, ACCESS_STATUS bit 0 may read either value. A register-port reset that
falls before the crossing has reopened from the one before counts as part of
it. Power-up leaves bit 1 at 0.

reg_irq is high while any bit of IRQ_STATUS is set with its enable. It
follows the core about three clk_reg cycles late and moves only while clk_reg
runs.

Clearing the enable in CONTROL lets the frame in fill finish and stops new
frames from starting: the first word of the next frame waits in the host
FIFO, so host_ready falls once that FIFO is full.

Resets
------

Each domain has its own reset. Its assertion is asynchronous and its release
is synchronized to the domain's clock, so a domain leaves reset three edges of
its own clock after its pin rises, and the fourth edge is the first at which
it samples its inputs and changes its outputs. A reset of one domain touches
another only through the crossings between them: the crossing is closed and
cleared on both sides, and the running side clears its half on its own clock
edges, never asynchronously. A crossing reopens once both sides have cleared,
and both restart from empty.

While a domain is in reset its ports are quiet: host_ready, host_done,
ch_valid and reg_ack are 0, and the other outputs of that domain are 0 too.
An output of a running domain whose peer enters reset falls on the running
domain's own clock edge, two to four of its cycles after the peer's reset
pin falls. A transfer that completes at the pins in those cycles is kept or
reported as below.

.. list-table:: Outcome of a reset of one domain alone
   :header-rows: 1

   * - reset
     - frames
     - ports and registers
   * - rst_host_n
     - The frame being received is cut, and so is every frame not yet fully
       written into the store. Frames fully in the store go on and survive.
     - host_ready and host_done fall at once. The host FIFO is emptied, and
       the words in it are dropped unchecked and count no protocol error.
       Frames accepted and not yet reported stay listed and each still gets
       one report after the reset.
   * - rst_ch_n
     - The frame in readout (the oldest that has not drained from every
       head) is cut. The next frame is cut too if it is complete in the
       store and some head has already sent the last symbol of the frame
       before. Otherwise the next frame is read out again from its first
       block after the reset ends.
     - ch_valid falls at once. The head FIFOs are emptied. STATUS.underrun
       and IRQ_STATUS.underrun keep their values.
   * - rst_reg_n
     - No frame is affected.
     - reg_ack, reg_rdata and reg_irq fall at once. An access that had
       reached the core completes there, and one that had not is dropped.
       ACCESS_STATUS says which. Register contents are kept.
   * - rst_core_n
     - Every frame accepted and not yet reported good is cut, and each is
       reported cut once the reset ends and clk_host runs. A frame whose
       last symbol had been taken by the channel before the reset is
       reported good. A frame whose last symbol is taken after the reset
       pin falls, before ch_valid falls, may be reported good or cut.
     - host_ready, ch_valid and reg_ack fall within four cycles of their own
       clocks. Registers return to their reset values, and so do the
       counters.

Both rst_core_n and rst_host_n low together clear every record of accepted
frames. Accepted frames are then not reported.

After each reset
~~~~~~~~~~~~~~~~

The first transfer after a reset ends behaves as in normal operation once its
crossings have reopened, which takes at most 12 cycles of the slower of the
two clocks after the later of the two sides leaves reset.

* After rst_host_n, host_ready rises once the crossing has reopened and the
  core has resent its frame records (see :doc:`specification`, "Frame
  survival"). Each record takes at most 8 clk_host cycles, and there are at
  most seven (four queued reports, two frames in the store and the closing
  message), so host_ready is high again within 3 + 12 + 56 = 71 clk_host
  cycles of the reset pin's rise while both clocks run. The first word taken
  must carry host_first, or it is dropped as a protocol error.
* After rst_ch_n, a head's first valid symbol is the first symbol of a track
  of the next frame, with ch_track_start high.
* After rst_reg_n, reg_req high in the first cycle after the reset ends
  starts an access, which completes normally.
* After rst_core_n, host_ready rises once the crossing has reopened and
  every listed frame has been reported cut. A register access in the first
  clk_reg cycle after the crossing reopens completes normally and reads
  reset values.

A clock that is stopped holds its domain as it was. A peer's reset that
falls while a clock is stopped takes effect on that domain's first edges
after the clock restarts, before any transfer.

Shared resources
----------------

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - a bank in one cycle
     - fill, the pass engine (read and write) and readout
     - readout first, then pass write, pass read, fill. The loser retries
       in the next cycle. The order is not visible at the ports.
   * - a store buffer
     - fill of a new frame and readout of the old one
     - the buffer is given to fill only after the frame in it has drained
       from every head
   * - a register in one cycle
     - a register write and the hardware setting a status bit or counter
     - the hardware event wins for a write of IRQ_STATUS (a bit being set
       stays set), and a write to a counter is ignored
   * - frame reports
     - good and cut reports of different frames
     - order is free between a cut frame and the others
