Cerredo-WFE specification
=========================

Cerredo-WFE is the regional partial-update waveform engine of our e-paper
display controller. It reads the panel's pixel state words from the frame
buffer, decides for every pixel whether an update slot drives it in this
frame, and sends 2-bit drive codes to the source drivers of a
3,200 x 2,400, 16-level panel at 60 frames per second. Up to 32 rectangular
updates run at once, each with its own waveform mode and frame counter, and
every state word that the engine changes is written back to the frame
buffer.

The block is built in IHP SG13G2 at 120.3 MHz (8.31 ns). The top level,
``wfe``, holds four instances of one hardened pixel-lane partition,
``wfe_lane``, and the shared control logic. There are 16 SRAMs: one 512x32
table in each partition, and at the top eight 512x64 waveform memories and
four 512x64 stream buffers. We plan about 17,000 cells per partition and
15,000 of the top's own, 83,000 in all. Ports, registers and protocols are
given in the Cerredo-WFE interface. This document explains how the engine
works, derives its sizes and margins, and gives the floorplan and clocking.
Figures are planned or estimated unless the text says they are as built,
and the outlines are fixed at RTL freeze.

Frame timing
------------

A frame is 2,410 lines of 832 cycles. That is 2,005,120 cycles, or 60.0
frames per second at 120.3 MHz (120.3 MHz / 2,005,120 = 59.997 Hz). Lines
0 to 2,399 are active, and the other 10 lines (8,320 cycles) are vertical
blanking. An active line spends 800 cycles on pixels, four per cycle, and
32 cycles in horizontal blanking. The frame-buffer DMA therefore has to
deliver 800 64-bit words in every 832 cycles, which is 96.2% of the read
port's peak rate (800 / 832).

The engine never stalls. In every active line it takes one word per cycle
for 800 cycles and sends four codes per cycle to the north port, so the
sustained rate in the active window is 4.0 pixels per cycle.

The geometry (line length, active words, lines per frame, active lines)
sits in registers whose reset values are the panel's, and the hardware is
always full size. The testbench programs three active and two blanking
lines of 832 cycles (4,160 cycles a frame), which is the smallest frame
that the geometry rules accept in words (3 x 800 = 2,400, see Stream
buffers) and leaves 1,664 cycles of blanking for the frame-end work (see
Frame end).

Slots
-----

A slot is one rectangular update. It holds the rectangle (x0, x1, y0, y1,
inclusive), a waveform mode (0 to 7), a collision policy (merge, defer or
restart), its length minus one and a 6-bit frame counter. The number of
slots is ``wfe_pkg::NUM_SLOTS``, planned at 32 and accepted anywhere from
16 to 32 after trial synthesis at unchanged throughput. Every level reads
the package value, and the top never overrides it in the partitions.

A submission can happen at any time. The host writes the rectangle, mode
and policy and then writes SUBMIT, and the lowest-numbered free slot takes
the values, together with the length of its mode at that moment. Every
other change of slot state happens in the frame-end update, which uses the
count and collision flag that the chain brings back for each slot. The
update changes every slot's state at one clock edge and then compacts the
submission order, one entry a cycle.

.. list-table:: Slot states and the frame-end update
   :header-rows: 1
   :widths: 14 30 56

   * - State
     - Entered by
     - At a frame-end update
   * - FREE
     - reset, or the update after the quarantine frame
     - stays FREE (a submission moves it to SUBMITTED at any time)
   * - SUBMITTED
     - a submission
     - becomes PENDING and joins the submission order behind the older
       pending slots
   * - PENDING
     - the first update after its submission
     - stays PENDING, keeping its place, if its policy is defer and it
       collided. Otherwise it retires if it claimed no pixel, and else
       becomes ACTIVE with frame counter 0.
   * - ACTIVE
     - the update at the end of its pending frame
     - retires if the counter equals length minus one or if it drove no
       pixel, and else increments the counter
   * - QUARANTINE
     - retirement
     - becomes FREE

Retirement sets the slot's DONE bit, which can raise ``irq_slot_done``.
When the frame that just ended was void (see Errors), the update is skipped
and no slot changes state.

As an example, take a region of length 3 submitted during frame N, that
is, before the frame-end command that ends frame N. The update after that
command makes it PENDING, and the table broadcast sends its rectangle to
the partitions. In frame N+1, its pending frame, the partitions claim its
pixels. A claimed pixel gets no drive yet and is written back as owned by
the slot. At the end of N+1 the slot becomes ACTIVE, and it drives frames
N+2, N+3 and N+4 with counter values 0, 1 and 2. In N+4, its last frame,
the writeback sets each pixel's current level to its target and clears the
owned flag. The slot retires at the end of N+4 and is free again at the end
of N+5. The quarantine frame makes sure that a pixel whose completion
writeback was lost is released, because its owner is then neither pending
nor active, before the slot number is used again.

Pixel ownership
---------------

The rules by which a pixel is claimed, driven, completed and released are
given, case by case, in the Cerredo-WFE interface, section Pixel rules. In
short, a pixel inside a pending rectangle whose target differs from its
current level is claimed by the newest such region. A pixel owned by an
active slot is driven with the code from that slot's table row, chosen by
the pixel's current level and target. Where a pending region meets a pixel
that an active slot owns, the region's policy decides:

- merge leaves the pixel with the active slot,
- defer leaves the pixel alone and keeps the whole region pending for
  another frame,
- restart claims the pixel at once, so it gets no drive in this frame and
  starts the new waveform with the region.

Every such collision sets the pending slot's collision flag.

The frame buffer has two planes, which is what keeps ownership consistent.
The engine's writeback is the only writer of the state plane, and the host
is the only writer of the request plane, which holds one requested level
per pixel. The DMA builds each streamed word's target from the request
plane when the pixel is not owned or its stored target equals its current
level, and from the state plane otherwise. The engine writes an owned
pixel with equal levels in one case only, when a region takes the pixel
from another owner. That is how the newer request reaches the new owner.
The engine sees the old owner's target in the claim frame, so it cannot
pass on the request itself. It writes the target equal to current instead,
the DMA brings the request in the next frame, and the new owner's first
drive writes it back, because the engine writes every driven pixel. An
owned pixel's target is therefore fixed from its owner's first drive to its
completion, and a request is never overwritten by a writeback.

Note what this means for the policies. Merge's overlapping pixels finish
the active slot's waveform to the level fixed for them, and a newer request
for them is reached only by a later update that covers them. Defer waits
until the overlap is gone and then claims every pixel. Restart gives the
overlapping pixels a whole new waveform at once, from the region's first
driving frame to the request that the host wrote before it submitted the
region.

Pixel pipeline
--------------

Each partition serves every fourth pixel. Lane p takes bits 16p+15:16p of
every stream word, so it handles pixel 4w+p of word w. A pixel's path from
the input SRAM read to the north port is limited to 12 register edges, and
the plan uses 11.

.. list-table:: Pixel path by register edge
   :header-rows: 1
   :widths: 8 42 50

   * - Edge
     - Register
     - Place
   * - 0
     - input SRAM read (address captured by the macro)
     - ``wfe``, south band
   * - 1
     - input SRAM output, no logic in front
     - beside the macro's pin edge
   * - 2
     - lane feed
     - ``wfe``, lane strip (lower lanes) or stream logic (upper lanes)
   * - 3
     - lane input
     - ``wfe_lane``, at the pins
   * - 4
     - region match vector and state word
     - ``wfe_lane``
   * - 5
     - resolve (owner, flags, counts), LUT address taken into the macro
     - ``wfe_lane``
   * - 6
     - LUT output, raw 32 bits with no logic in front
     - beside the LUT macro
   * - 7
     - code selected by target, new state word, write flag
     - ``wfe_lane``, at the pins
   * - 8
     - lane collect
     - ``wfe``, beside the partition's pins
   * - 9
     - alignment of the four lanes
     - ``wfe``, north band
   * - 10
     - north output
     - ``wfe``, at the north pins

A partition's output follows its input by exactly four cycles (edge 3 to
edge 7). The LUT address ``{slot, current}`` is wired straight from the
edge-4 state register, so the macro's address setup sees no logic.

The 512x64 macros have a clock-to-output of about 6.4 ns at the slow
corner, so every macro output goes straight into a register placed beside
the macro's pin edge. That path uses about 7.4 ns of the 8.31 ns period at
the slow corner (an estimate from the macro's timing view). ``A_DLY`` is
tied high and the BIST pins are tied inactive.

The per-slot pixel count updates in one cycle and works back to back on the
same slot, so the counters are registers, not SRAM. Their widths follow from
the panel:

- A partition sees at most 3,200 x 2,400 / 4 = 1,920,000 pixels a frame,
  which needs 21 bits (2^21 = 2,097,152).
- The chain adds four lanes, at most 7,680,000, which needs 23 bits
  (2^23 = 8,388,608).
- A mode lasts 1 to 64 frames, so the frame counter runs from 0 to 63 in
  6 bits.

Stream buffers
--------------

The input buffer is two 512x64 macros, ``u_inbuf0`` for the even word of a
row and ``u_inbuf1`` for the odd word, 1,024 words in all. Words move in
pairs. A staging register collects two words from the stream and writes
them into both macros at one row, and the sequencer reads a whole row into
a two-word output register. Row writes and row reads take alternate cycles,
so each side moves one word per cycle whatever the pattern of gaps on the
stream. The writeback buffer (``u_wbbuf0``, ``u_wbbuf1``) works the same
way in the other direction. Its 64 data bits fill the macro word, and a
store of 5 bits for each of 1,024 words would cost about 5,000 flops, so
the buffer uses two state words that no engine write can produce. The
engine writes an unowned pixel only at a completion, which sets current to
target, or at a release, which sets target to current, so no unowned word
with different levels is ever written. ``16'h0010`` in a pixel's place
marks an unchanged pixel, and the strobe is decoded from it at the port. A
frame's first result is stored after a word whose pixel 0 is ``16'h0020``,
which takes a place of its own and gives the next word its start-of-frame
bit as it leaves the macros. A void frame can be a few words long, so the
buffer must hold any number of frame starts, and a list of their indices
would not. The MARK word enters the staging register in the result's
cycle, and the result waits one cycle in a hold register. The hold always
empties before a frame's first result, because that result follows the
vertical blanking.

The input buffer keeps the indices of its start-of-frame words in a list
of four. A correctly framed stream has at most one such word in the
buffer, since a frame holds at least 2,400 words, but a misframed stream
can have many, and each must start a frame. So ``fb_rd_ready`` falls while
two are held. The ready register sees the list three cycles late, so two
more can arrive, and the list holds four.

The sequencer drains at most one word per cycle, so an input buffer that
has stopped taking words covers at least 1,022 cycles of DMA stall, which is
1,022 / 832 = 1.23 lines.

About 2,060 words can be in flight between the DMA's read and its
writeback: 1,024 in the input buffer, 1,024 in the writeback buffer, and
about 13 in the staging, output and pipeline registers between them. The
DMA's read position can therefore lead its writeback position by that
many words. Word k of the next frame is fetched at read position W + k in a
frame of W words, and word k of this frame is written back at position k.
So W must be larger than the words in flight, or the next frame's fetch
would read a pixel before this frame's claim or completion of it reaches
the frame buffer. The specification's minimum is 2,400 active words a
frame, which leaves 340 words for the DMA's own write queue. The panel's
frame is 1,920,000 words, far above it.

Frame end
---------

At the start of vertical blanking the sequencer sends ``OP_FRAME_END`` to
all four lanes. This is the submission cutoff. A submission made strictly
before that cycle counts for the frame that is ending, and one made in that
cycle or later counts for the next frame.

At least 16 cycles after the command, when the last pixels have left the
lane pipelines, ``wfe_slots`` sends one 32-bit chain word per slot into
``u_lane0``. The chain runs through ``u_lane0``, ``u_lane1``, ``u_lane3``
and ``u_lane2`` and back to the top. Each lane registers the word at its
pins, adds its own count for that slot, ORs in its own collision flag, sends
the word on from a register and clears its own count and flag. The order
follows the 2x2 placement around the quad's centre, so every hop crosses
one channel (see Top floorplan). ``wfe_slots`` then updates every slot.

After the update, ``wfe_lutgen`` builds the tables for the next frame and
broadcasts them on the lane input ports, so there is no separate table bus.
It sends ``OP_TABLE_START``, six status transfers (pending, active and
last bits for 32 slots, 16 bits each), five transfers per pending
rectangle, oldest submission first, and the LUT. The LUT word at
``{slot, current}`` is the waveform word for the slot's mode and frame
counter, so each 64-bit read of a waveform SRAM gives two LUT words. Each
LUT word takes two 16-bit transfers, and the top sends all 16 x NUM_SLOTS
words in address order.

This work sets the specification's minimum blanking, which is counted in
cycles from NUM_SLOTS.

.. list-table:: Frame-end work, worst case
   :header-rows: 1
   :widths: 52 28 20

   * - Step
     - Cycles
     - At 32 slots
   * - gap from the command to the first chain word
     - 16
     - 16
   * - chain words
     - NUM_SLOTS
     - 32
   * - chain latency (start register, two per partition, end register)
     - 10
     - 10
   * - slot update at one edge, then order compaction, one entry per cycle
     - NUM_SLOTS
     - 32
   * - ``OP_TABLE_START``
     - 1
     - 1
   * - ``OP_STATUS``
     - 6
     - 6
   * - ``OP_RECT``, every slot pending
     - 5 x NUM_SLOTS
     - 160
   * - ``OP_LUT``, 2 per word x 16 words per slot
     - 32 x NUM_SLOTS
     - 1,024
   * - total
     - 39 x NUM_SLOTS + 33
     - 1,281

The RTL pipelines its reads of the slot table (two cycles) and of the
waveform SRAMs (five cycles, with the band registers), and its schedule
takes 1,301 cycles at 32 slots with every slot pending, counted from the
command to the last table transfer. The testbench's config run drives
frames at exactly the minimum blanking.

The minimum is set to MIN_VBLANK = 40 x NUM_SLOTS + 64 cycles, 1,344 at 32
slots. That leaves NUM_SLOTS + 31 cycles (63 at 32 slots) for the latency
of the builder's SRAM reads and of the lane feed. The work has to be
finished within MIN_VBLANK cycles of the command, so a geometry whose
blanking is shorter is refused. The panel's blanking is 8,320 cycles and
the testbench's 1,664 cycles, both above it.

Errors
------

The north port has no back-pressure, so the engine never waits for the
frame buffer. When a word is missing as an active line needs it, when the
writeback buffer is full as a result arrives, or when the start-of-frame
mark is in the wrong place, the rest of the frame is void. Its pixels get
no drive, its writeback is dropped, the input side skips to the next frame
start, and no slot changes state at its end. The engine picks up again at
the next frame's first word. Sticky bits in STATUS record each cause. The
exact outcomes are given in the Cerredo-WFE interface, section Errors.

Note that the pixels ahead of the failing word have already been driven
with their slot's code for that frame. Since the frame counter does not
advance, they get the same waveform frame again in the next frame, so
their waveform runs one frame longer.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Level
     - Unit
     - Job
   * - wfe_lane
     - lane_ctrl
     - decodes the lane input (pixels, lines, frame end, table writes),
       keeps x and y
   * - wfe_lane
     - lane_region
     - pending rectangles, per-line y test, per-pixel x test, newest-match
       priority
   * - wfe_lane
     - lane_resolve
     - merge, defer or restart, new owner and flags, LUT address
   * - wfe_lane
     - lane_lut
     - LUT SRAM and code select by target
   * - wfe_lane
     - lane_count
     - per-slot pixel counts and collision flags, one chain stage
   * - wfe
     - wfe_axi
     - AXI4-Lite slave and interrupt outputs on aclk
   * - wfe
     - wfe_regs
     - control, status, geometry, mode lengths, submission and slot
       registers
   * - wfe
     - wfe_slots
     - slot table, allocator, submission order, chain start and end,
       frame-end update
   * - wfe
     - wfe_lutgen
     - table-write sequence from the slot table and waveform SRAMs
   * - wfe
     - wfe_wave
     - the eight waveform SRAMs, host and builder access
   * - wfe
     - wfe_seq
     - frame and line timing, geometry check and shadow, lane feed and
       collect, north output, writeback words, error detection
   * - wfe
     - wfe_inbuf, wfe_wbbuf
     - the two stream buffers
   * - both
     - wrappers
     - SRAMs, clock gate (``sg13g2_slgcp_1``), reset synchronizer

The partition's pixel pipeline is the hardest unit, so it is written and
tested first, at 32 slots.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 44 18 28

   * - Clock
     - Source
     - Period
     - Modes
   * - clk
     - port ``clk`` at the south-west corner
     - 8.31 ns, 40 ns
     - func, shift
   * - aclk
     - ``u_aclk_gate`` on clk, enabled by ``aclk_phase``
     - 16.62 ns
     - func

There is no asynchronous clock. The AXI interface runs at 60.15 MHz,
synchronous to the core. The SoC's clock controller gives its phase on
``aclk_phase``, high in every clk cycle that ends on a rising edge of the
AXI clock, and ``u_aclk_gate`` passes exactly those clk edges. The SDC
declares aclk as a clock generated at the gate's output from edges 1, 2 and
5 of clk. In shift mode the gate's test enable passes every edge, and aclk
is not declared. The gate's clock pin hangs on a root of its own beside
the tap of its side, and the balance delays that root until the AXI
registers behind the gate reach the same arrival as the rest of the
domain. That delay sits behind the gate, ahead of the aclk tree, so that
aclk's source latency is only the gate's own clock arrival, about 1 ns at
slow. With the delay ahead of the gate, the flow's two-corner timing took
the slow source latency at the fast corner as well and repaired hold on
misses that do not exist.

The clock enters at the south-west corner. ``flow/wfe/clock_tree.tcl``
builds the tree ahead of the flow's tree builder, from positions that it
computes from the floorplan. A trunk of ``sg13g2_buf_16`` buffers, at most
500 um apart, runs east along the pin strip under the west band's
columns, north up the centre line of the strip beside the quad and east
along the horizontal channel to the centre of the quad, about 3.2 mm in
all. From the centre a symmetric tree runs
north and south along the vertical channel, with a buffer halfway and a
node just beyond each end, and each node drives the two partition clock
pins there through a buffer beside each pin. The nodes and the pin buffers
stand fixed on the first row beyond the partitions' 10 um keep-out, at the
pins' x (``plan::tree_spots`` in ``flow/wfe/plan.tcl``), so that the node
nets run on Metal5 alone and each pin stub is about 14 um long. Placed
among the placed cells, the pin buffers had been legalized up to 40 um
from their pins and the nodes stood inside the channel, 14 to 50 um of
Metal4 from their pin buffers (runs/top_floorplan2_route3.rst).
The four pins are mirror images about the centre. Five taps serve the
top's own sinks, chosen by position. West of the quad, the control block
(above the west band's SRAM columns) and the west band below it have a tap
each, both leaving the trunk where it turns east. With one tap for both,
that tap sat between the two, and the west band's registers were clocked
0.9 ns after its SRAM clocks at the slow corner (runs/top_floorplan2.rst).
The east tap leaves the centre along the horizontal channel,
the north tap leaves the upper node, and the south tap's feed runs down the
channel from the centre beside the partitions' branch, because its 1,800
sinks spread across the die's width and need the deepest tree. The clock
gates of each side (the slot entries' and the waveform outputs', all but
the AXI gate) hang on a gate root of their own beside the tap, fed from the
same point. The AXI gate has a root of its own beside its side's tap, so that
the balance can delay it like any other branch. A gate adds about 0.9 ns at the slow corner and the tree behind
it about 1.2 ns more, so a gate on a leaf of the tap's tree clocked its
registers 2 ns after the ungated ones. The flow's tree builder works only
below the taps and gate roots and on the nets behind the clock gates.
After it, every clock net whose loads span more than 300 um or number more
than eight is split into groups of at most eight within 150 um, each behind
a buffer, so that no leaf runs far and the kit's fanout limit of eight
holds.

After the tree, ``clock_balance.tcl`` measures at the slow corner the mean
register arrival of each branch (each tap and gate root, and the
partitions' registers, from the pins' arrival and the latency that the
partition views record). The latest of them sets the target. The
partitions' branch is delayed on both halves alike when another branch is
later, and every other branch gets buffers ahead of its tap or gate root
until its mean reaches the target. Each SRAM clock pin is then delayed to
within 0.15 ns of the target, no closer, because the SRAM read path gains
what its clock leads, and the skew limit leaves no more. The balance runs
once more at global routing, on the global router's parasitics, before
the first repair there. The release run showed why: there the SRAM clocks,
behind nets that the router had put on Metal5 and TopMetal1, arrived
0.7 ns earlier than the placement estimate had given, and skew was
1.48 ns at slow (runs/release.rst).

The global router holds a clock net on Metal5 and TopMetal1 when it clocks
no register pin directly. The trunk, the H-tree, which ends on a buffer
beside each partition clock pin, and the feeds to the taps and gate roots
keep that range. The tree builder's nets below the taps and gate roots
use the signal layers like the leaves. The router marks every net of a
clock network as a clock net and keeps the type with which it first saw a
net, so after the first global route each of these nets (every input on it
a buffer or an inverter) is made anew under its own name as a signal net
and routed again. On the clock range they overflowed TopMetal1 about 2,400
times (runs/top_floorplan2.rst). In a trial on the signal layers they
stretched the single west tap's registers from 3.78 to 5.11 ns at slow,
because that tap then served both the control block and the west band's
registers 1.6 mm away; with the tap split, the balance at global routing
sees them on the signal layers. The detailed router takes its layer range
from the signal range, so that range reaches TopMetal1 during detailed
routing, while the signal guides stay on Metal2 to Metal5.

.. list-table:: Insertion delay, slow corner (planned)
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Delay
     - Running total
   * - trunk, corner to quad centre
     - 1.3 ns
     - 1.3 ns
   * - tree, centre to partition clock pins
     - 0.5 ns
     - 1.8 ns
   * - partition tree, pin to flop or SRAM clock pin
     - 2.5 ns
     - 4.3 ns
   * - the specification's limit
     -
     - 5.1 ns

That leaves 0.8 ns for growth. The first tree measures these shares, and
the partition tree is redesigned if it is over its share. The mean register
arrival is therefore about 4.3 ns at the slow corner. Fast-corner latencies
came out at about 0.45 of slow in the release run (insertion 1.96 ns
against 4.32 ns), so the mean is about 1.9 ns at fast. The integration
notes give the measured arrival per corner. Note that the insertion limit
binds the latest sink, not the mean, so the growth margin is counted from
the latest sink.

The skew limit of 0.7 ns covers the whole domain, both levels together. We
share it as 0.40 ns inside a partition and 0.15 ns of tap spread, which
puts every partition sink within 0.55 ns, and the top's own sinks must land
no more than 0.075 ns outside that band on either side.

Port budgets count from the block's mean register clock arrival, not from
the clock port, because the clock reaches the registers about 4.3 ns after
it enters. The SoC clocks its interface flops, and the flop that makes
``aclk_phase``, balanced to that arrival. The AXI gate samples
``aclk_phase`` at its own clock arrival, about 1 ns at slow (above). The
input changes no earlier than about 4.3 ns after the edge, which leaves
about 3 ns of hold margin. At slow it can arrive 40% of the period
(3.32 ns) after 4.3 ns, at 7.62 ns, and the gate samples at the next edge,
about 9.3 ns. After 0.25 ns of setup uncertainty and about 0.2 ns for the
latch's setup and the wire from the corner, about 1.2 ns remains.
These are estimates, and the axi and slack checks time the real path.

The tree as built
~~~~~~~~~~~~~~~~~

The release run (runs/release.rst) built the tree above with 2,690 clock
buffers, 277 clock inverters and 41 clock gates. The balance at the slow
corner, with placement parasitics, found the partitions' registers at
3.51 ns and the top's branches between 2.77 ns (north tap) and 3.82 ns
(south tap). It delayed the partitions' branch by three buffers on each half
and the other branches by 1 to 10 buffers, to 3.84 ns, and the 88 wide or
large clock nets were split with 207 buffers. The router laid 110,027 um of
the clock nets on TopMetal1. Flat timing of the routed block, with
extracted parasitics, gives:

.. list-table:: Clock as built, release run
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Slow
     - Typical
     - Fast
   * - partition clock pins
     - 2.61 to 2.64 ns
     - 1.70 to 1.73 ns
     - 1.19 to 1.21 ns
   * - tap spread (limit 0.15 ns)
     - 0.026 ns
     - 0.022 ns
     - 0.020 ns
   * - insertion delay, latest sink (limit 5.1 ns)
     - 4.32 ns
     - 2.81 ns
     - 1.96 ns
   * - skew across the domain (limit 0.7 ns)
     - 1.48 ns
     - 0.98 ns
     - 0.70 ns
   * - partition tree, mean register arrival after its pin
     - 1.35 ns
     - 0.87 ns
     - 0.60 ns

The trunk and H-tree take 2.6 ns at slow against the planned 1.8 ns, and
the partition tree 1.35 ns against 2.5 ns, so the insertion delay stays
under its limit. The skew fails. The earliest sinks are the waveform SRAM
clocks (2.84 ns at slow), which the balance had placed 0.3 ns before the
target with placement parasitics but which came out faster once routed on
Metal5 and TopMetal1. The latest are slot-entry registers behind their
clock gates (4.32 ns). Six tree nets still have 9 to 107 um of Metal4 past
their pin access (runs/release.rst).

The second floorplan's first route (runs/top_floorplan2.rst), with the
balance run again at global routing and the SRAMs led by 0.15 ns, gives
4.64 ns of insertion at slow and 2.11 ns at fast, and skew of 0.90 ns at
slow, 0.67 ns at typical and 0.53 ns at fast. Slow still fails: the earliest
sink is ``u_wave1``'s SRAM clock (3.74 ns) and the latest a host read data
register (4.64 ns), both on the west tap, whose tree spans the control block
and the west band. One tree net, the stub to ``u_lane2``'s clock pin, has
4 um more below Metal5 than its allowance.

Hold between partitions
-----------------------

The chain hops, the lane ports and the scan hops join leaves of branches
that part at the centre of the quad, each about 3.0 ns unshared at slow
(0.5 ns of tree and 2.5 ns inside the partition). Every such path has a
register at each end near the pins. OCV of 5% counts on both unshared
branches, because the launch is taken early and the capture late. Each
partition's port registers are placed within 100 ps of its mean register
arrival, and the budget counts that spread at both ends.

.. list-table:: Hold budget of a partition-to-partition hop (planned)
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - Slow
     - Fast
   * - OCV on the launch branch, 5% of 3.0 ns (slow) or 1.95 ns (fast)
     - 0.15 ns
     - 0.10 ns
   * - OCV on the capture branch, the same
     - 0.15 ns
     - 0.10 ns
   * - tap spread
     - 0.15 ns
     - 0.15 ns
   * - hold uncertainty
     - 0.05 ns
     - 0.05 ns
   * - port register spread, 2 x 0.10 ns
     - 0.20 ns
     - 0.20 ns
   * - total
     - 0.70 ns
     - 0.60 ns

The total is above a scan flop's clock-to-output, so the hop needs added
delay. The partition builds it into its input side. Its own constraints
add the hop budget to the hold check of every path from an input pin, so
the budget holds in all four placements without work at the top.
Partition-to-top paths are bounded by the same budget. Where the top
captures a partition's output (lane collect and chain end), the top pads
its own input side.

The SRAMs need about 1.05 ns of hold on ``A_DIN`` and ``A_BM`` and 0.85 ns
on ``A_ADDR`` at the slow corner, against 0.41 ns and 0.34 ns at fast, so
slow is the binding hold corner there and their input paths get delay cells
too. Note that the macros' fast view is characterized at -55 C while the
cells' fast corner is at -40 C, and the fast corner pairs the two as
given.

Hold buffers must stay under 10% of cell area. We estimate one
``sg13g2_dlygate4sd3_1`` (16.3 um2, about 0.55 to 0.7 ns at slow with a
light load) per padded pin.

.. list-table:: Hold-buffer estimate
   :header-rows: 1
   :widths: 16 40 14 14 16

   * - Level
     - Padded pins
     - Cells
     - Area
     - Share of the level's cells
   * - wfe_lane
     - 76 LUT SRAM inputs, 59 input pins
     - 135
     - 2,200 um2
     - 0.6% of 391,000 um2
   * - wfe
     - 1,680 inputs of 12 SRAMs, 113 partition-facing registers
     - 1,793
     - 29,300 um2
     - 8.5% of 345,000 um2
   * - both
     -
     - 2,333
     - 38,100 um2
     - 2.0% of 1.91 mm2

The cell areas assume about 23 um2 per cell. The top is the tighter level,
and its share falls if the stream buffers' bit masks are tied to constants,
since they always write whole rows.

Reset
-----

There is one reset, ``rst_n``, active low. Its assertion is asynchronous
everywhere. The release passes ``u_rst_sync``, a two-stage synchronizer at
the south-west corner, and then one more register per partition
(``u_lane0_rst`` to ``u_lane3_rst``), placed near the partition's pins and
driving its ``rst_n`` port. The release into a partition is therefore timed
like any other port. The top leaves reset one cycle before the partitions,
which does no harm, because nothing is sent to a partition until the host
has enabled the engine. Each waveform band has a reset register of its own
(``u_wave/west_reset`` and ``u_wave/east_reset``) for the same reason of
distance, since the synchronizer's net cannot reach the east band within a
cycle. Nothing asks for a waveform SRAM in the first cycles after reset.

With ``test_mode`` high, the reset wrapper drives every reset net straight
from ``rst_n``. The synchronizer and the partition and band reset registers
stay off the scan chains, because a scan flop's reset pin is an asynchronous clear
that shifted data would otherwise pulse. Shift holds ``test_mode`` and
``rst_n`` at 1. The minimum length, and what the ports do in and after
reset, are given in the Cerredo-WFE interface, section Reset.

Scan
----

Scan is full, with muxed-D scan flops (``sg13g2_sdfrbpq``). Every clock
gate is a ``wfe_clock_gate`` whose test enable is ``scan_en``. Shift runs
at 25 MHz on the ``clk`` port, and capture uses the functional
constraints.

The top has four chains. Chain k enters at ``scan_in[k]`` at the
south-west corner and runs through chain k of ``u_lane0``, ``u_lane1``,
``u_lane3`` and ``u_lane2``, in the order of the frame-end chain, and then
through the top's own segment to ``scan_out[k]``. Each partition brings its
four chains out as ports, and the flow stitches them. A lockup latch
(``sg13g2_dllrq_1``) is placed wherever a chain passes from one clock
branch to another, that is at each hop between partitions and where the
top's segment begins. The twelve latches at the hops between partitions
are in the RTL (``scan_lockup_01``, ``scan_lockup_13``,
``scan_lockup_32``), so that the partitions' scan inputs match the RTL in
the equivalence checks. The flow adds the others with the chains. Scan hops between partitions are hold-checked with
the same budget as the functional hops.

In release 1.1 as built, the top's 6,389 scan flops are split into four segments of
1,597 or 1,598 flops, grouped by clock net (clk and the nets behind the 41
clock gates), with each gated group kept whole on one chain and ordered by
position. A lockup latch sits at each of the three hops between partitions,
where the top's segment begins, and at every change of clock net inside the
segment: 57 latches in all (30, 19, 4 and 4 on chains 0 to 3). With 758
flops in each partition chain, the top's chains are 4,629 or 4,630 flops
long. The reset synchronizer and the six partition and band reset
registers stay plain ``sg13g2_dfrbpq`` flops.

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. A partition is allowed 1.5% (18 mV at 1.20 V) from
its TopMetal1 supply pins, and the top 1.5% from its TopMetal2 straps to
those pins. The partition's grid is Metal5 and TopMetal1. SRAM supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!`` on Metal4) run along the macro's length,
so a macro lying flat is crossed by Metal5 stripes and a turned one by
TopMetal1 stripes, each orientation in a macro grid of its own. TopMetal2 carries power only, and its lines wider than
5 um keep 5 um apart where they run side by side for more than 50 um.

Partition floorplan
-------------------

The partition is near-square at 52% utilization. Its 17,000 cells at about
23 um2 each are 391,000 um2, which needs 752,000 um2 of rows at 52%. The
LUT macro is 416.64 x 191.34 um (79,700 um2), about 86,000 um2 with its
halo. That is 838,000 um2 of core, a square of about 915 um, and with a
margin for the pins and the grid's edge we plan about 950 x 950 um.

The LUT macro is placed in the south-west corner, flipped so that its pin
edge, the south edge in the library view, faces the core. The lane, clock,
reset, lane-id and scan pins (about 54) sit on the south edge next to the
east corner. The 66 chain pins sit on the north edge next to the east
corner (see Top floorplan for why). The partition routes signals on Metal1 to Metal4 under its Metal5
and TopMetal1 grid, and its supply pins are on TopMetal1. The outline is
fixed at RTL freeze, from the first synthesis.

The first synthesis came out smaller than planned (14,108 cells with ABC's
buffers, 13,139 without, about 322,000 um2 before scan). The floorplan
script sizes the die from the scan-replaced netlist at 52%, near-square,
in whole 0.48 um sites and 3.78 um row pairs, so that every mirrored copy
sits on the top's placement grid. That gives a die of 859.20 x 861.84 um
and a core of 839.04 x 839.16 um, which placement fills to 53.5%.

Metal5 runs east-west like the Metal1 rails, and pdngen puts vias only
where two layers cross, so a Metal5 stripe laid over a rail would join
nothing and block the rail's via stack (pdngen then stops with PDN-0179).
The Metal5 stripes therefore lie midway between rails, every tenth row
pair, and reach the rails through the TopMetal1 stripes.

Top floorplan
-------------

The top places the partitions 2 by 2 with channels of at most 50 um. The
partition is 859.20 x 861.84 um, and two partitions on the 0.48 x 0.42 um
placement grid lie a whole number of steps apart, so the channels are
49.92 um across (104 sites) and 49.98 um up (119 tracks), the widest
on-grid widths within the limit. The quad is 1,768.32 x 1,773.66 um.
Everything else is placed around the quad by data flow, and
``flow/wfe/plan.tcl`` computes every position from the macro sizes and the
measured area of the units.

.. list-table:: Partition placement and pin groups
   :header-rows: 1
   :widths: 12 14 12 31 31

   * - Instance
     - Position
     - Orientation
     - Lane, clock and scan pins face
     - Chain pins face
   * - u_lane0
     - south-west
     - R0
     - south end of the vertical channel
     - horizontal channel, west of the centre
   * - u_lane1
     - south-east
     - MY
     - south end of the vertical channel
     - horizontal channel, east of the centre
   * - u_lane2
     - north-west
     - MX
     - north end of the vertical channel
     - horizontal channel, west of the centre
   * - u_lane3
     - north-east
     - R180
     - north end of the vertical channel
     - horizontal channel, east of the centre

The partition's chain pins sit on its north edge next to its east corner,
each input bit beside its output bit. With the four orientations above,
all four groups face the horizontal channel beside the centre of the quad.
The chain runs ``u_lane0``, ``u_lane1``, ``u_lane3``, ``u_lane2``, and with
identical partitions in these orientations its hops are all short only
when the four groups meet at the centre: a group on a west or south edge
would put the ``u_lane0`` to ``u_lane1`` hop, or the ``u_lane1`` to
``u_lane3`` hop, across the whole quad. So the two hops between the west
and east halves cross the vertical channel's mouth (at most about 370 um
each), the ``u_lane1`` to ``u_lane3`` hop crosses the horizontal channel
straight (50 um), and the chain's two ends (``u_lane0``'s input and
``u_lane2``'s output, 66 signals) run west along the horizontal channel
into the control block, whose south-east corner sits at the channel's west
end. None of the chain uses the vertical channel. An earlier plan put the
chain pins on the east edge, where all four groups and both ends shared the
vertical channel's centre with the traffic between the north and south
bands (runs/release.rst).

.. list-table:: Regions of the top
   :header-rows: 1
   :widths: 16 24 60

   * - Region
     - Size
     - Contents
   * - control block
     - 723.44 x 952.98 um, north-west corner
     - ``wfe_axi``, ``wfe_regs``, ``wfe_slots``, ``wfe_lutgen`` and the
       shared part of ``wfe_wave``, including the slot-entry clock gates and
       their registers; ``s_axi_*`` and ``irq_*`` pins on its west edge
   * - west band
     - 542.22 um wide, south of the control block
     - ``u_wave0`` to ``u_wave3`` in two columns of two, standing on the
       30 um pin strip, pin edges facing each other across the band's
       waveform registers (160 um apart); a 191.22 um strip between the
       inner column and the quad (171.22 um of rows inside the halos), left
       free for buffers and the north-south routes
   * - east band
     - 582.54 um wide
     - ``u_wave4`` to ``u_wave7`` in two columns the same way, ending level
       with the top of the quad so that the north band runs on over the
       band, and a 40.32 um gap to the quad
   * - south band
     - 1,768.32 x 697.20 um under the quad
     - ``u_inbuf0`` and ``u_inbuf1`` in a row at the core's edge, pins up,
       ``u_wbbuf0`` and ``u_wbbuf1`` above them, pins down, the stream logic
       between the rows, the ``fb_*`` pins in the 200 um corridor between
       the macros of each row, and the lane strip with the feed and collect
       registers of ``u_lane0`` and ``u_lane1``. The feed registers of
       ``u_lane2`` and ``u_lane3`` stay with the stream logic, because
       their enables are muxes there, fed back from the registers' outputs:
       placed in the north band, each bit crossed the quad twice
   * - north band
     - 1,768.32 x 110.88 um over the quad
     - the collect registers of ``u_lane2`` and ``u_lane3``, the lane
       alignment and north output registers, ``src_*`` pins
   * - corner
     - south-west
     - ``clk``, ``rst_n``, ``aclk_phase`` and the test pins, the reset
       synchronizer and the AXI clock gate

The control block holds 344,741 um2 of cells (15,221 cells after scan
replacement, counted at the floorplan). It is sized to be 60% full after
20% growth in repair and the clock tree, which is 50% at placement, under
the placer's target density of 55%. Its height is what the core leaves
above the west band's columns, which end at 1,652.80 um (the pin strip
rounded down to the 0.42 um track grid, 63.84 um, and 1,588.96 um of
column), less a 10 um halo: 952.98 um up to the core's top edge at
2,615.76 um. Its width follows from its area (344,741 x 1.2 / 0.6 /
952.98 = 723.5 um, with the 10 um halo to the quad taken from it on the
0.48 um grid, 723.44 um). The strip between the west band's inner column
and the quad is what the block's width leaves, 191.22 um, where a strip of
378 um had held the same logic along the whole core height. The die is
3,152.16 x 2,649.78 um (8.35 mm2, under the die-area goal of the
release outline) and the core 3,084.96 x 2,581.74 um.

The slot table, its readers (the table builder and the host read port) and
the registers are one block, so the slot table's nets stay inside it, the
builder reads the west band's waveform registers across the block's south
edge, and it reads the east band's along the north band. The east band's
columns end level with the top of the quad for that reason: the north
band then runs on over the east band, and the words drop straight into the
band's register strip between the columns.

Routes across the quad
~~~~~~~~~~~~~~~~~~~~~~

The partitions route signals on Metal2 to Metal4, and their abstract blocks
those layers over the whole partition, so nothing crosses a partition
north-south. Metal5 runs east-west, and the partition's Metal5 stripes
(every 75.6 um) leave about 91% of its Metal5 tracks free, so the top may
cross a partition east-west on Metal5. Global routing must see exactly
those tracks. The router merges a block's obstructions on each layer into
one rectangle, which blocks Metal5 over the whole partition, so the
partition is given to the router as a cover cell while it builds its grid,
and each Metal5 stripe then counts alone. The table counts the nets that leave each region for
another, from the floorplan database, with the route planned for them and
the tracks of that route after the global router's layer adjustments
(Metal2 and Metal3 keep 65% of their tracks, Metal4 and Metal5 85%; pitch
0.48 um across and 0.42 um up).

.. list-table:: Nets across the quad (planned)
   :header-rows: 1
   :widths: 34 10 30 14 12

   * - Nets
     - Count
     - Route
     - Tracks
     - Use
   * - control block to the east band (builder and host words)
     - 171
     - north band, east-west on Metal3 and Metal5, then down into the
       band's register strip
     - 396
     - 43%
   * - stream logic to the north band and the upper partitions (upper
       lanes' feed, collect and alignment)
     - 90
     - vertical channel, north-south on Metal2 and Metal4
     - 155
     - 58%
   * - control block to the stream logic (configuration, status, table
       writes)
     - 75
     - west strip, north-south
     - 597
     - 13%
   * - chain ends and hops
     - 132
     - horizontal channel beside the centre, east-west on Metal3 and Metal5
     - 178
     - 74%

The horizontal channel carries 132 nets only over the 400 um beside the
centre, where the hop nets cross. There the partitions' Metal5 between the
channel and their outermost stripe (42.8 um) adds about 87 tracks on each
side, which brings the use to 38%. Elsewhere in the channel only the 66
chain ends run, 37% of its tracks. The vertical channel carries no chain
net.

Clock tree layers
~~~~~~~~~~~~~~~~~

The trunk, the H-tree to the buffers beside the partition clock pins, the
feeds from the trunk and the H-tree to the top's taps and gate roots, and
the balance's delay buffers on those feeds run on Metal5 and TopMetal1. The
tree builder's nets below the taps and gate roots are on the signal
layers, with the leaves (see Clocks). TopMetal1 carries the core's power
stripes (3.2 um every 75.6 um), which leave about 20 of every 23 tracks,
so the tree's few dozen nets use a small share of it.

Parasitics and repair after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts the routed top with the kit's rules and scales the
wire capacitance by 1.12 at the slow corner and 0.88 at the fast corner.
The flow's estimates and its own extraction use the same scale
(``flow/wfe/parasitics.tcl``); with nominal values the flow read -0.115 ns
on the first route of this floorplan where sign-off read -0.70 ns, on weak
buffers driving 180 to 310 fF.

Detailed routing moves long nets off their global routes and antenna
repair hangs diodes on them, so the design is repaired once more on the
routed nets, in the detailed router's own session
(``flow/wfe/route_eco.tcl``): the routes are extracted as sign-off
extracts them, a leaf balance delays the top's register leaves and SRAM
clock pins that arrive more than 0.55 ns before the latest top register
(at most six buffers a leaf), and repair_design and setup and hold repair
follow. The nets that the repair makes or changes are estimated from
placement, with the same wire values; without an estimate the resizer took
them as wires of no length and built fanout trees of small buffers across
the die. Only new and resized cells are legalized, the router routes the
changed nets again, and two antenna rounds close the stage. It runs in that
session because a later session could not read back the router's wires
(DRT-1010, runs/top_route3.rst).

Antenna diodes go in on the global routes, before detailed routing, with a
ratio margin of 20% (``flow/wfe/global_route.tcl``); detailed routing of
the second route found 387 antenna nets when none had been repaired before
it. The antenna rounds after detailed routing run only in the repair stage.

Global routes in the detailed router's session (antenna repair, the repair
stage) use a grid that ``flow/wfe/detail_route.tcl`` builds as global
routing builds its own: the partition's Metal5 counts stripe by stripe, and
TopMetal1 is out. The grid that the router built by itself there counted
the partition as one block, with no Metal5 and all of TopMetal1 over it,
and nets routed again went over the partitions on TopMetal1 (Metal5 shorts
at the partitions' pin edges on the second route). Global routing also
gives TopMetal1 to some signal nets where Metal2 and Metal4 have no room,
although their range ends at Metal5; those nets are routed again in the
same grid before detailed routing, so that the top's signals stay on
Metal1 to Metal5 and TopMetal1 carries only the tree's nets.

Sign-off levels
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 18 18

   * - Level
     - Sign-off configuration
     - Cells (first estimate)
     - Cells at first synthesis
     - Cells, release run
   * - wfe_lane
     - ``signoff/wfe_lane.toml``, limits in ``signoff/wfe_lane.limits.toml``
     - 17,000
     - 14,108
     - 14,107
   * - wfe
     - ``signoff/wfe.toml``, limits in ``signoff/wfe.limits.toml``
     - 15,000 of its own, 83,000 in all
     - 27,685 of its own, 84,117 in all
     - 28,618 of its own, 85,046 in all

The counts are Yosys cells of the full-size RTL at NUM_SLOTS = 32, with
ABC's buffers in, as ``signoff`` counts them (first synthesis at commit
0d6470d for the top and a9e957a for the partition, and the release run of
runs/release.rst). The design is off the first estimate in its split, not
in its total, which is 2.5% over the plan. The partition is 17%
under, mostly because its per-slot counters and pending table map to fewer
gates than we estimated. The top is 91% over, because the slot
table keeps a submission-order list and a registered read port beside its
32 rectangles, the waveform SRAMs need band-local registers, and each
partition gets its own feed registers. NUM_SLOTS moves both levels the same
way, so no value in 16 to 32 brings both nearer: 16 would bring the top
near 15,000 but take the partitions further under and drop half the
slots. We keep 32, the planned value, which gives the nearest total and the
full function, and we neither pad the partition nor cut the top.

Flat timing of both levels together with extracted parasitics, the tap
spread, insertion delay, skew, hold-buffer area, clock slew, TopMetal2
spacing, the scan shift simulation and the four-state reset simulation are
the project's own scripts. The testbench's sustained workload prints
``FIGURE pixels_per_cycle``, which must be 4.0.

Collision status
----------------

The host driver cannot see which regions collided, so without help it
cannot tell a deferred region from one that is slow to become active, nor
find the slots whose restart cut another slot's waveform short. The
COLLIDED register of the Cerredo-WFE interface (section Collision status)
gives that status, and ID reads 0x57464502. The partition needs nothing new,
because the flags already ride bit 31 of the chain word, and ``u_slots``
already holds them in ``collision`` once the chain has returned.

``u_slots`` passes three signals to ``u_regs``: the cycle in which the
frame-end work decides the update (``collect_done``), the collected flags
(``collision_flags``) and the one-hot allocation of a slot
(``allocate_mask``, the enables of the entry clock gates). ``u_regs`` keeps
``collided_bits``, sets it from the flags in the decide cycle and clears
the allocated slot's bit, the allocation winning. The flags are stable from
the chain's return to the update, so all bits change at one edge.

Release 1.2 added the register as an ECO on release 1.1's routed top. From
release 1.3 on it is built from rtl/ with the rest of the design. The ECO's
patches and scripts (eco/, flow/wfe_eco, scripts/eco_checks.mk and
signoff/wfe_eco.toml) stay in the tree outside the build and CI, and they
run at commit 8d67ecd.
