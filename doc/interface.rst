Cerredo-WFE interface
=====================

``wfe`` takes the frame buffer's pixel state words on the south edge,
sends drive codes to the panel's source drivers on the north edge and
writes changed state words back on the south edge. The host programs it
over AXI4-Lite on the west edge. Clock, reset, the AXI clock phase and the
test ports enter at the south-west corner. Everything runs on one clock,
``clk`` (8.31 ns), and on ``aclk``, which is ``clk`` gated to every second
edge, so there is no asynchronous crossing. This document gives everything
that is seen at the ports and registers of ``wfe`` and of the partition
``wfe_lane``. How the engine is built, and the derivation of its numbers,
are in the Cerredo-WFE specification.

Two revisions of ``wfe`` exist. Revision 1 is release 1.1. Revision 2 adds
the COLLIDED register and changes the ID. Releases 1.2 and 1.3 are revision
2, and this document describes release 1.3. Where the revisions differ, it
says so.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120.3 MHz (25 MHz in shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - reset, active low
   * - ``aclk_phase``
     - in
     - 1
     - clk
     - AXI clock phase (see Clocks)
   * - ``fb_rd_valid``
     - in
     - 1
     - clk
     - read stream word valid
   * - ``fb_rd_ready``
     - out
     - 1
     - clk
     - read stream ready
   * - ``fb_rd_data``
     - in
     - 64
     - clk
     - four state words
   * - ``fb_rd_sof``
     - in
     - 1
     - clk
     - marks word 0 of a frame
   * - ``fb_wb_valid``
     - out
     - 1
     - clk
     - writeback word valid
   * - ``fb_wb_ready``
     - in
     - 1
     - clk
     - writeback ready
   * - ``fb_wb_data``
     - out
     - 64
     - clk
     - four new state words, ``16'h0010`` where the strobe is clear
   * - ``fb_wb_strb``
     - out
     - 4
     - clk
     - bit p set where pixel p's state word changed or the pixel was
       driven
   * - ``fb_wb_sof``
     - out
     - 1
     - clk
     - marks word 0 of a frame
   * - ``src_code``
     - out
     - 8
     - clk
     - four drive codes, pixel p at bits 2p+1:2p
   * - ``src_line_valid``
     - out
     - 1
     - clk
     - codes valid
   * - ``src_frame_start``
     - out
     - 1
     - clk
     - first code word of a frame
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - aclk
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - aclk
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - aclk
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 16
     - aclk
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - aclk
     - read data and response
   * - ``irq_slot_done``
     - out
     - 1
     - aclk
     - a slot has finished (level)
   * - ``irq_error``
     - out
     - 1
     - aclk
     - a stream error is recorded (level)
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, bypasses the reset synchronizer
   * - ``scan_in``
     - in
     - 4
     - clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - clk
     - scan chain outputs

There are no AXI protection signals. Every output comes from a register.

Port budgets
------------

Budgets are external delays. They count from the block's mean register
clock arrival, not from the edge at the ``clk`` port, and the SoC clocks
its interface flops balanced to that arrival. The arrival is published per
corner with the timing reports. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 26 10 24 24 16

   * - Ports
     - Edge
     - Input delay
     - Output delay
     - Load
   * - ``fb_rd_*``, ``fb_wb_*``
     - south
     - 45% of clk (3.74 ns)
     - 45% of clk (3.74 ns)
     - 20 fF
   * - ``src_*``
     - north
     -
     - 4.2 ns
     - 50 fF
   * - ``s_axi_*``, ``irq_*``
     - west
     - 40% of aclk (6.65 ns)
     - 40% of aclk (6.65 ns)
     - 20 fF
   * - ``aclk_phase``
     - south-west
     - 40% of clk (3.32 ns)
     -
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south-west
     - 40% of clk in shift (16 ns)
     - 40% of clk in shift (16 ns)
     - 20 fF

Inputs are driven by ``sg13g2_buf_4``, and ``clk`` by ``sg13g2_buf_8``. In
functional mode ``test_mode`` and ``scan_en`` are held at 0, and the scan
ports carry 40% of the functional clock. The scan inputs inside, those of
the partitions and the top's SCD pins, have no setup check in that mode,
because the kit's scan flops check SCD whatever ``scan_en`` is. The shift
mode times them for setup and both modes for hold. ``rst_n`` is asynchronous and has
no budget. Its path to the synchronizer is held within one period
(8.31 ns).

State word
----------

Every pixel has one 16-bit state word.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - current
     - level the panel shows
   * - 7:4
     - target
     - level wanted
   * - 12:8
     - slot
     - owning slot, meaningful when owned is 1
   * - 13
     - owned
     - a slot owns the pixel
   * - 15:14
     - reserved
     - kept for the host, written back exactly as read

A 64-bit stream word carries pixels 4w to 4w+3 of a line, where w counts
words from 0 at the line's start, and pixel 4w+p sits at bits 16p+15:16p.

Frame-buffer planes
-------------------

The frame buffer must hold two planes, and the DMA must keep them as
follows.

- The state plane holds the 16-bit state words. Only the engine's
  writeback writes it, and only the pixels whose strobe is set.
- The request plane holds one 4-bit requested level per pixel. Only the
  host writes it.
- For every streamed word the DMA takes the target field from the request
  plane where the pixel's owned flag in the state plane is 0 or its target
  there equals its current level, and keeps the state plane's target
  otherwise. All other fields come from the state plane.

The engine writes an owned pixel with equal levels only when a region takes
the pixel from another owner (see Pixel rules). The DMA then brings the
pixel's request in the next frame, and the new owner's first drive writes
that target back. An owned pixel's target therefore stays fixed from its
owner's first drive until the pixel completes, and a request written at any
time is never lost. The host writes the requests of a region before it
submits the region. The engine itself sees only the 16-bit word.

Frame timing and geometry
-------------------------

The sequencer runs a frame as one frame-end command, which starts vertical
blanking, then FRAME_LINES - ACTIVE_LINES blanking lines, then ACTIVE_LINES
active lines, then the next frame-end command. Every line is LINE_CYCLES
cycles. An active line takes ACTIVE_WORDS stream words.

The geometry registers are copied into a shadow at every frame-end command,
and the shadow governs the blanking that starts at that command and the
active lines after it. A write applied strictly before the command's cycle
is included. The four values are checked and copied together, and only if
all of these hold:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Reason
   * - 1 <= ACTIVE_WORDS <= 800
     - the panel's line
   * - LINE_CYCLES - ACTIVE_WORDS >= 16
     - the 8 cycles that a line's command leads its first word, and at
       least 8 after its last
   * - LINE_CYCLES <= 4095
     - register width
   * - 1 <= ACTIVE_LINES <= 2400
     - the panel's lines
   * - ACTIVE_LINES < FRAME_LINES <= 4095
     - at least one blanking line
   * - (FRAME_LINES - ACTIVE_LINES) x LINE_CYCLES >= MIN_VBLANK
     - blanking holds the frame-end work. MIN_VBLANK = 40 x NUM_SLOTS + 64,
       1,344 at 32 slots, and CAPS gives it.
   * - ACTIVE_LINES x ACTIVE_WORDS >= 2400
     - a pixel's next read comes after its writeback

Otherwise the shadow keeps its values and STATUS.geom_err is set. For
example, with one blanking line, LINE_CYCLES of 1,344 is accepted at 32
slots and 1,343 is refused. The panel's values (832, 800, 2,410, 2,400) are
the reset values of both the registers and the shadow. A host that changes
several values while the engine runs must finish before a command, or the
mix that stands at the command is checked and copied (or refused) as it
is.

Enable and stop
---------------

When CTRL.enable goes from 0 to 1 while the engine is idle, the sequencer
issues a frame-end command in the next cycle. That first frame end changes
no slot, but the geometry is copied and the tables are sent as at every
frame end. FRAME is cleared when the sequencer starts from idle, whatever
CTRL writes came before, and counts every frame-end command, this one
included. The input side starts accepting words
and discards them up to the first word with ``fb_rd_sof`` set, which it
keeps as word 0 of the next frame.

The sequencer looks at CTRL.enable in the last cycle of every vertical
blanking, where the next frame's first active line would start. A CTRL
write applied strictly before that cycle is seen there, and one applied in
it is not. If enable is 0 there, the engine stops before that line, with
``fb_rd_ready`` low, and the sequencer is idle. The frame-end work
of that blanking is complete by then. STATUS.running falls when the engine
has stopped and the writeback buffer has sent its last word, so the
previous frame's writeback is complete once it reads 0, however long
``fb_wb_ready`` was held low. While those words wait, the sequencer is
already idle, and a CTRL write that sets enable starts it again although
STATUS.running has not fallen (FRAME shows the start). Clearing and setting enable between two such
points therefore has no effect, and slots keep their state over a stop.
Words left in the input buffer are discarded when the engine starts again,
up to the first of them with ``fb_rd_sof``, which is kept as word 0, or,
where none has it, up to the next such word to arrive.

Read stream
-----------

A word is taken at a rising edge of ``clk`` where ``fb_rd_valid`` and
``fb_rd_ready`` are both high. ``fb_rd_ready`` is high while the engine
runs, from its start to its stop, out of reset, while its buffer holds fewer
than 1,022 words and fewer than two words with ``fb_rd_sof``. Only a
misframed stream puts two such words in the buffer, and every one of them
starts a frame (see Errors). ``fb_rd_ready`` comes from a register and does
not depend on ``fb_rd_valid``, so up to three words can still be taken after
a cause appears. The DMA sends the frame's words in order, line by line,
ACTIVE_LINES x ACTIVE_WORDS words a frame, with ``fb_rd_sof`` on word 0
only. The buffer holds 1,024 words, and one that has stopped taking words
holds 1,022 to 1,024 of them, depending on the gaps in the stream. The DMA
must finish writing back a pixel's word before it reads that pixel again in
the next frame, and the minimum frame of 2,400 words leaves its own write
queue 340 words.

Writeback stream
----------------

The engine sends one writeback word for every stream word of a frame, in
the same order, except where a frame is void (see Errors).
``fb_wb_strb[p]`` is set where pixel p's word changed or the pixel was
driven (see Pixel rules), and then ``fb_wb_data`` bits 16p+15:16p hold the
new state word. Where the strobe is clear those bits hold ``16'h0010`` and
must not be written. The buffer stores that value to mark an unchanged
pixel, because the 64-bit SRAM word has no room for strobes. The engine
never writes ``16'h0010`` (not owned, target 1, current 0), since it
writes an unowned pixel only at a completion, which sets current to target,
or a release, which sets target to current. A word with no strobe set is
still sent. ``fb_wb_sof`` is set on word 0. A word is taken at a rising
edge where ``fb_wb_valid`` and ``fb_wb_ready`` are both high, and the
engine holds the word until it is taken.

The buffer has 1,024 places in its SRAMs and staging registers and holds
up to seven more words in the registers after them, on their way to the
port. Every result takes a place, and a frame's first result takes a second
one for the frame-start mark, which is freed when the mark is read out. So
the buffer holds any number of frames, however short. With ``fb_wb_ready``
low from an empty buffer, the first 1,031 results of one frame are taken
and the next one overflows.

North port
----------

In each active line, ``src_line_valid`` is high for exactly ACTIVE_WORDS
consecutive cycles. In cycle w of that window, ``src_code`` carries the
four codes of stream word w, pixel 4w+p at bits 2p+1:2p. Code 00 means no
drive, and the other three values are taken from the waveform tables as
the host wrote them. ``src_frame_start`` is high in the first cycle of line
0's window. The port has no back-pressure. The delay from the stream to the
north port is fixed by the pipeline, and the testbench must not depend on
its value. The windows keep their timing in a void frame, and
``src_line_valid`` stays low while the engine is idle.

Pixel rules
-----------

In each frame a lane holds the pending rectangles, oldest submission first,
and the pending, active and last bit of every slot. A slot is last in the
frame in which its counter equals its length minus one. For a pixel with
current level c, target t, owning slot o and owned flag, a region matches
when its rectangle contains the pixel and t differs from c. Where several
regions match, the newest submission is the winner, w.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - a region matches, o is active, w's policy is restart
     - claimed by w (owned, slot w, target set to c), code 00, counted for
       w, collision flag of w set
   * - a region matches, o is active, w's policy is merge or defer
     - collision flag of w set, then handled as an active owner's pixel
       (next row)
   * - o is active, not claimed, t differs from c
     - code from the LUT row of o and c, entry t, counted for o, written as
       read. If o is last, the pixel completes (current becomes t, owned
       cleared, slot left as read).
   * - o is active, t equals c
     - released (owned cleared), code 00, not counted
   * - a region matches, the pixel is unowned
     - claimed by w (owned, slot w), code 00, counted for w
   * - a region matches, the pixel is owned and o is not active
     - claimed by w, code 00, counted for w. If o is not w, the pixel gets
       owned, slot w and target c. A pixel already owned by w is not
       written.
   * - o is pending, no region matches
     - code 00, counted for o, not written
   * - owned, o neither pending nor active, no region matches
     - released (owned cleared, target set to c), code 00
   * - unowned, no region matches
     - code 00, not written

A word's strobe is set where the new word differs from the word read or
the pixel is driven. Fields that a rule does not change are written
back as read. A pixel that a region takes from another owner is written
with target equal to current, so in the region's first driving frame the
DMA brings the pixel's request, and the drive writes it back (see
Frame-buffer planes). For example, a restart region submitted in frame N
over pixels that an active slot drives toward 6, after the host has
written request 12 for them, claims them in frame N+1 and drives them a
whole waveform toward 12 from frame N+2. If the request equals the current
level, the pixel needs no waveform, and the new owner releases it in its
first driving frame.

Slots as seen by the host
-------------------------

The host writes SUB_X, SUB_Y and SUB_MODE and then writes SUBMIT. The
lowest-numbered FREE slot takes the rectangle, mode and policy, the mode's
current MODE_LEN as its length, and a frame counter of 0, and it becomes
SUBMITTED. SUB_RESULT then shows its number. The SUBMIT write gets SLVERR,
and nothing changes, if no slot is FREE, if x0 > x1, x1 > 3199, y0 > y1 or
y1 > 2399, or if the policy is 3. A region outside the active geometry is
accepted and claims nothing, so it retires at the end of its pending frame.

A submission applied strictly before the cycle of a frame-end command
counts for the frame that the command ends, so the region is pending in the
next frame and drives from the one after. A submission applied in that
cycle or later counts for the next frame. A write is applied in a clk cycle
after both its address and its data have been taken and no later than the
cycle in which ``s_axi_bvalid`` rises. Slot states then change only at
frame-end updates, by the rules in the Cerredo-WFE specification, section
Slots, and SLOT_STATE shows them.

Registers
---------

The AXI address is a 16-bit byte address. Registers lie at 0x0000 to
0x0FFF and the waveform memory at 0x8000 to 0xFFFF. Address bits 1:0 are
ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 16 10 14 46

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x57464502
     - block identifier and revision (0x57464501 in revision 1)
   * - 0x004
     - CAPS
     - RO
     - 0x05400020
     - NUM_SLOTS and MIN_VBLANK (reset value at 32 slots)
   * - 0x008
     - CTRL
     - RW
     - 0
     - enable, error interrupt enable
   * - 0x00C
     - STATUS
     - RO, W1C
     - 0
     - state and sticky error bits
   * - 0x010
     - DONE
     - W1C
     - 0
     - bit s set when slot s retires
   * - 0x014
     - DONE_EN
     - RW
     - 0
     - bit s enables slot s's DONE onto ``irq_slot_done``
   * - 0x018
     - BUSY
     - RO
     - 0
     - bit s set while slot s is not FREE
   * - 0x01C
     - FRAME
     - RO
     - 0
     - [15:0] frame-end commands since the engine started, wrapping
   * - 0x020
     - LINE_CYCLES
     - RW
     - 832
     - [11:0] cycles per line
   * - 0x024
     - ACTIVE_WORDS
     - RW
     - 800
     - [9:0] words per active line
   * - 0x028
     - FRAME_LINES
     - RW
     - 2410
     - [11:0] lines per frame
   * - 0x02C
     - ACTIVE_LINES
     - RW
     - 2400
     - [11:0] active lines per frame
   * - 0x040 + 4m
     - MODE_LEN[m], m = 0 to 7
     - RW
     - 1
     - [6:0] frames of mode m, 1 to 64
   * - 0x060
     - SUB_X
     - RW
     - 0
     - [11:0] x0, [27:16] x1
   * - 0x064
     - SUB_Y
     - RW
     - 0
     - [11:0] y0, [27:16] y1
   * - 0x068
     - SUB_MODE
     - RW
     - 0
     - [2:0] mode, [5:4] policy (0 merge, 1 defer, 2 restart)
   * - 0x06C
     - SUBMIT
     - WO
     -
     - a write submits, the data is ignored, reads give 0
   * - 0x070
     - SUB_RESULT
     - RO
     - 0
     - [31] valid, [4:0] slot of the last accepted submission
   * - 0x074
     - COLLIDED
     - RO
     - 0
     - bit s set once slot s's region has collided (revision 2 only, see
       Collision status)
   * - 0x100 + 4s
     - SLOT_STATE[s], s < NUM_SLOTS
     - RO
     - 0
     - slot s, fields below

.. list-table:: Fields
   :header-rows: 1
   :widths: 16 12 12 60

   * - Register
     - Bits
     - Access
     - Meaning
   * - CAPS
     - 5:0
     - RO
     - NUM_SLOTS
   * - CAPS
     - 31:16
     - RO
     - MIN_VBLANK in cycles
   * - CTRL
     - 0
     - RW
     - enable
   * - CTRL
     - 1
     - RW
     - error_irq_en
   * - STATUS
     - 0
     - RO
     - running
   * - STATUS
     - 1
     - RO
     - void, a void frame is in progress
   * - STATUS
     - 8
     - W1C
     - underrun
   * - STATUS
     - 9
     - W1C
     - overflow
   * - STATUS
     - 10
     - W1C
     - framing
   * - STATUS
     - 11
     - W1C
     - geom_err
   * - SLOT_STATE
     - 2:0
     - RO
     - state: 0 FREE, 1 SUBMITTED, 2 PENDING, 3 ACTIVE, 4 QUARANTINE
   * - SLOT_STATE
     - 6:4
     - RO
     - mode
   * - SLOT_STATE
     - 9:8
     - RO
     - policy
   * - SLOT_STATE
     - 21:16
     - RO
     - frame counter
   * - SLOT_STATE
     - 29:24
     - RO
     - length minus one

A register write takes all 32 bits whatever ``s_axi_wstrb`` says. Reserved
bits read 0, as do DONE, DONE_EN, BUSY and COLLIDED bits of slots at or
above NUM_SLOTS. A write to a read-only register is answered OKAY and ignored.
MODE_LEN takes bits 6:0 and ignores the rest. A write whose bits 6:0 are 0
or more than 64 gets SLVERR and changes nothing. SLOT_STATE fields other than the state keep their values when a
slot retires, until it is submitted again. Addresses that no register
holds, SLOT_STATE of slots at or above NUM_SLOTS, and 0x1000 to 0x7FFF get
SLVERR, and reads there return 0.

STATUS.running rises within 8 clk cycles of the write that starts the
engine. STATUS.void and an error bit are set within 64 cycles of the
failing word's slot in the north window. geom_err is set within 8 cycles,
and FRAME counts within 4, of a frame-end command. An interrupt output
follows its registers within 8 clk cycles.

Collision status
----------------

COLLIDED exists in revision 2. In revision 1, 0x074 is an unmapped
address (SLVERR, reads return 0).

Bit s of COLLIDED is set when a frame end brings back slot s's collision
flag, that is, when in the frame just ended slot s's pending region was the
winner for a pixel whose owner was active (see Pixel rules, for every
policy). The bit is sticky. It stays set while the slot goes on to ACTIVE,
retires and becomes FREE, and it is cleared only when a submission
allocates slot s. The host can therefore read it in its handler of the
slot's DONE interrupt, or at any later time before it submits again. For
example, a restart region that cut an active slot short in its pending
frame still shows its bit when it retires twelve frames later.

After each frame-end command the frame-end work collects one chain word per
slot. In the clk cycle after the last word has been taken, the cycle in
which the slot update is decided, every flag of that frame is ORed into
COLLIDED at one clock edge. Slot states change one cycle later, and DONE
one cycle after that, so when DONE shows a retirement, COLLIDED already
holds the flags of the same frame end.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - read served in the cycle in which the bits are set
     - the value from before the set, every bit of it. A read never
       returns part of a frame's flags.
   * - a void frame (underrun, overflow or framing)
     - the chain still runs at its end, and its flags set bits, although
       no slot changes state. A restart region whose pending frame is void
       has already claimed the active slot's pixels, so its bit is set
       then.
   * - allocation of slot s, its bit set
     - bit s is 0 from the cycle after the allocation, before the SUBMIT
       write is answered. A refused submission changes no bit.
   * - allocation of slot s in the cycle in which the bits are set
     - bit s is 0, since the allocation wins. Only a PENDING slot brings
       back a flag, and a slot that is allocated is FREE, so the two never
       meet on one bit in practice.
   * - the engine stopped (STATUS.running low)
     - no frame-end command, so no bit is set. Allocations still clear
       bits. The frame end that starts the engine again collects no pixel
       and sets no bit.
   * - reset
     - every bit is 0
   * - write to COLLIDED
     - OKAY, ignored

Waveform memory
---------------

Mode m occupies 0x8000 + 0x1000 m. Each 64-bit SRAM word appears as two
32-bit locations, with address bits 11:3 giving the word and bit 2 the half
(0 for bits 31:0). The word for frame f (0 to 63) and current level c
holds c's row in half c[0] of word 8f + c[3:1], so the location is
0x8000 + 0x1000 m + 64 f + 4 c. Its code for target t is at bits 2t+1:2t.
For example, mode 2, frame 5, current level 9 is at 0xA164. Writes use
``s_axi_wstrb`` as byte enables.

A write to a mode that any SUBMITTED, PENDING or ACTIVE slot uses gets
SLVERR and changes nothing. Reads of every mode are always answered. The
host and the table builder share one port of each SRAM, and the builder
goes first, so a host read waits while the builder reads that SRAM, at most
MIN_VBLANK cycles.

AXI behaviour
-------------

The slave takes one write and one read at a time. ``s_axi_awready`` and
``s_axi_wready`` are high while no write is in progress and the block is
out of reset. The address and the data may come in either order or
together, and each ready falls once its channel has been taken. The write
is done once both are taken, and ``s_axi_bvalid`` then stays high until
``s_axi_bready``. No new write is taken before the B handshake. Likewise
``s_axi_arready`` is high while no read is in progress, ``s_axi_rvalid``
rises once the read is done, and no new read is taken before the R
handshake. Responses are 2'b00 (OKAY) or 2'b10 (SLVERR). The latency of a
response is not fixed, and the testbench must not depend on it.

Interrupts
----------

Both interrupts are levels from registers on aclk.

- ``irq_slot_done`` is high while any DONE bit whose DONE_EN bit is set is
  1.
- ``irq_error`` is high while CTRL.error_irq_en is set and any of
  STATUS.underrun, overflow or framing is set. STATUS.geom_err raises no
  interrupt.

An interrupt falls after its cause is cleared by a write of 1 to the bit,
or after its enable is cleared.

Clocks
------

``clk`` is 120.3 MHz (8.31 ns) in functional mode and 25 MHz in scan
shift. ``aclk`` is ``clk`` passed through the clock gate ``u_aclk_gate``,
enabled by ``aclk_phase``. The SoC drives ``aclk_phase`` high in the clk
cycle that ends on a rising edge of its 60.15 MHz AXI clock and low in the
cycle between, so it alternates 1, 0, 1, 0 and aclk rises at the end of
every cycle in which it is 1. The AXI interface registers and the
interrupt output registers run on aclk, and everything else on clk. A value
that the clk side holds for the aclk side stays stable for at least one
aclk period, and the clk side sees each aclk-side event once. In shift mode
the gate passes every edge.

Reset
-----

``rst_n`` is active low and asserted asynchronously. It must be held low
for at least two clk cycles (16.62 ns, one aclk period) with ``clk``
running. Assertion clears every control flop and every output register of
both levels and both clocks at once, the synchronizer stages and partition
reset registers included, so no pipeline or handshake has to be clocked
clear. The two cycles make sure
that the assertion spans a rising edge of both clk and aclk and gives every
clear pin a full pulse. The release is synchronous. It passes two
synchronizer stages and then one register per partition. The
synchronizer's output rises at the second clk edge after ``rst_n`` rises,
and the partition reset registers' outputs at the third.

While ``rst_n`` is low, and until the release reaches them, every
functional output is low: ``fb_rd_ready``, ``fb_wb_valid``, the AXI ready
and valid outputs, ``src_line_valid``, ``src_frame_start``, both
interrupts, and the data outputs, so ``src_code`` is 00. No port accepts a
transfer. After reset CTRL.enable is 0, the engine is idle, the geometry
holds the panel's values, every slot is FREE and DONE is 0. The waveform
and LUT SRAMs keep their contents.

A transfer in flight when reset is asserted is abandoned.

- The read stream takes no word after the assertion. Words already taken
  are discarded, and after the next enable the engine discards words up to
  the next frame start, so the DMA may run on.
- A writeback word that was offered and not taken is withdrawn, so the
  frame's writeback stops short. Pixels whose claim reached the frame buffer
  are released when they are next processed, because every slot is then
  FREE. Pixels of a slot that was active are left at an unknown panel level
  and must be updated again by the host.
- An AXI transfer gets no response. A register write is undone by the reset
  anyway, and a waveform write may or may not have reached the SRAM. The
  master must be reset with the block or repeat the transfer.

An AXI access presented in the first cycle after the release, or held
through the reset, simply waits for its ready, which rises within 8 clk
cycles of ``rst_n`` rising. The read stream waits in the same way for
``fb_rd_ready``, which rises only after the host has enabled the engine.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 16 38 12 34

   * - Error
     - Case
     - Bit
     - Outcome
   * - underrun
     - a word is not in the input buffer when an active line needs it. A
       word is in time if it is taken at least 15 clk cycles before its
       slot in the north window, whatever its pair partner does.
     - STATUS[8]
     - frame void from that word
   * - overflow
     - a result arrives while the writeback buffer has no place for it
       (two for a frame's first result, see Writeback stream)
     - STATUS[9]
     - frame void from that word, result dropped
   * - framing
     - ``fb_rd_sof`` on any word but the frame's word 0, or word 0 without
       it
     - STATUS[10]
     - frame void from that word
   * - geometry
     - the host geometry breaks a rule at a frame-end command
     - STATUS[11]
     - shadow unchanged, frame runs normally
   * - refused submission
     - no FREE slot, bad rectangle, or policy 3
     -
     - SLVERR, nothing changes
   * - bad mode length
     - MODE_LEN write whose bits 6:0 are 0 or more than 64
     -
     - SLVERR, nothing changes
   * - waveform in use
     - waveform write to a mode that a submitted, pending or active slot
       uses
     -
     - SLVERR, nothing changes
   * - unmapped address
     - see Registers
     -
     - SLVERR, reads return 0

Underrun, overflow and framing also raise ``irq_error`` when enabled. From
the failing word to the end of a void frame, every pixel gets code 00 while
the north windows keep their timing, no more words go to the lanes, and no
writeback word is sent. The input side discards words up to the next word
with ``fb_rd_sof``, which it keeps as word 0 of the next frame (in the early
case, that is the failing word itself). Every word with ``fb_rd_sof``
starts a frame, so a misframed stream gives one frame for each mark. At an
overflow the lanes have already taken up to eight words after the failing
word. Their results are dropped, and their collision flags may or may not
count. At the void frame's end the chain runs but its result is ignored, so
no slot changes state and no frame counter advances. STATUS.void is high while the frame is void, and the next
frame runs normally if its word 0 is in place.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - host write and table builder on one waveform SRAM
     - The builder reads only modes of active slots, and writes to those
       get SLVERR, so they never meet on data. On the port the builder goes
       first and the host access waits.
   * - host read and table builder on one SRAM
     - the builder goes first, the read waits and returns the SRAM's data
   * - a read and a write applied in the same clk cycle (registers or
       waveform memory)
     - the write is done first, so the read returns the new value
   * - waveform write and a submission that uses the mode
     - one write at a time, so AXI order decides. Written first, the mode
       is OKAY and the slot uses the new data. Submitted first, the write
       gets SLVERR.
   * - MODE_LEN write and a submission
     - the slot takes the length standing when SUBMIT is applied. Slots
       submitted earlier keep theirs.
   * - submission and the frame-end command
     - strictly before the command's cycle counts for the ending frame, in
       that cycle or later for the next
   * - submission while the frame-end update runs
     - order free. It takes the lowest slot that is FREE in its cycle,
       which depends on how far the update has got, and it stays
       SUBMITTED until the next frame end. SUB_RESULT shows the slot.
   * - reads of SLOT_STATE, BUSY or DONE during the update
     - order free, each returns the value of its own cycle
   * - overlapping pending regions
     - the newest submission claims the pixel, and the older regions do not
       count it
   * - pending region and a pixel of an active slot
     - the pending region's policy decides (see Pixel rules)
   * - host request for a pixel owned by an active slot
     - the request plane keeps it and the DMA does not use it while the
       pixel's target is fixed, so the pixel finishes at that target. The
       request takes effect through a later update. A merge region leaves
       the pixel with the active slot, a defer region waits, and a restart
       region drives it a whole waveform to the request from the region's
       first driving frame (see Pixel rules).
   * - the same, with a DMA that ignores the planes
     - the engine drives the owned pixel by whatever target it reads in
       that frame (one equal to the current level releases the pixel, see
       Pixel rules), and current takes that target at the slot's last frame.
       Only restart gives the pixel a whole waveform.
   * - host request and the DMA read of one pixel
     - order free, the request is used by the first read after it
   * - writeback of a pixel and its read in the next frame
     - the writeback comes first, given frames of at least 2,400 words
   * - DONE or a STATUS sticky bit set and cleared in the same cycle
     - set wins
   * - COLLIDED bit set by a frame end and cleared by an allocation in the
       same cycle (revision 2)
     - the allocation wins (see Collision status)
   * - read of COLLIDED and the frame end's set in the same cycle
       (revision 2)
     - the read returns the value from before the set
   * - geometry write and a frame-end command
     - a write applied strictly before the command's cycle is copied at
       it, a later one at the next command
   * - CTRL.enable cleared and set again within one frame, both writes
       applied before the last cycle of its vertical blanking
     - no effect
   * - reset in the middle of a transfer
     - see Reset

Partition interface
-------------------

``wfe_lane`` is hardened once and placed four times. Every input is
registered at its pin before any logic, and every output comes straight
from a register. A lane's output follows its input by exactly four cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous clear, released by the top's register
   * - ``lane_id``
     - in
     - 2
     - lane number, tied at the top (``u_lane0`` to ``u_lane3`` are 0 to 3)
   * - ``lane_in_valid``
     - in
     - 1
     - an operation is present
   * - ``lane_in_op``
     - in
     - 3
     - operation
   * - ``lane_in_data``
     - in
     - 16
     - operand
   * - ``lane_out_valid``
     - out
     - 1
     - one per ``OP_PIXEL``, in order
   * - ``lane_out_write``
     - out
     - 1
     - the state word changed (writeback strobe)
   * - ``lane_out_code``
     - out
     - 2
     - drive code
   * - ``lane_out_state``
     - out
     - 16
     - new state word
   * - ``chain_in_valid``, ``chain_in_data``
     - in
     - 1, 32
     - chain word from the previous stage
   * - ``chain_out_valid``, ``chain_out_data``
     - out
     - 1, 32
     - chain word to the next stage
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains, stitched by the flow (``scan_out`` is 0 in RTL)

The partition's budgets count from its own mean register arrival. Inputs
(``lane_in_*``, ``chain_in_*``, ``rst_n``) have a maximum input delay of
60% of clk (4.99 ns), and outputs a maximum output delay of 60% of clk, so
the partition keeps 40% of the cycle on each side of a port register.
Every path from an input pin carries the hop hold budget as added hold
margin, 0.70 ns at slow and 0.60 ns at fast. The scan ports have 40% of
the shift clock, ``lane_id`` is constant, and ``test_mode`` is static.
Inputs are driven by ``sg13g2_buf_4`` (``clk`` by ``sg13g2_buf_8``) and
outputs see 20 fF. These budgets hold in all four placements.

.. list-table:: Lane operations
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Operation
     - Data and effect
   * - 0
     - ``OP_PIXEL``
     - one state word. Its pixel is x = 4w + ``lane_id``, where w counts
       pixel operations since the last ``OP_LINE``.
   * - 1
     - ``OP_LINE``
     - [11:0] active line y. Restarts w at 0. Sent 8 cycles before the
       line's first pixel.
   * - 2
     - ``OP_FRAME_END``
     - end of the frame's pixels. Counts and flags hold until the chain
       unloads them, and the chain word index restarts at 0.
   * - 3
     - ``OP_TABLE_START``
     - clears every pending entry and restarts the LUT, rectangle and
       status pointers
   * - 4
     - ``OP_STATUS``
     - six transfers in order: pending[15:0], pending[31:16],
       active[15:0], active[31:16], last[15:0], last[31:16]. Bits of slots
       at or above NUM_SLOTS are ignored.
   * - 5
     - ``OP_RECT``
     - five transfers per entry: x0, x1, y0, y1 in [11:0], then policy in
       [6:5] and slot in [4:0]. The fifth makes the entry valid and moves to
       the next. At most NUM_SLOTS entries a frame, oldest submission first.
   * - 6
     - ``OP_LUT``
     - two transfers per word, bits 15:0 then 31:16. The second writes the
       word at the LUT pointer, which then advances.
   * - 7
     - reserved
     - ignored

The LUT word at address ``{slot, current}`` holds the code for target t at
bits 2t+1:2t. The table has 16 x NUM_SLOTS words (512 at 32 slots), and the
top sends all of them in address order, each word's two halves adjacent. In
each vertical blanking the top sends ``OP_FRAME_END``, runs the chain and
the slot update, and then sends ``OP_TABLE_START``, six ``OP_STATUS``, five
``OP_RECT`` per pending slot and the LUT. Pixel operations never arrive
while table operations are outstanding.

After ``OP_FRAME_END`` the top sends NUM_SLOTS chain words into
``u_lane0``, word i for slot i, starting at least 16 cycles after the
command. A chain word holds the collision flag in bit 31 and the pixel count
in bits 22:0, and bits 30:23 are 0. Each lane registers the word at its
pins, adds its own count for that slot, ORs in its own collision flag, sends
the word on from a register and clears its own count and flag. Words may
come back to back or with gaps, and a lane keeps their order. The chain runs
from the top through ``u_lane0``, ``u_lane1``, ``u_lane3`` and ``u_lane2``
back to the top. A lane counts at most 1,920,000 pixels a frame.

A lane reset clears every register of the lane (counts, flags, pending
entries, status bits and pipeline valids). The LUT SRAM is not cleared, and
it is never read before it is written.
