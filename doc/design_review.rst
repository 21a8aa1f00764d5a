Cerredo-WFE design review
=========================

The plan was reviewed before design work began, by working concrete cases
through it by hand and recomputing its budgets. Rows R1 to R10 come from
that review. A second review of the specification, once the ports and
protocols were fixed, added rows S1 to S4. Rows T1 to T10 come from a
review of the second top floorplan, its pin plan and its clock plan, by a
reviewer who had no part in them and was given the requirements and the
specification only. Rows E1 to E5 come from a review of the revision 2
ECO plan by a reviewer who had no part in it and read it with the
requirements, the released RTL, the flow and the run records, working the
cases by hand. Rows F1 to F5 are faults found at the ports of release 1.2
in simulation of its RTL, mended in release 1.3. Rows V1 to V5 come from a
review of those mends by a reviewer who had no part in them, who read them
with the requirements, the specification and the RTL and ran cases in a
scratch simulation. Every fix is in the Cerredo-WFE
specification or the Cerredo-WFE interface. The last column names the
testbench run (``+test=NAME``) or the flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With word-parity buffers, each single-cycle gap on the stream costs a
       cycle. A DMA at 96.2% that idles one cycle after every 25 words
       delivers about 772 words per 832-cycle line, the input buffer runs
       dry after about 36 lines and the rest of the frame is void. A
       one-cycle drop of ``fb_wb_ready`` overflows the writeback buffer in
       the same way.
     - high
     - Words move in pairs. A staging register writes a whole row into both
       macros, the sequencer reads a whole row, and row writes and reads
       take alternate cycles.
     - workload (single-cycle gaps on both streams, no error,
       ``pixels_per_cycle`` 4.0)
   * - R2
     - A whole-word writeback undoes the host's target writes. About 2,060
       words are in flight between read and writeback, so a target written
       into an idle pixel is overwritten by the old word read earlier, and
       the region that follows claims nothing.
     - high
     - The writeback has a strobe per pixel, set only where the engine
       changed the word or drove the pixel, and the frame buffer keeps
       requests in their own plane, which only the host writes (see S2).
     - workload (every strobe checked against the reference model),
       policies
   * - R3
     - A target changed under an active slot is finished by a mixed
       waveform. A defer region that lies wholly inside an active slot
       claims nothing and retires at once by the zero-count rule.
     - high
     - A defer region that collided stays pending whatever its count. An
       owned pixel's target is fixed from its owner's first drive by the
       two-plane frame buffer (see S1), and the outcome with a DMA that ignores the planes
       is defined, with only restart giving a whole waveform.
     - policies (defer inside an active slot, target change under an active
       slot)
   * - R4
     - A region submitted in blanking after the slot update, for example in
       answer to ``irq_slot_done``, is marked pending while no partition
       holds its rectangle, so it claims nothing and retires undriven.
     - high
     - The frame-end command is the cutoff. A submission in its cycle or
       later counts for the next frame.
     - cutoff
   * - R5
     - Scan shift erases the partitions. The reset registers are scan flops,
       so the first 0 shifted through one pulls the asynchronous clear of
       every flop behind it.
     - high
     - With ``test_mode`` high every reset net follows ``rst_n``, the
       reset registers stay off the chains, and shift holds ``test_mode``
       and ``rst_n`` at 1.
     - scan shift simulation (runs/release.rst: all four top chains shift
       through both levels, with the reset registers off them)
   * - R6
     - ``fb_rd_sof`` is looked at only in error recovery. After a reset of
       the engine alone in mid-frame, or with a DMA frame one line short,
       the engine takes a mid-frame word as word 0 and never corrects the
       offset.
     - high
     - After enable the input is discarded up to the first word with sof.
       A sof on any word but the first, or a first word without it, is a
       framing error that voids the frame.
     - reset_mid, errors (short DMA frame, early and late sof)
   * - R7
     - The minimum blanking was given in lines. At 200 cycles a line, two
       lines are 400 cycles against more than 1,250 cycles of frame-end
       work, so line 0 meets a half-written LUT.
     - medium
     - The minimum is given in cycles from NUM_SLOTS, MIN_VBLANK =
       40 x NUM_SLOTS + 64 (1,344 at 32 slots), and a shorter geometry is
       refused with STATUS.geom_err.
     - config (minimum blanking and one cycle below)
   * - R8
     - Mode lengths and geometry can be written while in use. A length cut
       from 30 to 20 under a slot at frame 25 makes the slot run until its
       6-bit counter wraps, or retire without its last-frame writeback.
     - medium
     - The length is copied into the slot at submission, and the geometry
       is shadowed and copied at the frame-end command.
     - config (mode-length and geometry writes in mid-frame)
   * - R9
     - Short test frames let the DMA fetch a word before its writeback.
       With one active line and two blanking lines it can read all of the
       next frame before this frame's claims are written back, and the
       claims are lost.
     - medium
     - A frame holds at least 2,400 active words, and the testbench runs
       three active lines of 800 words and two blanking lines.
     - every run (the testbench frame is the smallest legal one), config
   * - R10
     - The hold margin on boundary hops counted OCV on one branch only
       (0.175 ns). On the chain hop from ``u_lane1`` to ``u_lane3`` both
       branches are about 3.0 ns unshared, which needs about 0.50 ns at
       slow, more than a scan flop's clock-to-output, so the hop fails
       hold.
     - medium
     - The hop budget counts 5% of both unshared branches, the tap spread
       and the hold uncertainty, and the partition builds the delay into
       its input side.
     - flat timing, both modes and corners (runs/release.rst:
       partition-to-partition hold +0.98 ns at fast)
   * - S1
     - An active slot adopts the next update's target. The host writes a
       new target into an owned pixel's word, the slot finishes its
       waveform toward it, and at completion the stored current level is
       the new target while the panel has had a mixed drive, so the two
       disagree.
     - high
     - Two-plane frame buffer. The DMA takes an owned pixel's target from
       the state plane, so the target is fixed from its owner's first drive
       to completion, and a new request waits in the request plane for a
       later update. A region that takes the pixel from another owner
       writes its target equal to current, so the DMA brings the request
       to it (see F3).
     - policies (a request written under a slot in its last frame, then a
       restart region, which drives the pixel a whole waveform to it)
   * - S2
     - The writeback overwrites a target that the host wrote while the
       pixel was in flight, because a changed pixel's whole state word,
       target included, is written back as it was read.
     - high
     - Same fix. The engine writes only the state plane and the host only
       the request plane, so neither can overwrite the other.
     - requests (requests written while the pixel's word is in flight,
       in a claim frame and in a completion frame)
   * - S3
     - The port delays had no stated clock reference, while the block's
       clock reaches its registers about 4.3 ns after the port.
       ``aclk_phase`` could then change before the gate's edge and be
       sampled a cycle late.
     - high
     - Budgets count from the mean register arrival, and the SoC clocks
       its interface flops and the ``aclk_phase`` flop balanced to it. The
       integration notes give the arrival per corner. The aclk gate sits by
       the clock root, so its early edge gives ``aclk_phase`` about 4 ns of
       hold margin at slow.
     - axi (aclk phase); flat timing of runs/release.rst, which gives the
       port register arrival per corner (Cerredo-WFE integration notes,
       Clock)
   * - S4
     - The hop hold budget left out clock skew inside the partitions. A
       port register can sit anywhere in its partition's skew, which
       eats the 0.50 ns budget at either end of a hop.
     - medium
     - Each partition's port registers are placed within 100 ps of its
       mean register arrival, and the hop budget adds 2 x 0.10 ns, 0.70 ns
       at slow and 0.60 ns at fast.
     - flat timing's hop-register figure: every partition register at a
       hop pin within 0.053 ns of its partition's mean at every corner, and
       hold met on every partition hop, by 0.13 ns or more at fast
       (runs/top_floorplan2.rst)
   * - T1
     - A top register that launches into a partition (a lane feed, the
       chain start, a partition reset register or a lockup latch) has no
       bound but the skew share. With the capturing partition 0.15 ns late
       on the tap spread, its port register 0.10 ns late and the top's
       register 0.175 to 0.275 ns early, the clocks differ by 0.43 to
       0.53 ns, against 0.35 ns in the hop budget, so top-to-partition hops
       need 0.78 to 0.88 ns of hold at slow and 0.68 to 0.78 ns at fast.
     - medium
     - No change to the budget. The budget serves the partition's own flow.
       At the top, every top-to-partition path is timed against the
       partition's timing views, which carry the budget as hold arcs at its
       input pins, at the real clock arrivals, and flat timing checks each
       such path at every placement.
     - hold at the top (signoff slack) and flat timing's
       top_to_partition group and port groups (runs/release.rst: +0.77 ns
       at fast)
   * - T2
     - The balance moves each branch's mean, while skew and insertion are
       set by the earliest and latest sinks. With the release run's
       0.48 ns tail behind the slot-entry gates and SRAMs led by 0.15 ns, a
       partition sink 0.275 ns early gives 0.755 ns of skew.
     - medium
     - The balance logs the earliest and latest register of each branch,
       and runs again on global-route parasitics. The slot-entry gates and
       their registers are now in the compact control block, which shortens
       the gated trees. Flat timing judges skew on every sink.
     - flat timing skew at slow, typical and fast: 0.90, 0.67 and 0.53 ns
       in runs/top_floorplan2.rst, so slow still fails
   * - T3
     - The plan took fast-corner latencies as 0.65 of slow (mean 2.8 ns),
       while the release run measured 0.45 (insertion 1.96 ns against
       4.32 ns). An SoC flop balanced to 2.8 ns would meet a north output
       launched at about 1.8 ns.
     - medium
     - The plan states the measured ratio, and the integration notes give
       the measured mean arrival per corner for the SoC.
     - flat timing's port register arrival per corner (runs/release.rst)
   * - T4
     - The plan said Metal5 stripes cross every SRAM's Metal4 supply pins,
       but the waveform SRAMs stand turned, with their pins parallel to
       Metal5, so such a grid would join none of them.
     - medium
     - Text only: the turned SRAMs already have a macro grid of their own
       with TopMetal1 stripes (``flow/wfe/pdn.tcl``). The plan now says so.
     - grid and power checks of signoff (runs/release.rst)
   * - T5
     - With the east band's columns reaching the core's top edge, the 171
       builder and host nets could reach the band's registers only over
       the inner column on Metal5 (224 tracks, 76% used) or down the
       40 um gap.
     - low
     - The east band's columns end level with the quad's top, so the north
       band runs on over the band and the nets drop straight into its
       register strip.
     - global routing of the second floorplan (runs/top_floorplan2.rst)
   * - T6
     - Region arithmetic: the control block's height and the strip's width
       were misstated (the strip is 191.22 um, not 171 or 181 um).
     - low
     - The figures are restated from ``plan.tcl``, with the rounding to the
       track grid.
     - floorplan log of runs/top_floorplan2.rst
   * - T7
     - The hold-buffer estimate counts one delay cell per padded input, but
       at fast a cell gives about 0.25 to 0.32 ns against a 0.60 ns budget.
     - low
     - None needed: at two or three cells per input the share is still
       about 5% of the top's cell area, under the 10% limit.
     - the hold-buffer share of layout figures (runs/release.rst: 1.80%)
   * - T8
     - The gate-root nets were in neither layer list, so the router would
       keep them on Metal5 and TopMetal1 with every gated tree's top.
     - low
     - Not fixed yet. The router marks every net of a clock network as a
       clock net, so marking the gated trees' nets as signal nets had no
       effect. Made anew as signal nets after the first route, they left
       TopMetal1 (62 nets with TopMetal1 guides instead of 1,137) but
       stretched the west tap's registers to 5.11 ns at slow, so the west
       tap is to be split first. The plan says so.
     - global routing trials of runs/top_floorplan2.rst
   * - T9
     - The detailed router's signal range reaches TopMetal1, while the top
       may route signals only up to Metal5.
     - low
     - Kept, because the router refuses clock guides above its signal
       range. Signal guides end at Metal5, and the layout figures now fail
       on any net that is not a clock net and has wire on TopMetal1.
     - layout figures, ``wfe signal nets on TopMetal1``
   * - T10
     - The plan placed the AXI clock gate near the clock root, at the
       south-west corner and on a root beside the west tap, and derived
       the ``aclk_phase`` margins from the first.
     - low
     - The plan states the one that the flow builds (a root of its own
       beside the tap of its side, with the balance's delay behind the gate)
       and derives the margins from it.
     - axi and slack checks of signoff
   * - E1
     - Rerouting only the changed nets on the released routed database had
       already failed on this design. The router could not read back 57
       unchanged nets (DRT-1010), rerouting those and every net with an
       extended point gave about a million markers, and rerouting every
       wire left setup at -3.50 ns. The router also moves neighbours and
       clock trunks whatever FIXED says, and a [frozen] table without the
       tree would not notice a moved tree net.
     - high
     - The changed nets are routed in a scratch session from the released
       DEF with every unchanged net held as special wiring, and only their
       wiring is spliced in. [frozen] keeps the clock tree and the
       TopMetal1 and TopMetal2 layers. New cells stand on sites where
       their pins can be reached past the held wiring; a held signal net
       that still lies on a new pin's landing is routed again with the
       changed nets and listed, and a clock net never is.
     - ``signoff run signoff/wfe_eco.toml`` (frozen, routing and the
       nets_rerouted goal), runs/top_eco.rst: 0 changes on every frozen
       item, 336 nets rerouted (at most 400), 0 router markers
   * - E2
     - The nearest clock leaf already drives eight pins. 32 more flops make
       40 loads, about 185 fF, a fanout miss and up to 0.39 ns of clock
       slew on a buf_2 leaf. A gated leaf would load the bits only when its
       slot is allocated, so they would go stale and equivalence would
       fail. The reset leaves are full the same way.
     - high
     - The new flops get four leaf buffers of their own on an ungated net of
       the control tap's tree, delayed to the branch mean, and reset leaves
       of their own.
     - electrical, clocks and equiv of ``signoff/wfe_eco.toml``, flat skew
       and insertion on the ECO's database (runs/top_eco.rst): no pin over
       a limit, skew 0.553 ns and insertion 4.426 ns at slow as in release
       1.1
   * - E3
     - With a snapshot of the latest update, a restart region's bit is 1 for
       one frame only. The next update brings no flag, so the driver's
       handler of the slot's DONE interrupt twelve frames later reads 0.
       Only a held defer region would keep its bit.
     - medium
     - Bit s is sticky, set by any frame end that brings slot s's flag and
       cleared when slot s is allocated.
     - ``+test=collided``, COLLIDED read on the DONE interrupt of a restart
       and of a merge region
   * - E4
     - A restart region whose pending frame goes void (an underrun) has
       already claimed the active slot's pixels and written them back. A
       skipped update would leave its bit at 0, and in the next frame no
       pixel of the old slot is left to collide, so the cut waveform would
       never be reported.
     - medium
     - A void frame's flags set the bits too.
     - ``+test=collided``, underrun in a restart region's pending frame
   * - E5
     - Copying the changed registers' fan-in cones from a new synthesis
       replaces the whole read mux (about 500 cells added and removed,
       about 600 nets rerouted) for a change of about 110 cells, and every
       swept cell fails [frozen] placement.
     - medium
     - The released netlist is patched at the D pins of ``read_data``,
       ``read_error``, ``write_error`` and the ID bits, and equivalence is
       proved against the new synthesis. The goals bound cells added and
       nets rerouted (runs/top_eco.rst).
     - equiv, cells_added and nets_rerouted of ``signoff/wfe_eco.toml``
       (runs/top_eco.rst): 6,453 of 6,453 registers proved, 174 cells added
       (at most 250), 336 nets rerouted (at most 400)
   * - F1
     - FRAME is cleared by a CTRL write that sets enable while CTRL.enable
       is 0. Enable cleared and set again 300 cycles apart in an active
       line leaves the engine running, but FRAME reads 0 and stays one
       below the frame-end commands from then on.
     - medium
     - FRAME is cleared by the sequencer's start from idle.
     - ``+test=config`` (the toggle, a toggle across the blanking, and a
       sweep of the second write around the stop check)
   * - F2
     - The input buffer keeps two sof indices, and a third mark replaces
       the newer one. Marks on words 0, 100 and 300 of one DMA frame give
       a frame of 300 words and then one of 2,100, and words 100 to 299 are
       driven as pixels of the running frame.
     - high
     - The list holds four indices and ``fb_rd_ready`` falls while two are
       held, so every mark starts a frame.
     - ``+test=framing`` (marks at 100 and 300, 1 to 4, 622 and 625, 50 and
       1,000, 1,500 and 1,600)
   * - F3
     - A restart region never brings the pixels it takes from an active
       slot to the newer request. The DMA keeps the old owner's target
       while the pixel is owned, so the band is driven a whole waveform to
       6 and completes there, and request 12 is never reached.
     - high
     - A pixel taken from another owner is written with target equal to
       current, the DMA brings the request for such a word, and the new
       owner's first drive writes it back, because every driven pixel is
       written.
     - ``+test=policies`` (restart over an active slot and over a slot in
       its last frame; merge and defer with a newer request)
   * - F4
     - STATUS.running falls at the stop check while the last line's 800
       writeback words wait for ``fb_wb_ready``. A driver that then closes
       the DMA's write channel loses claims and completions.
     - high
     - STATUS.running stays up until the writeback buffer has sent its
       last word.
     - ``+test=config`` (sink held 4,000 cycles, the last word alone in the
       port, a restart while words wait)
   * - F5
     - The writeback buffer keeps two sof indices and counts a third frame
       start as full. Three frames void by underrun after 8 words, with
       ``fb_wb_ready`` low, give an overflow with about 330 of 1,024 words
       held.
     - medium
     - A frame's first result is stored after a mark word of its own,
       ``16'h0020`` in pixel 0, which no engine write produces, so any
       number of frame starts fit.
     - ``+test=framing`` (short frames 8, 8, 8 and 7, 1, 30, 2, 9; a first
       result that needs its second place)
   * - V1
     - A pixel taken from another owner whose request equals its current
       level keeps target equal to current after its first drive, so the
       DMA brings every later request and the new owner's waveform turns
       toward it in mid-course.
     - medium
     - An active owner's pixel that reads with target equal to current is
       released instead of driven.
     - ``+test=policies`` (settled release)
   * - V2
     - The overflow point could not be derived from the text. Seven words
       sit after the macros, and a mark's place is freed when it is read,
       so 1,031 results of one frame fit, not 1,023.
     - low
     - The interface gives the places and the exact figure.
     - ``+test=errors`` (exactly 1,031 words before the overflow)
   * - V3
     - After a stop with the writeback held, the sequencer is idle while
       STATUS.running reads 1, and a CTRL write then restarts it. A host
       cannot tell this from a toggle that has no effect.
     - low
     - The interface says that the sequencer is idle from the stop and
       that FRAME shows a start.
     - ``+test=config`` (restart while words wait)
   * - V4
     - The stop check's boundary was undefined. A CTRL write applied in the
       last cycle of the vertical blanking is not seen at the check, so the
       engine stops and starts again.
     - low
     - The interface says that a write applied strictly before that cycle
       is seen there.
     - ``+test=config`` sweeps the second write around the check in aclk
       steps. AXI writes land on aclk edges, so the check's own cycle is
       not reached, and that case rests on the RTL as read.
   * - V5
     - Stale text: row S1 named a row that did not exist, row R2 still said
       that a strobe marks a change only, and the pixel rules joined the
       two strobe causes with "and".
     - low
     - Corrected.
     - none (text)
