Adhafera-LTM specification
==========================

Adhafera-LTM is a local tone-mapping engine for a phone ISP. Four identical
lanes each process one vertical stripe of the frame at one 16-bit log-luma
pixel per cycle, so the engine moves four pixels per core cycle, 4.24
Gpixel/s at 943 ps. Each lane splits its stripe into a three-level Laplacian
pyramid, measures the band energies into a bilateral grid of 8 columns, 16
rows and ``BINS`` intensity bins, and applies two gains per grid cell that
were computed from the previous frame's grid. The top level holds the
AXI4-Lite register block, the stream distribution, the exchange of edge
columns between lanes, and the register slices of the spine.

The design is built in ASAP7 at 1.06 GHz (slow corner, 0.63 V, 100 C). The
top level is ``ltm_top``. The lane partition ``ltm_lane`` is hardened once
and placed four times as ``u_lane0`` to ``u_lane3``. Lane ``i`` processes
stripe ``i``, counted from the left edge of the frame. ``BINS`` is 8.

The ports and registers are specified in the interface document
(Adhafera-LTM interface). This document gives the arithmetic, the
scheduling, the clocking, the floorplan and the power plan.

Frame geometry
--------------

The frame is ``4 W`` pixels wide and ``H`` rows tall. Each input beat carries
pixel ``x`` of one row of every stripe, so lane ``i`` receives frame column
``i W + x``. ``W`` is a multiple of 8 from 32 to 1,024 and ``H`` is a
multiple of 16 from 16 to 2,560. A grid cell is ``cw = W / 8`` pixels wide
and ``ch = H / 16`` rows tall, so cells hold whole pixels, at most 128 by
160.

In the formulas below ``x`` counts from 0 at the left edge of the stripe,
``y`` from 0 at the top row, ``>>`` is an arithmetic shift of a signed or
unsigned integer (rounding toward minus infinity), ``//`` is floor
division, and ``clamp(v, lo, hi)`` limits ``v`` to the range.

Pyramid
-------

Level 0 is the input, ``G0(x, y)``, unsigned 16 bits. Coordinates outside
the stripe are replaced by the nearest edge coordinate (replicate), at
every level and in both directions. Lanes do not share pixels: the pyramid
of each stripe is computed from that stripe alone.

Reduce
  ``G1`` is ``W/2`` by ``H/2`` and ``G2`` is ``W/4`` by ``H/4``. With
  ``k = (1, 2, 1)``::

      G1(x, y) = ( sum over i, j in {-1, 0, 1} of k(i) k(j) G0(2x+i, 2y+j) + 8 ) >> 4
      G2(x, y) = ( the same over G1 ) + 8 ) >> 4

  Each sum is exact (20 bits) and is rounded once.

Expand
  ``E(G)`` doubles both dimensions by linear interpolation, with one
  rounding::

      E(2x,   2y)   = G(x, y)
      E(2x+1, 2y)   = ( G(x, y) + G(x+1, y) + 1 ) >> 1
      E(2x,   2y+1) = ( G(x, y) + G(x, y+1) + 1 ) >> 1
      E(2x+1, 2y+1) = ( G(x, y) + G(x+1, y) + G(x, y+1) + G(x+1, y+1) + 2 ) >> 2

  ``G(x+1, .)`` beyond the last column and ``G(., y+1)`` beyond the last row
  are replicated from the edge.

Bands
  At level-0 resolution, with ``E1 = E(G1)`` and ``B = E(E(G2))`` (``E(G2)``
  is rounded to 16 bits at level 1 before the second expand)::

      detail = G0 - E1        signed 17 bits
      mid    = E1 - B         signed 17 bits
      base   = B              unsigned 16 bits

  ``detail + mid + base = G0`` exactly. The bands are formed at the collapse
  point and never stored, because a one-pixel highlight 40,000 above a flat
  field gives a detail of 37,500, beyond a signed 16-bit value.

The collapse point, where ``G0``, ``E1`` and ``B`` of one pixel are aligned,
lies six rows behind the input: row ``y`` is complete at the collapse point
once input row ``y + 6`` has arrived, because ``B`` at an odd row
``4z + 1`` needs ``G2(., z + 1)``, which needs ``G0`` row ``4z + 7``.

Remap curves
------------

Three piecewise-linear curves, each with 17 knots ``k[0] .. k[16]`` over 16
equal segments of a 16-bit input ``v``::

    i = v >> 12,  f = v & 4095
    curve(v) = k[i] + ( ( (k[i+1] - k[i]) * f + 2048 ) >> 12 )

``k[i+1] - k[i]`` is signed and the shift is arithmetic.

=========  ===============================  ===========  ===============================
curve      input                            knot width   output
=========  ===============================  ===========  ===============================
``r0``     ``|detail|`` (at most 65,535)    9 bits       energy ``e0``, 0 to 511
``r1``     ``|mid|`` (at most 65,535)       9 bits       energy ``e1``, 0 to 511
``r2``     ``base``                         12 bits      bin coordinate ``z``, unsigned 4.8
=========  ===============================  ===========  ===============================

``z`` is clamped to ``(BINS - 1) * 256`` (1,792 at 8 bins) after
interpolation.

Splat
-----

Every pixel at the collapse point is added to one cell of its lane's grid::

    column = x // cw,  row = y // ch,  bin = min( (z + 128) >> 8, BINS - 1 )
    sum0 += e0,  sum1 += e1,  count += 1

``sum0`` and ``sum1`` are 24 bits and ``count`` 16 bits; a full cell of
20,480 pixels at energy 511 reaches 10,465,280, so neither wraps. The grid
is all zeros at the start of every frame.

Finisher
--------

After the last pixel of a frame has been added, each lane computes the
gains of the next frame from its grid in these steps.

1. Normalize every cell::

       n0 = 256 if count == 0 else sum0 // count
       n1 = 256 if count == 0 else sum1 // count

   An empty cell takes the energy 256, which maps to unity gain.

2. Exchange edge columns. Lane ``i`` receives the normalized column 7 of lane
   ``i - 1`` as its column -1, and the normalized column 0 of lane ``i + 1``
   as its column 8. Lane 0 receives its own column 0 as column -1 and lane 3
   its own column 7 as column 8, so the outer columns are replicated.

3. Blur along columns, then along rows, then along bins, each with
   ``(a + 2 b + c + 2) >> 2``. The column pass uses columns -1 and 8 at the
   ends. The row and bin passes replicate the edge row or bin. Each pass
   works on the results of the previous one, for ``n0`` and ``n1`` alike.

4. Map each blurred energy ``e`` to a gain, unsigned 4.12 (4,096 is unity)::

       s    = 768 - e                       (257 to 768)
       gain = (128 + (s & 127)) << ((s >> 7) + 1)

   This is a piecewise-linear form of ``4096 * 2^((256 - e) / 128)``: the
   gain is 4.0 at energy 0, 1.0 at 256 and 0.252 at 511. ``g0`` comes from
   the blurred ``n0`` and ``g1`` from the blurred ``n1``.

5. Store both gains of every cell for the next frame, and clear the grid.

Until the finisher of a first frame has stored its gains after a core reset,
every gain is 4,096.

Slicer
------

Every pixel at the collapse point takes its two gains by trilinear
interpolation of the previous frame's gains. Cell centres lie at
``(c + 1/2) cw`` and ``(r + 1/2) ch``. The interpolation weights are 8-bit
fractions computed with the reciprocals that the configuration copy
delivers::

    rx = (1 << 23) // cw,  ry = (1 << 23) // ch

    u  = 2 x + 1 - cw,     c0 = u // (2 cw),   nx = u - 2 cw c0,   wx = (nx * rx) >> 16
    v  = 2 y + 1 - ch,     r0 = v // (2 ch),   ny = v - 2 ch r0,   wy = (ny * ry) >> 16
    b0 = z >> 8,           wb = z & 255,       b1 = min(b0 + 1, BINS - 1)

``c0`` runs from -1 to 7. Columns -1 and 8 are the neighbours' edge columns,
exchanged as in finisher step 2 but with gains, so the interpolation runs on
across stripe borders. Rows ``r0`` and ``r0 + 1`` are clamped to 0 .. 15.

With ``lerp(a, b, w) = a + ( ( (b - a) * w + 128 ) >> 8 )``, for each gain::

    p(c, r) = lerp( g(c, r, b0), g(c, r, b1), wb )       for the four corners
    q(r)    = lerp( p(c0, r), p(c0 + 1, r), wx )          for rows r0 and r0 + 1
    gain    = lerp( q(r0), q(r0 + 1), wy )

Collapse
--------

::

    out = clamp( base + ((mid * g1 + 2048) >> 12) + ((detail * g0 + 2048) >> 12), 0, 65535 )

With unity gains the output equals the input exactly.

Configuration
-------------

Each lane works on its own active copy of the configuration: ``W``, ``H``,
``rx``, ``ry`` and the 51 curve knots. Software writes the register block's
working set and then commits it. A commit copies the working set into a
separate committed set in one step, so later writes to the working set never
reach the lanes until the next commit. The committed set is copied to the
lanes between frames, over one broadcast bus. A frame and its finisher use
one set, chosen when the frame starts (Adhafera-LTM interface, section
Commit).

The copy runs when a commit is pending and every lane is between frames:
after its finisher and before the first pixel of the next frame. A lane that
sees the copy request while between frames holds its input ready low until
the copy has ended. The copy also runs once after every core-domain reset,
with the committed set as it stands, and the lanes accept no pixel until it
has ended. A register-domain reset during a copy restarts the copy from its
first word once the register domain leaves reset, with the committed set's
reset values.

A commit whose width or height is out of range is rejected: nothing is
committed and the write response is SLVERR. A further commit while one is
pending gets its write response only after the pending copy has ended.

Frame control
-------------

A lane's geometry comes from its active ``W`` and ``H``, never from the
stream's markers. Start of frame (``tuser``) and end of line (``tlast``) are
checked against the lane's own counters:

* Between frames, a pixel without start of frame is dropped: it is accepted
  and discarded, and the framing error is flagged. The next pixel with start
  of frame begins a frame.
* In a frame, a pixel with start of frame is taken as the next pixel of the
  current frame, and the framing error is flagged.
* End of line on any pixel but the last of a line, or its absence on the
  last, flags the framing error and changes nothing else.

So a short frame is completed with pixels of the frame that follows, and the
lane drops pixels until the next start of frame. A long frame leaves its
extra pixels to be dropped. Output beats carry start of frame on the first
pixel of each frame and end of line on the last pixel of each line, by the
lane's counters.

After the last pixel of a frame the lane flushes the six rows that are still
inside the pyramid, without input, replicating the bottom rows, then runs
the finisher, and only then accepts the first pixel of the next frame. The
minimum vertical blanking at which the input never stalls is the sum of
the flush, the finisher and, where a commit is pending, the configuration
copy. Within a frame the lane accepts one pixel in every cycle as long as the
output is not held off.

Output backpressure stops the whole pixel pipeline of a lane. The pipeline
advances by one pixel step in a cycle only when its output buffer has room,
and the input ready falls when the input buffer is full.

Minimum vertical blanking
-------------------------

Between the last beat of a frame and the first beat of the next, the input
is closed while the lanes flush, finish and, where a commit is pending,
take the new configuration. These figures were measured in the testbench
at 8 bins (runs ``workload`` and ``frames``). The flush was measured
with a slicer latency of 6 steps, and the table gives it for the present
latency of 9, which adds 3 steps.

=====================================  =================================
phase                                  cycles
=====================================  =================================
flush of the last six rows             ``6 W + 31`` (223 at W = 32, 6,175 at W = 1,024)
finisher, from the frame's last point  1,833, the same at every W
configuration copy, when pending       about 70 (62 plus the lane's own latency, section Configuration copy)
=====================================  =================================

The finisher starts at the frame's last collapse-point pixel, a few steps
before the flush ends, so the blanking at which the input never stalls is
about ``6 W + 1,860`` cycles, and ``6 W + 1,930`` with a pending commit.
Within a frame the input never stalls: the workload run takes each
1,024-wide frame of 16,384 beats in 16,384 cycles.

Lane structure
--------------

The units of ``ltm_lane`` and the signals between them. All are clocked by
``clk`` with synchronous active-low ``rst_n``.

=================  ======================================================
unit               job
=================  ======================================================
``lane_ingress``   port registers, skid buffer, frame state, pixel step
``lane_cfg``       active configuration, copy handshake
``lane_pyramid``   line stores, reduce, expand, collapse-point alignment
``lane_remap``     the three curves
``lane_splat``     splat banks and their accumulate units
``lane_finisher``  normalize, edge exchange, blur, gains, clear
``lane_slicer``    gain banks, slicer window, trilinear interpolation
``lane_collapse``  band times gain, clamp
``lane_egress``    output buffer and port registers
=================  ======================================================

``step`` is high in a cycle in which the pixel pipeline advances by one
pixel: every register of the pyramid, remap, slicer and collapse paths that
holds a pixel's data changes only in such a cycle. Read data of a memory is
valid only in the cycle after the read, in every memory model, so a read
that a stage issues is captured in the next cycle whether or not that cycle
is a step.

The collapse-point bus leaves ``lane_remap`` and feeds ``lane_splat`` and
``lane_slicer`` in the same step:

==================  ======  ============================================
signal              width   meaning
==================  ======  ============================================
``step``            1       the pipeline advances in this cycle
``pt_valid``        1       this step carries a collapse-point pixel
``pt_x``            10      column in the stripe
``pt_y``            12      row in the frame
``pt_last``         1       last pixel of the frame
``pt_e0``           9       energy of the detail band
``pt_e1``           9       energy of the mid band
``pt_z``            12      bin coordinate, unsigned 4.8, at most (BINS-1)*256
==================  ======  ============================================

``lane_slicer`` returns ``sl_g0`` and ``sl_g1`` (16 bits each) exactly
``SLICER_LATENCY`` steps after the pixel entered it, and ``lane_collapse``
delays the bands by the same number of steps. ``SLICER_LATENCY`` is 9 and
lives in ``ltm_pkg``. ``sl_stall`` from the slicer holds the step low while
the slicer waits for exchanged neighbour gains.

``lane_finisher`` raises ``fin_busy`` from the step that carries ``pt_last``
until the gains are stored and the grid is clear, and after a core reset
while the grid is cleared for the first time. ``lane_ingress`` starts no
frame while ``fin_busy`` is high.

.. include:: plan_pixel.rst

.. include:: plan_grid.rst

.. include:: plan_top.rst

.. include:: plan_flow.rst
