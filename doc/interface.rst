Adhafera-LTM interface
======================

This document gives what is seen at the ports and registers of
``ltm_top``, and the ports of the lane partition ``ltm_lane``, fully enough
to verify the engine from its ports. The arithmetic behind the pixel values
is in the Adhafera-LTM specification.

Top-level ports
---------------

==========================  ===  =====  =======================================
port                        dir  width  meaning
==========================  ===  =====  =======================================
``clk``                     in   1      core clock, 943 ps
``rst_n``                   in   1      core-domain reset, asynchronous, active low
``reg_rst_n``               in   1      register-domain reset, asynchronous, active low
``s_axis_tdata``            in   64     four input pixels, lane ``i`` in bits ``16i+15:16i``
``s_axis_tvalid``           in   1
``s_axis_tready``           out  1
``s_axis_tlast``            in   1      end of line
``s_axis_tuser``            in   1      start of frame
``m_axis_tdata``            out  64     four output pixels, lane ``i`` in bits ``16i+15:16i``
``m_axis_tvalid``           out  1
``m_axis_tready``           in   1
``m_axis_tlast``            out  1      end of line
``m_axis_tuser``            out  1      start of frame
``s_axil_awaddr``           in   12
``s_axil_awvalid``          in   1
``s_axil_awready``          out  1
``s_axil_wdata``            in   32
``s_axil_wstrb``            in   4
``s_axil_wvalid``           in   1
``s_axil_wready``           out  1
``s_axil_bresp``            out  2
``s_axil_bvalid``           out  1
``s_axil_bready``           in   1
``s_axil_araddr``           in   12
``s_axil_arvalid``          in   1
``s_axil_arready``          out  1
``s_axil_rdata``            out  32
``s_axil_rresp``            out  2
``s_axil_rvalid``           out  1
``s_axil_rready``           in   1
``reg_clk_phase``           out  1      marks the core edges that are register-clock edges
``scan_mode``               in   1      0 in functional mode
``scan_en``                 in   1      0 in functional mode
``scan_in``                 in   18     scan chain inputs
``scan_out``                out  18     scan chain outputs
==========================  ===  =====  =======================================

The streams are AXI4-Stream on ``clk``: a beat moves in a cycle in which
valid and ready are both high, and valid with its data holds until it
moves. The register port is AXI4-Lite on the register clock, which is
``clk`` divided by two inside the block. Every output is driven by a
register. The ready and valid outputs then pass one gate that holds them low
while the reset of their domain is asserted.

Register clock phase
~~~~~~~~~~~~~~~~~~~~

``reg_clk_phase`` is driven by a core-clock register. A rising edge of
``clk`` at which ``reg_clk_phase`` is sampled high is a rising edge of the
register clock. The register bus master launches and samples the
``s_axil_*`` signals only at those edges. While both resets are asserted the
register clock stops and ``reg_clk_phase`` is low.

Pixel streams
-------------

A frame is ``H`` rows of ``W`` beats. Every beat carries one pixel of each
of the four stripes. ``s_axis_tuser`` marks the first beat of a frame and
``s_axis_tlast`` the last beat of each row. The engine takes a beat only
when all four lanes can take a pixel, and sends a beat only when all four
lanes have one, so the four stripes move in step.

Output beats come in input order, six rows and a few pixels behind the
input within a frame. ``m_axis_tuser`` and ``m_axis_tlast`` mark the first
beat of each frame and the last beat of each row from the engine's own
counts. The output holds its beat while ``m_axis_tready`` is low, and the
input ready falls once the engine's buffers are full; no beat is lost or
repeated.

After the last beat of a frame the input ready stays low while the lanes
flush the last six rows, run the finisher and, where a commit is pending,
take the new configuration. The first beat of the next frame is taken
after that. Input beats that arrive between frames without ``tuser`` are
taken and dropped. Malformed frames are handled as the specification's
frame control says, and each case sets ``STATUS.FRAME_ERROR``.

After a core-domain reset ``s_axis_tready`` stays low until the committed
configuration has been copied to the lanes. The lanes first clear their
grids, so the first beat after a core reset can be taken at the 201st rising
edge of ``clk`` after ``rst_n`` rises, and not before.

Registers
---------

The register block is AXI4-Lite with 12-bit byte addresses and 32-bit data.
Every register is one 32-bit word at a word-aligned address, and address
bits 1:0 are ignored. Unused bits read 0 and ignore writes. A sticky status
bit that is set in the same cycle as a write of 1 clears it stays set. ``wstrb`` is honoured per byte. Addresses that are
not listed read 0, ignore writes and respond OKAY. Writes and reads are
handled independently, with one transfer of each kind outstanding. ``aw``
and ``w`` may arrive in either order or together.

==========  ==========  ============  ==========  =========================================
address     name        access        reset       fields
==========  ==========  ============  ==========  =========================================
``0x000``   ID          RO            0x4C544D08  engine code and ``BINS`` in bits 7:0
``0x004``   CONTROL     WO, reads 0   0           bit 0 COMMIT: write 1 to commit the working set
``0x008``   STATUS      RO/W1C        0           see below
``0x010``   WIDTH       RW            1024        bits 10:0, stripe width ``W``
``0x014``   HEIGHT      RW            2560        bits 11:0, frame height ``H``
``0x100``   CURVE0[k]   RW            256         ``0x100 + 4k``, k = 0 .. 16, bits 8:0, knots of ``r0``
``0x180``   CURVE1[k]   RW            256         ``0x180 + 4k``, bits 8:0, knots of ``r1``
``0x200``   CURVE2[k]   RW            112 k       ``0x200 + 4k``, bits 11:0, knots of ``r2``
==========  ==========  ============  ==========  =========================================

The reset curves give every cell energy 256, so unity gains, and spread the
bins evenly over the whole input range (``CURVE2[k] = 112 k``, 1,792 at
``k = 16``).

STATUS:

====  ================  ======  =====================================================
bit   name              access  meaning
====  ================  ======  =====================================================
0     COMMIT_PENDING    RO      a commit waits for, or is in, its copy to the lanes
1     GAINS_VALID       RO      gains of a frame have been stored since the last core reset
2     FRAME_ACTIVE      RO      the lanes are inside a frame, its flush or finisher
8     FRAME_ERROR       W1C     a malformed frame was seen (sticky)
9     COMMIT_ERROR      W1C     a commit was rejected for its width or height (sticky)
====  ================  ======  =====================================================

GAINS_VALID sets when the finisher of the first frame after a core reset
has stored its gains, before FRAME_ACTIVE falls. Beats of that frame can
then still wait at ``m_axis`` while ``m_axis_tready`` is low. FRAME_ACTIVE
is high from the first beat that the lanes take of a frame until they are
idle again.

Commit
~~~~~~

Writing 1 to CONTROL.COMMIT copies WIDTH, HEIGHT and the 51 curve knots
into the committed set in one step, and sets COMMIT_PENDING. The lanes take
the committed set at the next point between frames: at once if they are
idle, else after the finisher of the frame in progress. COMMIT_PENDING
clears when the copy has ended. A frame starts at the edge at which
``s_axis`` takes its first beat. It uses the new set if the commit's write
response became valid at an earlier edge, and the set before it otherwise.

* A commit while COMMIT_PENDING is set is held: its write response comes
  after the pending copy has ended, and it then commits the working set as
  it stands at that time. A commit that completes its address and data
  handshakes from the 6th rising edge of ``clk`` after ``rst_n`` rises until
  the copy that follows that reset has ended is held in the same way. One
  that completes them earlier, also while ``rst_n`` is low, is answered at
  once, and that copy carries it.
* A commit with WIDTH outside 32 .. 1,024 or not a multiple of 8, or HEIGHT
  outside 16 .. 2,560 or not a multiple of 16, commits nothing, sets
  COMMIT_ERROR and responds SLVERR.
* Writes to the working set are never held off, also during a copy. Note
  that a held commit keeps its write response outstanding, and the block
  takes one write at a time, so the next write waits for that response.
  COMMIT_PENDING reads 1 while a commit is held.
* A write and a read of one register that complete in the same register
  cycle: the read returns the value from before the write.

Resets
------

Both resets are asynchronous at the port and synchronized inside the block.
Each must be asserted for at least 16 cycles of ``clk``, with ``clk``
running.

===================  ================================================================
reset                effect
===================  ================================================================
``rst_n`` alone      The lanes, the stream logic and the configuration copy return to
                     their reset state. Frames in flight are lost, gains return to
                     unity, and the splat grids are cleared. The register clock runs
                     on, and the registers keep their values. ``s_axis_tready`` and
                     ``m_axis_tvalid`` are low from the fall of ``rst_n``, without
                     waiting for a clock edge, until the copy that follows the reset
                     has ended. A beat that is in flight is lost with the frame.
``reg_rst_n`` alone  The registers and the committed set return to their reset
                     values, and a pending commit is dropped. The ready and valid
                     outputs of every AXI4-Lite channel are low from the fall of
                     ``reg_rst_n``, without waiting for a clock edge, until 8 to 10
                     rising edges of ``clk`` after it rises, so no channel completes
                     a handshake while the logic behind it is in reset. A transfer
                     that is still open when the channels close gets no response.
                     The lanes keep their active configuration and go on processing,
                     unless a commit's copy has not yet sent its last word. That copy
                     restarts with the reset values, which the lanes take at their
                     next point between frames, and a commit made before it has
                     ended is held until then.
both                 Both of the above; the register clock stops while both are
                     asserted and restarts in a fixed phase. The AXI4-Lite channels
                     open 12 edges after both are released together.
===================  ================================================================

Lane partition ports
--------------------

Every lane input but ``rst_n`` is captured by a register at the port, and
every output leaves a register. ``rst_n`` drives the synchronous resets of
the lane's units directly, through a buffer tree that must fit in the
lane's share of the port budget (Adhafera-LTM specification, section Lane
port budgets).

========================  ===  =====  ============================================
port                      dir  width  meaning
========================  ===  =====  ============================================
``clk``                   in   1      core clock
``rst_n``                 in   1      synchronous reset, active low, from the top
``px_in_data``            in   16     input pixel
``px_in_valid``           in   1
``px_in_sof``             in   1      start of frame
``px_in_eol``             in   1      end of line
``px_in_ready``           out  1      credit: the lane has room for every pixel in flight
``px_out_data``           out  16     output pixel
``px_out_valid``          out  1
``px_out_sof``            out  1
``px_out_eol``            out  1
``px_out_ready``          in   1      credit: the top has room for every pixel in flight
``cfg_req``               in   1      a configuration copy is requested
``cfg_valid``             in   1      a configuration word
``cfg_addr``              in   6      word number
``cfg_data``              in   24     word value
``xchg_w_in_valid``       in   1      from the west neighbour
``xchg_w_in_tag``         in   8
``xchg_w_in_data``        in   32
``xchg_w_out_valid``      out  1      to the west neighbour
``xchg_w_out_tag``        out  8
``xchg_w_out_data``       out  32
``xchg_e_in_valid``       in   1      from the east neighbour
``xchg_e_in_tag``         in   8
``xchg_e_in_data``        in   32
``xchg_e_out_valid``      out  1      to the east neighbour
``xchg_e_out_tag``        out  8
``xchg_e_out_data``       out  32
``st_hold``               out  1      the lane is between frames and holds for the copy
``st_busy``               out  1      a frame, its flush or its finisher is in progress
``st_error``              out  1      one-cycle pulse for each framing error
``st_gains_valid``        out  1      a frame has completed since reset
``scan_mode``             in   1
``scan_en``               in   1
``scan_in``               in   4
``scan_out``              out  4
========================  ===  =====  ============================================

The ready signals are credits with registered paths on both sides: a
sender may send in any cycle in which the ready that reaches it is high,
because the receiver lowers ready while it still has room for every pixel
that can be in flight across the spine stations. The buffer depths that
follow from the station count are derived in the specification.

Configuration bus
~~~~~~~~~~~~~~~~~

``ltm_cfg_bcast`` raises ``cfg_req`` to start a copy. A lane answers with
``st_hold`` once it is between frames, and from then on holds
``px_in_ready`` low. When all four lanes hold, the top sends the words
0 to 54 in order, one per cycle with ``cfg_valid``, and lowers ``cfg_req``
in the cycle after the last word. A lane takes the new set when it sees
``cfg_req`` fall, and drops ``st_hold``. A copy that restarts lowers
``cfg_req`` for at least one cycle without sending word 54, and the lanes
then keep their old set and stay in hold while ``cfg_req`` is high again.

=======  =========================================
word     value
=======  =========================================
0        ``W``
1        ``H``
2        ``rx = (1 << 23) // (W / 8)``
3        ``ry = (1 << 23) // (H / 16)``
4 - 20   ``r0`` knots 0 to 16
21 - 37  ``r1`` knots 0 to 16
38 - 54  ``r2`` knots 0 to 16
=======  =========================================

Exchange bus
~~~~~~~~~~~~

``ltm_xchg`` joins lane ``i``'s east output to lane ``i+1``'s west input
and lane ``i``'s west output to lane ``i-1``'s east input, each through one
register stage, and loops lane 0's west output into its own west input and
lane 3's east output into its own east input. The words, tags and order
are given in the specification's finisher and slicer sections.
