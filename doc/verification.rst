Verification
============

The engine is verified at the ports of ``ltm_top`` against a bit-exact
reference model written from the Adhafera-LTM specification and the
Adhafera-LTM interface. The self-checking testbench drives only the top's
ports, and the lane partition is tested where it stands, inside the top.

Reference model
---------------

``model/ltm_model.py`` follows the specification section by section: the
pyramid with replicated edges, the bands, the three curves, the splat, the
finisher with the edge-column exchange, the slicer with the neighbours' edge
columns and the collapse with its clamp. Its ``Engine`` class adds what is
seen at the ports: the working and committed register sets, the commit and
its copy to the lanes, the SLVERR rule, frame control for malformed frames,
and unity gains until the finisher of a first frame after a core reset has
stored its gains.

The model is ordered by events, not by cycles. A commit made while the
lanes are between frames is copied at once, and a frame's output is produced
when its last input beat has been taken. The testbench therefore only
places a commit or a reset where its outcome does not depend on latency, and
it polls ``STATUS`` before it starts the frame that must see a new set. The
``commits`` run is the exception: it places a commit at a measured edge
against a frame's first beat, and the generator puts the commit before the
frame or inside it as that order requires.

Run ``python3 model/ltm_model.py`` to check the model on its own. The
self-test works small cases of each formula by hand, checks that unity gains
return the input exactly (random frames and the impulse), that a frame which
is constant down its columns gives equal output rows, and that the exchange
and the slicer interpolate across stripe borders as one 32-column grid would.

Cases
-----

``tests/gen_cases.py`` runs the model through the same steps as each bench
run and writes ``tests/cases/RUN.hex``, or ``tests/cases/RUN_KIND.hex`` for
the ``stalls`` and ``sweep`` runs, which take a ``kind``. Do not edit these
files. Run the
generator again (``make cases``) after any change to the model or the runs,
and commit its output.

The bench and the generator build the same input frames from a counter
hash, so only register values, explicit malformed streams and expected
outputs are stored. Pixel ``(x, y)`` of a frame, with ``x`` counted across
the whole frame of ``4 W`` columns, uses the noise
``n = lowbias32(y * 4 W + x + seed)`` (multipliers 0x7FEB352D and
0x846CA68B, shifts 16, 15 and 16):

========  =================================================  =================================
kind      pixel                                              parameter bits
========  =================================================  =================================
texture   ``x a + y b + (n >> (32 - bits))``, modulo 2^16    ``a`` 23:16, ``b`` 15:8, bits 4:0
impulse   ``level``, plus 40,000 at one pixel                ``level`` 15:0, place in the seed
gradient  ``offset + x step + ((n >> (32 - bits)) x >> 8)``  step 23:12, bits 11:8, offset 7:0
========  =================================================  =================================

A case file is a list of 72-bit words. The top byte of a section's first
word is its tag:

=======  ==========================================================================
tag      section
=======  ==========================================================================
0xC0     register writes (address, strobe, data), each expected OKAY
0xA0     register reads, each with its expected value
0xF0     a generated frame: kind, rows sent, ``W`` and ``H``, then seed and parameter
0xB0     explicit input beats with their markers, then the frames that they complete
0xE0     an expected frame: whole beats with markers, or a CRC-32 of each row
0xFF     end of the file
=======  ==========================================================================

Frames wider than 128 pixels are stored as row CRCs (CRC-32 of the row's
beats, each beat as eight little-endian bytes).

Testbench
---------

``tb/ltm_tb.sv`` runs ``clk`` at the period of the ``+period_ns`` plusarg. It
drives every input a little after the falling edge and samples at the rising
edge. The register master launches and samples only at edges marked by
``reg_clk_phase``, and presents ``aw`` and ``w`` together or in either order.
In the stall runs it also holds ``bready`` and ``rready`` low at random. A
run ends with ``BENCH PASS`` or ``BENCH FAIL``. It fails when input and
output stop moving for 30,000 cycles, and a watchdog ends it after one
million cycles.

These checks apply in every run:

* every output beat equals the model's, with ``tuser`` and ``tlast`` where the
  frame's counters put them, and no beat comes without an expected frame
* an output beat and a register response hold until they are taken
* ``s_axis_tready`` and ``m_axis_tvalid`` are low at every edge at which
  ``rst_n`` is low, and no register channel completes a handshake at a
  register edge at which ``reg_rst_n`` is low
* ``reg_clk_phase`` is low from the ninth cycle in which both resets are
  asserted, and the register clock restarts the same number of cycles after
  every release of both
* no write response or read data comes without a transfer

The ``gains`` run reads no case file. Its frames are built so that every
gain follows from the specification without the model, and the bench
computes the expected beats itself. With every knot of ``r0`` and ``r1`` at
256, every energy is 256 and every gain is unity, so the output equals the
input in every bin. With every knot of all three curves at 0, every pixel
falls into bin 0 at energy 0. The bin blur then gives bin 0 the energy
``(0 + 0 + 256 + 2) >> 2 = 64`` against the empty bin 1, so every sliced
gain is 12,288 (3.0) and the output is ``clamp(3 G0 - 2 B, 0, 65535)``. The
bench forms ``B`` from the reduce and expand formulas of each stripe.

Runs
----

Each run reads its own case file, and all runs start with both resets
asserted for 16 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - run
     - what it covers
     - design-review case
   * - ``test=workload``
     - Three frames of 1,024 by 16 back to back from an idle-free source into
       an always-ready sink, each taken at one beat a cycle. Prints
       ``FIGURE gpixel_per_s`` for the last frame.
     - The outer lanes waiting for a neighbour column (R1), line stores
       overwritten at W = 1,024 (R4), the first slicer window loaded before
       the gains (R9)
   * - ``test=frames``
     - Three frames of 32 by 16 at full rate (the second and third noise over
       the whole pixel range, whose details reach the middle knots of the
       curves in every stripe), commits while idle that change
       the height to 32 and 48 for the next frame, two gradient frames across
       all four stripes, and the impulse case after a core reset (output
       equals input).
     - R1 and R9, the gain seam between stripes (R10), the impulse of 40,000
       above a flat field (R5), W = 32 at full rate (R7)
   * - ``test=config``
     - Reset values, unmapped addresses, ``wstrb`` and read-only registers;
       seven rejected commits (SLVERR, COMMIT_ERROR and its W1C); a commit in
       mid-frame followed by writes that must not reach the lanes; a commit at
       the frame boundary with the next frame waiting; a commit held behind a
       pending one; a register reset during the copy, after which the first
       rows of a 1,024-wide frame show that the lanes took the reset set.
     - A configuration copy that mixes two sets (R6), out-of-range geometry
       (R7)
   * - ``test=stalls,kind=narrow`` (seed 1)
     - Random source gaps, random ``m_axis_tready`` and random register ready.
       Three frames of 32 by 16, then two of 64 by 32 with the sink ready in
       10 to 40% of the cycles.
     - none
   * - ``test=stalls,kind=wide`` (seed 2)
     - Random register ready throughout. Two frames of 128 by 16 from a
       source with 60% gaps, then one of 1,024 by 16 with 20% source gaps
       and the sink ready in 50 to 90% of the cycles.
     - Line stores overwritten at W = 1,024 (R4), here with the pipeline
       stopped by backpressure
   * - ``test=framing``
     - Missing and early end of line, start of frame in mid-frame, a short
       frame completed by the next one, a long frame, and beats between
       frames. ``FRAME_ERROR`` is set and cleared for each, and stays clear
       after a clean frame.
     - none
   * - ``test=resets``
     - A core reset and a register reset, each alone in mid-traffic, with a
       beat and a register transfer offered in the first cycle after each
       ends; six minimum-length resets (core, register, both) at random points
       of random traffic after random register writes.
     - The divider and register clock after resets (R3)
   * - ``test=sweep`` (``kind=core``, ``reg``, ``both``)
     - A reset of one kind at every cycle from the launch of a commit to two
       cycles past the end of its copy, as measured at the start of the run.
       Each offset checks the commit's response (``kind=core``), the return
       of ``s_axis_tready``, the end of the copy and three registers, and
       then commits again. Offsets 0 and 17 of every 32 run a frame against
       the model, at both phases of the register clock. See below.
     - R3 and R6
   * - ``test=gains``
     - Five frames of 32 by 16 with known gains. Unity gains with the bin
       curve rising to 4,095, so that bright pixels hit the limit of 1,792
       and the last bin; a start of frame that also carries end of line
       (``FRAME_ERROR`` set, output unchanged); then gains of 3.0, which
       clamp the output at both ends.
     - none
   * - ``test=commits``
     - A second commit held behind the copy of the first, accepted and then
       rejected, with ``STATUS`` read back to back; a commit's write response
       and a frame's first beat placed from 3 cycles apart one way to 3 the
       other; a commit while the next frame's first beat waits behind a
       stalled sink. See below.
     - A configuration copy that mixes two sets (R6)

Each offset of a sweep changes the frame height and one knot of ``r2``
and commits them. The offsets differ only in where the reset falls, so
the work around the reset is kept short:

* After a core reset the registers keep their values. ``kind=core``
  therefore commits the two changes and their undoing at alternate offsets,
  and each offset's commit, which must answer OKAY, is also the commit after
  the previous offset's reset.
* After a register reset the registers hold their reset values.
  ``kind=reg`` and ``kind=both`` write only the width and the height again
  and commit them on the reset curves. Ahead of a frame of ``kind=reg`` the
  whole set with the test curves is written, because those frames take the
  gains of the previous one and show every knot.
* In ``kind=core`` and ``kind=both`` a frame is the first after a core
  reset, at unity gains. Its output is compared in full, and a further core
  reset then cuts off its finisher, whose gains the next offset's reset
  would drop unseen.

The ``commits`` run orders events by edges of ``clk``. A write response or
read data becomes valid at the edge after which ``s_axil_bvalid`` or
``s_axil_rvalid`` is first seen high, and a first beat is taken at the edge at
which ``s_axis`` takes it. The run checks these rules:

* A frame uses a commit whose write response became valid at an earlier edge
  than the frame's first beat. A later commit goes to the frame after it. The
  run measures the response time of a commit at idle (4 cycles, with ``aw``
  and ``w`` together) and then places the first beat at each spacing from 3
  cycles before the response to 3 cycles after it. It fails if a spacing is
  missed. The commits alternate between two curve sets, so each frame and the
  frame after it show which set was used.
* ``STATUS.FRAME_ACTIVE`` reads 1 in every read whose data became valid 24 or
  more cycles after the first beat, up to 200 cycles after it. The interface
  gives no figure. A frame that starts at once shows within 10 to 17 cycles,
  and at spacings of 1 to 3 cycles the first beat waits in the lanes through
  the copy.
* A commit made while the next frame's first beat waits at a stalled sink
  goes to the frame after it. The sink stops with 19 beats of a 32 by 16
  frame still to come. The lanes then end the flush and the finisher, but the
  next frame's first pixel has no output room. With one beat more the flush
  cannot end, and with one less the pixel steps at once, so the run fails
  unless the input stops within the first row. The commit is written 100
  cycles after the first beat and the sink resumes 300 cycles after the
  commit's response. Until then ``FRAME_ACTIVE`` and ``COMMIT_PENDING`` must
  read 1. The waiting frame must use the old curves and the frame after it
  the new ones.
* ``COMMIT_PENDING`` reads 1 from the first commit's response up to the edge
  of the held commit's response, that edge included, because a read returns
  the value from before a write whose response becomes valid at the same edge.
  The reads start 0 to 3 register cycles after the held commit is launched.
  The accepted and the rejected case each fail unless one read became valid
  at the same edge as the held response.

Running
-------

The sign-off command builds the testbench with Verilator, adds the PDK's
cell and memory models, and runs every entry of ``design.json``::

    signoff run signoff/ltm_top.toml --only lock,design,bench

To repeat one run, use the ``.cmd`` file beside its log in
``build/signoff/ltm_top/bench/``. The lane's configuration runs the same
testbench with the lane as ``dut.u_lane0`` to ``dut.u_lane3``.

Results
-------

All twelve runs pass on the RTL, and the workload takes every frame at one
beat a cycle (``bench_gpixel_per_s`` 4.2418 at 943 ps). The ``commits`` run,
which was added after the table below, takes 30,372 cycles.

The ``stalls`` and ``sweep`` runs were shortened to bring the runs under
the 40 s limit with a margin. Before, both ``stalls`` runs sent the same
eight frames, which are now split between them, and each sweep ran a
frame after every fourth offset, let every finisher run out, started with
two frames, and wrote the whole register set again after every register
reset. The user CPU times below were taken on the loaded build machine, one run
at a time, in three passes in which the old and the new runs alternated,
and are the mean of the three. Sign-off's own figure (``rtl_simulation_s``,
the runs' wall time under ``-j 4``) fell from 52.6 s to 37.4 s on the same
machine.

===========================  =======  =======  =======  =======
run                          cycles            user CPU, s
---------------------------  ----------------  ----------------
\                            before   after    before   after
===========================  =======  =======  =======  =======
``test=workload``            74,038   74,038   9.67     8.61
``test=frames``              30,338   30,338   2.39     2.42
``test=config``              36,496   36,496   3.28     3.05
``test=stalls``, seed 1      78,324   33,318   6.90     2.07
``test=stalls``, seed 2      75,952   44,258   7.04     4.19
``test=framing``             25,280   25,280   1.74     1.85
``test=resets,seed=3``       39,666   39,666   2.54     2.71
``test=sweep,kind=core``     118,776  44,838   7.44     2.11
``test=sweep,kind=reg``      155,888  59,252   9.37     2.67
``test=sweep,kind=both``     167,873  56,785   9.38     2.65
``test=gains``               20,310   20,310   1.29     1.54
total                        822,941  464,579  61.04    33.87
===========================  =======  =======  =======  =======

The runs whose cycles did not change show how much the machine's load
moves the times. The three passes gave the new runs 0.50 to 0.61 of the old
runs' time.

Coverage
--------

The sign-off coverage check runs every bench entry with line and branch
coverage and needs 90% of each at both levels::

    signoff run signoff/ltm_top.toml --only coverage
    signoff run signoff/ltm_lane.toml --only coverage

Each configuration lists, under ``[[coverage.exclude]]``, the four places
that no input can reach, with the reason. Before the ``gains`` run and the
exclusions the ten runs left nine lines and eight branches open at each
level. The ``gains`` run reached four of them: the upper clamp of the
collapse, the limit of the bin coordinate, the interpolation in the last
bin and end of line on a start of frame.

=========  ========  ==========================  ==========================
level      measure   ten runs, no exclusions     eleven runs, exclusions
=========  ========  ==========================  ==========================
ltm_top    lines     99.41% (1,504 of 1,513)     100% (1,508 of 1,508)
ltm_top    branches  98.97% (770 of 778)         100% (770 of 770)
ltm_lane   lines     99.24% (1,175 of 1,184)     100% (1,179 of 1,179)
ltm_lane   branches  98.72% (619 of 627)         100% (619 of 619)
=========  ========  ==========================  ==========================

=================  ===========================================================
module             why no input reaches the excluded code
=================  ===========================================================
``lane_finisher``  the default arm of the phase register, because ``phase_t``
                   has seven codes in three bits and nothing assigns the eighth
``lane_pyramid``   the default arm of the read capture, because
                   ``up_capture`` is never set after the write phases 3 and 6
``lane_slicer``    the upper clamp of ``next_upper_row``, because
                   ``next_grid_row`` is five bits signed and never exceeds 15
``lane_splat``     the bin limit, because ``lane_curve`` already limits
                   ``pt_z`` to ``(BINS - 1) * 256``
=================  ===========================================================

An exclusion matches a whole line, so the slicer's also removes the three
reachable points of that line, which the runs cover.

The table gives the runs at the time the exclusions were set. With the
twelve runs of the present testbench, the coverage runs read lines 99.888%
(1,786 of 1,788) and branches 100% at the top, and lines 99.858% (1,411 of
1,413) and branches 100% in the lane. At both levels the two lines not
reached are lines 110 and 111 of ``lane_ingress.sv``.

Four-state check
----------------

``tests/xcheck.sh`` checks that no control output of ``ltm_top`` is unknown
after reset. It compiles the RTL of ``design.json`` with Icarus Verilog
(``iverilog -g2012``) and runs ``tests/xcheck_tb.sv``, in which every flop
and memory word starts at X. The kit's ``fakeram_256x64`` model is copied
into the output folder at run time. Its specify block is removed, because
Icarus cannot parse its edge path, and its write is made a plain write,
because the kit model ORs the new word into the old one. The clock gate cell
is modelled in ``tests/xcheck_cells.v``, and the inverter and AO22 cells of
the clock multiplexer are read from the kit's cell models in place.

Run it from the project root::

    tests/xcheck.sh build/xcheck

Set ``XCHECK_RTL`` to a folder to take the RTL from there instead of
``rtl/``. The script prints its progress and ends with ``XCHECK PASS`` (exit
status 0) or ``XCHECK FAIL`` (exit status 1). A missing tool or kit model, a
compile error or a run longer than 900 s fails.

The harness asserts both resets from time 0 for 16 cycles, the interface's
minimum, and releases them in three orders (``+order=0``, 1 and 2):
together, the core reset first with the register reset 16 cycles later, and
the register reset first. From
the release of each domain's reset it checks these outputs at every cycle
for X and Z:

==========  ==================================================================
domain      outputs
==========  ==================================================================
core        ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
            ``m_axis_tuser``
register    ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bresp``,
            ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rresp``,
            ``s_axil_rvalid``
either      ``reg_clk_phase``
==========  ==================================================================

While a reset port is low, the ready and valid outputs of its domain must be
0. After the release the harness commits a 32 by 16 geometry with the reset
curves and sends one frame of 512 beats. The sink is held off through the
resets and then stalls one cycle in five. Each output beat must equal its
input beat, since the reset curves give unity gains. The harness then waits
until ``STATUS.FRAME_ACTIVE`` falls, asserts each reset alone for 16 cycles
and watches 200 more cycles after each. A run takes about 3,450 cycles and
the three orders about 15 s.

=============================================  =======  ===================
RTL                                            result   cycles with an
                                                        unknown output
                                                        (orders 0, 1, 2)
=============================================  =======  ===================
``rtl/`` before the fixes                      FAIL     526, 526, 532
copy with the two fixes below                  PASS     0, 0, 0
``rtl/`` at the RTL freeze (``5532895``)       PASS     0, 0, 0
that copy without the reset of the output      FAIL     297, 297, 297
valid flop in ``ltm_stripe``
=============================================  =======  ===================

The RTL failed for two reasons, which the RTL now fixes. ``m_axis_tlast`` and ``m_axis_tuser`` are
unknown from the release until the first output beat, because
``ltm_stripe`` loads the marks of its output register from the FIFO at
every load, also while the FIFO is empty and its entries have never been
written. ``s_axil_bresp`` is unknown for the first six cycles after both
resets are released together, because its flop is reset only by a
register-clock edge and, unlike ``s_axil_bvalid``, it is not gated by the
core view of the register reset. In the RTL, the marks are now reset with
``rst_n`` and loaded only with a beat, and every ready and valid output of
the register bus is gated by its reset port and by the core view of the
register reset. In every run the frame came out equal to its
input.

Not covered
-----------

* Unaligned register addresses are not exercised, because the interface
  does not give their outcome.
* Scan shift is a separate script and is not part of this testbench.
* The four-state check does not look at ``scan_out``, nor at data outputs
  beyond the equality of the one frame.
* Gate-level runs are not reported here.

Mutants
-------

The sign-off mutant check at the top catches 26 of 30 drawn mutants (the
bar is 26) and 19 of 20 in the control draw (the bar is 14). Four survivors
of the top's 30 are left:

* The stripe's last-word compare held true (``ltm_stripe``) lets the
  stripe take the frame height before the copy ends. Every copy does end
  with the last word, and until then the lanes hold ``s_axis_tready`` low,
  so no port sees the difference.
* Bit 23 of a curve-1 word in the broadcast (``ltm_cfg_bcast``): the lanes
  keep only nine bits of a curve word.
* The clock multiplexer's scan-clock input inverted (``ltm_clock_mux``)
  shows only with ``scan_mode`` high, where the interface specifies no
  register access. The scan shift script drives that input.
* A compare of the edge server's hold count (``lane_edge_server``) delays
  one lane's answers to its neighbour by up to six cycles. In a probe bench
  at widths of 32 to 256 the slicer kept at least 13 cycles of slack where
  the delay cut it and never stalled. This was measured, not proved.

The control draw had three survivors, all in ``lane_finisher``. Each was
applied by hand to a copy of the RTL, in the one lane that the draw names,
and the testbench was run on that copy. The check now catches the first two
below in the ``gains`` run, and the third is left.

* The count of words received from the east neighbour inverted (lane 0)
  counts every cycle without a word. The exchange then ends in whichever
  cycle that count reads 128. In the runs this was always after the last
  word, so the gains were unchanged, and what the ports showed was a longer
  blanking. The ``workload``, ``frames`` and ``gains`` runs now measure the
  blanking ahead of every frame that was already waiting at the input, with
  an idle-free source, an always-ready sink and no commit pending. They fail
  when it exceeds ``6 W + 1,861`` cycles, which is what the RTL gives at
  W = 32, 64 and 1,024, one cycle more than the specification's rounded
  ``6 W + 1,860``. On the mutant the blanking was 14 to 206 cycles longer
  and all three runs failed. This was measured.
* The NORMALIZE match of bank 7's write enable held true (lane 0) changes
  that enable only in the sweep, which then skips address 0. Row 0, column 0
  of bin 7 keeps its sums across a core reset. The ``gains`` run now sets
  energy 0 with a bin curve that puts every pixel from 1,664 up into the
  last bin, resets the core, cuts a frame off with a second core reset after
  ten rows, and then sends two frames at energy 256 in every bin. With a
  cleared grid every cell normalizes to 256, so the second frame must equal
  its input. On the mutant the count left in that cell lowered its energy,
  and pixels of stripe 0 in the second frame differed from their input.
  This was measured.
* The reset of the blur slot counter removed (lane 1) cannot be seen at the
  ports. A core reset moves the finisher to its sweep at the first edge, and
  outside the two blur passes the counter is cleared at every edge, so it
  differs from the RTL's for one cycle at most, while the reset is asserted.
  In that cycle it drives only bank and gain-bank addresses whose enables
  are low, and the lane's reset lasts as long as the port's 16 cycles. This
  was argued from the RTL, and measured at W = 32 in a probe bench outside
  the project: a core reset at each of 450 successive cycles around the end
  of the finisher, 282 of them inside lane 1's blur passes, gave the same
  value at every output port in every cycle on the mutant as on the RTL.
  It stays a survivor.

The lane's check catches 29 of 30 and 17 of 20. The lane is one module, so
each of its mutants is present in all four lanes at once. Each of the four
survivors below was applied by hand to a copy of the RTL, and all twelve
runs passed on that copy, from a start of zeros and from a random start. A
probe copy of the testbench outside the project printed every output of the
top and of each lane in every cycle, and from a start of zeros the mutant's
trace was compared with the RTL's in all twelve runs. None of the four can
be seen at the engine's ports.

* The hold branch of ``lane_cfg`` taken in every cycle (survivor 12, in
  the draw over all modules) makes ``st_hold`` follow the copy request and
  ``frame_idle`` one cycle later. In the RTL a lane in hold stays there until
  the request falls after the last word, so the two differ only when a
  copy restarts: the request is low for one cycle and the mutant drops
  ``st_hold`` for that cycle. ``start_hold`` stays high, because the request
  is high again by then, so ``px_in_ready`` is unchanged. ``ltm_cfg_bcast``
  reads the lanes' hold only at the end of its 24 division steps, which
  begin four guard cycles after the register reset has ended, so the drop
  is long over by then. This was argued from the RTL and measured with the
  probe: the top's outputs were the same in every cycle, and the lanes'
  ``st_hold`` differed in 84 cycles, one for each restart in the
  ``config`` and ``sweep`` (``kind=reg``) runs.
* The finisher's datapath clock enable held at 1 (``lane_finisher``,
  survivor 93, in the control draw) clocks the dividers and the blur
  windows in every cycle. These registers have no reset, and every value
  that the finisher writes to a bank is loaded in the phase that uses it: a
  division loads its sums at step 0 of each cell in NORMALIZE, and a blur
  line takes all its taps from reads of that line, with the exchanged or
  replicated value at each end. The extra loads are therefore never used.
  The check could not prove this. It was argued from the RTL and measured
  with the probe, which found no difference at any output of the top or of
  a lane.
* The east receiver's valid bit held at 1 (``lane_exchange``, survivor 107,
  in the control draw) makes every cycle look like a received word. Between
  words a lane's ``xchg_e_out_tag`` is 0, because it is reset to 0 and
  loaded with 0 whenever neither the finisher nor the slicer sends, and
  ``ltm_xchg`` carries valid and tag through the same register. Every
  receiver decodes a tag that is not 0 (energy request 0x01, energy word
  with bit 7 set, gain request ``0001000x``, gain word ``00100xxx``), so a
  cycle without a word decodes as nothing. This was argued from the RTL and
  measured with the probe, which found no difference at any output of the
  top or of a lane.
* The match of ``CURVE1[15]`` in ``lane_cfg`` held false (survivor 110, in
  the control draw) leaves knot 15 of ``r1`` at its value from power-up.
  That knot takes part only for a ``|mid|`` above 57,344. The mid band is a
  fixed weighting of the level-0 pixels whose weights sum to zero, and at
  no pixel do its positive weights sum to more than 55/64, so ``|mid|``
  never exceeds 56,319 plus a few units of rounding. That value is reached by a 3 by 3
  block of 65,535 on a field of 0 (or the reverse), centred on a pixel whose
  row and column are both 2 modulo 4. Note that ``CURVE1[15]`` and
  ``CURVE1[16]`` therefore change no output. This was argued from the
  specification's formulas, with the weights taken from the reference
  model's ``bands`` at every pixel of a 32 by 32 stripe, and the probe found
  no difference at any output of the top or of a lane.

Post-layout checks
------------------

Sign-off judges each level on its own. Six scripts of the project cover
the targets that it does not measure: flat timing of the assembly, clock
insertion delay and skew across the partitions, hold-buffer area, SLVT share,
the lane utilization with the channel widths, and the scan enable on which
the functional constraints' exception for ``scan_in`` rests. Each script prints its
progress, ends with a line that holds ``PASS`` or ``FAIL``, and exits with 1
on a failure. A missing input file, a tool that does not run, or a report
that lacks one of its expected lines is a failure.

The two timing scripts read the output folders that sign-off writes for each
level (the folder given to ``signoff run --out``). From each they take
``layout/final.v`` and ``parasitics/SS.spef`` and ``parasitics/FF.spef``, so
no sign-off run of either level may run beside them, since a run empties its
folder first. The four database scripts run in OpenROAD on one routed database of one level,
either the flow's ``6_final.odb`` or sign-off's ``layout/final.odb``. You name
it with ``CHECK_DB`` and the level with ``CHECK_LEVEL`` (``lane`` or ``top``).

Flat timing
~~~~~~~~~~~

``tests/flat_timing.py`` times ``ltm_top`` and its four lanes as one design
in OpenSTA, in one session for each mode and corner. A session reads the
ASAP7 Liberty of the corner in all three flavours and the Liberty of the
three SRAM macros. It links the top's final netlist with the lane's final
netlist, so every ``u_laneN`` is the routed lane itself and the lane's timing
view is not read. It reads the top's SPEF, the lane's SPEF once for each
lane with ``read_spef -path u_laneN``, and the top's constraints of the mode
with every clock propagated.

=====  ===================================  =======
mode   constraints                          corners
=====  ===================================  =======
func   ``constraints/ltm_top.func.sdc``     SS, FF
shift  ``constraints/ltm_top.shift.sdc``    SS, FF
=====  ===================================  =======

The check fails when the worst setup or hold slack of any session is
negative (``--limit-ps`` sets a margin below 0), or when a driver with a load
has no parasitics. Drivers whose net is only partly annotated are counted in
the table but not judged. A second table gives each session's worst setup
and hold slack on the paths that start and end at registers, with the
endpoint, because the port budgets of the flat session differ from the top's
own (see below); those figures are shown and judged with the rest, and a
session that does not give them fails; this part was seen to fail on a copy
of ``tests/flat_timing.tcl`` whose register line was misspelt (func at FF on
top-route-7 and lane-eco-2: "no setup slack between registers in the log",
and the same for hold). Each session leaves its log, the
five worst paths of each check (``paths.rpt``) and the annotation report in
its own folder.

Note these points when you read the results:

* The port budgets of the top's constraints count from the mean clock arrival
  of the session's registers. In the flat session the lanes' registers and
  macros are among them, so the reference differs from the top's own
  sign-off.
* The sessions read copies of the kit's sequential Liberty in which the
  GCLK arcs of the clock-gate cell have no ``when`` condition. OpenSTA
  otherwise passes no clock edge through an ICG whose test enable is held at
  1, and the lane's gated registers would go untimed in shift mode.

Clock insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/clock_insertion.py`` loads the same flat design in functional mode at
SS and FF. It takes the rising clock arrival at every register and macro
clock pin, in the top and in every lane, midway between the early and the
late arrival, which removes the 5% derate. It fails when a register clock
pin has no clock or more than one, and when a domain breaks its window or
its skew (latest minus earliest arrival over all partitions).

============  ===============================  =============  ===========
domain        sinks                            window at SS   skew
============  ===============================  =============  ===========
``core_clk``  top and lane flops, SRAM clocks  545 to 645 ps  under 100 ps
``reg_clk``   register-clock flops of the top  664 to 764 ps  under 100 ps
============  ===============================  =============  ===========

At FF every sink must lie within 50 ps of its domain's mean arrival at FF,
and the skew must stay under 100 ps. The script does not hold the FF
arrivals to the SS figures, because the whole tree is faster at FF. The
arrival of every sink is written to ``arrivals.tsv``. The script prints the
range of every partition and of the SRAM clock pins. The plan's narrower
placements inside the window (SRAM clocks early, the flops that feed them and
the stations late or early) are printed for the SRAM pins only and are not
judged.

Lane minimum port delays
~~~~~~~~~~~~~~~~~~~~~~~~

``tests/lane_min_budgets.py`` loads the same flat design in functional
mode at FF and reads the minimum input and output delays from the lane's
constraints. For every lane it takes the mean clock arrival of the lane's
registers (macros and clock gates left out), each midway between early and
late. For each register of the top that launches into a lane input, it
takes the time at which the register's output can first change: its clock
arrival plus its clock-to-output on the early path. For each register of
the top that captures from a lane output, it takes the time until which
it needs the data held: its clock arrival plus the hold time of its check
through that pin. The check fails when an input can change earlier than
the mean plus the minimum input delay, or an output must hold later than
the mean less the minimum output delay, and when the session ends early or
prints a line that it does not read. Ends at top ports (the scan chains)
are listed and not judged, since the top's constraints budget them.

On top-route-15 with lane-trim-6 it fails with the minimum output delay of
0 that those runs were signed off with: the ``from_lane_centre`` stations
of ``g_spine[3]`` need ``u_lane3``'s outputs held until 4.2 ps after its
mean. With the present -10 ps it passes; the earliest input change is
7.1 ps after the mean (``u_lane0``), against -10 ps. On top-route-16 with
lane-plan-7, whose lane was signed off against -10 ps, it passes: the
earliest input change is 2.5 ps after the mean (``u_lane1``, from
``u_xchg.east_in_data[60]``) and the latest output hold 7.9 ps before it
(``u_lane0``, at ``g_spine[0].u_from_lane_centre.q[19]``).

Hold-buffer area
~~~~~~~~~~~~~~~~

``tests/hold_buffer_area.tcl`` counts as hold buffers every instance of an HB
master and every buffer that hold repair named ``hold*``. Their area must stay
under 10% of the level's logic-cell area. Logic cells are the standard cells
that have a signal pin, which leaves out taps, fillers, decaps, the SRAM
macros and, at the top, the lanes. The script prints the hold buffers by
master. ``HOLD_LIMIT_PCT`` sets a tighter limit.

SLVT share
~~~~~~~~~~

``tests/slvt_share.tcl`` counts the logic cells of each flavour, by the
``_R``, ``_L`` and ``_SL`` ending of the master's name, with the same logic
cells as the hold-buffer script. At most 25% of them may be SLVT at each
level. A logic cell of no known flavour is a failure. ``SLVT_LIMIT_PCT`` sets a
tighter limit.

Utilization and channel widths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/utilization_channels.tcl`` measures the lane utilization as the area
of the standard cells, taps included and fillers and decaps left out, plus
the macro area, over the lane outline. It must lie within 2 points of 54%.
The specification gives no tolerance, and 2 points is the floorplan check's.

The script groups the lane's macros into columns by their overlapping x
ranges and fails unless it finds the four columns of the lane floorplan. A
gap at the outline that is held to a maximum is measured to the outline, and
a channel with logic is measured to the core, which is the stricter reading
in each case.

======================  ===============================================  ==============
lane gap                from, to                                         limit
======================  ===============================================  ==============
west edge               outline, west grid column                        at most 12 um
grid channel            west grid column, east grid column               at least 44 um
grid to line stores     east grid column, west line-store column         at most 12 um
pixel channel           west line-store column, east line-store column   at least 27 um
port strip              east line-store column, core's east edge         at least 10 um
top edge                highest macro, outline                           at most 12 um
corridor                core's south edge, lowest macro                  at least 10 um
between macros          widest gap between two macros of one column      at most 12 um
======================  ===============================================  ==============

At the top every gap around the lanes but one is a plain channel and must be
at most 12 um: the spine beside both pairs, the center channel beside both
sides, and the margins to the west, east and north edges. The foot strip from
the die's south edge to the lower pair holds the port flops and the register
block and must be at least 23.7 um, its planned 23.76 um less a track. ``CHANNEL_LIMIT_UM`` sets a tighter limit on the
plain channels.

Scan enable
~~~~~~~~~~~

``tests/scan_enable.tcl`` (``make scan-enable``) checks the two conditions of
the specification's proof that ``scan_in`` carries nothing that a flop
samples in the functional mode. On each level's database it traces the SE pin
of every scan flop, and at the top each lane's ``scan_en`` pin, back through
buffers and inverters to the port that drives it, and fails unless that port
is ``scan_en`` and the inverters are even in number. It then follows each
``scan_in`` bit forward through buffers and inverters and fails on any pin
that it reaches other than an SI pin of a scan flop or, at the top, a lane's
``scan_in`` pin. ``make scan-enable-mutants`` alters each database in memory
in three ways (an SE pin driven by a flop's D net, an inverter before an SE
pin, a D pin joined to ``scan_in[0]``) and fails unless the check names the
altered pin each time. On lane-eco-5 and top-route-10 the check passed (10,807
and 3,225 SE pins, 4 and 18 ``scan_in`` bits), and all six alterations were
caught.

Running the checks
~~~~~~~~~~~~~~~~~~

Run them after ``signoff run`` has written both levels, from the project's
root, for example::

    python3 tests/flat_timing.py --top build/signoff/ltm_top --lane build/signoff/ltm_lane --out build/checks/flat_timing
    python3 tests/clock_insertion.py --top build/signoff/ltm_top --lane build/signoff/ltm_lane --out build/checks/clock_insertion
    python3 tests/lane_min_budgets.py --top build/signoff/ltm_top --lane build/signoff/ltm_lane --out build/checks/lane_min_budgets
    CHECK_LEVEL=lane CHECK_DB=build/signoff/ltm_lane/layout/final.odb openroad -threads 1 -no_init -exit tests/hold_buffer_area.tcl

The timing scripts run two OpenSTA sessions at once by default
(``--jobs``), each on one thread.

Post-layout results
~~~~~~~~~~~~~~~~~~~

The scripts were first run on the placed lane and on the synthesized top,
with parasitics estimated from placement, and each was seen to fail on an
altered copy of its input or a tighter limit. On the routed lane of the
first full pass (lane-route-1, its final database) they gave:

==========================  ==============================  =======
check                       lane-route-1                    result
==========================  ==============================  =======
hold-buffer area            12,528 hold buffers, 731.3 of   PASS
                            11,732.7 um2, 6.23%
SLVT share                  4,778 of 95,051 cells, 5.03%    PASS
utilization                 56.29% of the outline           FAIL
channels                    8 of 8 within their limits      PASS
scan shift (3_scan.v)       4 chains of 2,416 flops         PASS
==========================  ==============================  =======

On the frozen RTL (lane-route-2 and top-route-4, sign-off's final databases
and parasitics) they gave:

==========================  ===================================  =======
check                       lane-route-2 and top-route-4         result
==========================  ===================================  =======
hold-buffer area, lane      13,673 buffers, 799.3 of 11,499.9    PASS
                            um2, 6.95%
hold-buffer area, top       3,246 buffers, 189.9 of 2,577.9      PASS
                            um2, 7.37%
SLVT share                  lane 2.50%, top 0.25%                PASS
utilization, lane           55.68% of the outline                PASS
channels                    lane 9, top 8 within their limits    PASS
scan shift (3_scan.v)       lane 4 chains, top 18 chains         PASS
flat timing                 see below                            FAIL
clock insertion and skew    see below                            FAIL
==========================  ===================================  =======

Flat timing, both levels' final netlists with each lane's SPEF by instance:

=====  ======  ===========  ==========  =================================
mode   corner  setup WNS    hold WNS    worst hold
=====  ======  ===========  ==========  =================================
func   SS      -94.4 ps     -2.1 ps     4 endpoints
func   FF      +50.5 ps     -4.2 ps     ``u_xchg`` into the lanes'
                                        exchange receivers, 40 endpoints
shift  SS      +1,168 ps    -2.1 ps
shift  FF      +1,494 ps    -4.2 ps
=====  ======  ===========  ==========  =================================

The setup misses at SS are all on input ports (``scan_in``,
``m_axis_tready``), whose budget counts from a mean arrival that includes the
lanes' registers in the flat session. The hold misses are real and of the
size that the review finding on flat hold at FF expected.

Clock insertion at SS (mean and range of the rising arrival):

============  =====================  ==================  =========
clock         top flops              lanes               skew
============  =====================  ==================  =========
``core_clk``  502 ps (47 to 534)     597 to 605 ps mean  657 ps
                                     (514 to 704)
``reg_clk``   699 ps (693 to 708)    none                14 ps
============  =====================  ==================  =========

The register clock passes at SS and FF. The core clock fails: the divider
is clocked at the port (47 ps) so that the register clock starts early, the
lanes' own trees spread 190 ps, and the top's flops sit about 100 ps before
the lanes' mean. The scan shift simulation ran on the netlists that the
scan stage writes, before the clock tree, not on the routed netlists.

On lane-eco-2 and top-route-7 (``make -k post-layout-checks`` on
sign-off's final databases):

==========================  ===================================  =======
check                       lane-eco-2 and top-route-7           result
==========================  ===================================  =======
hold-buffer area, lane      14,945 buffers, 873.5 of 11,575.3    PASS
                            um2, 7.55%
hold-buffer area, top       1,547 buffers, 93.0 of 2,485.3 um2,  PASS
                            3.74%
SLVT share                  lane 2.47%, top 0.44%                PASS
utilization, lane           55.88% of the outline                PASS
channels                    lane 9, top 8 within their limits    PASS
flat timing                 setup -14.6 ps at SS; hold -6.7 ps   FAIL
                            at SS, -3.1 ps at FF (functional),
                            -17.4 ps at FF (shift)
clock insertion and skew    core mean 598.4 ps, skew 654.5 ps;   FAIL
                            register clock skew 10.5 ps
==========================  ===================================  =======

The worst flat paths between registers are the worst flat paths overall:
the lanes' own setup and hold misses and the top's shift-mode hold miss
into ``u_cfg_bcast``. The scan shift simulation was not run again.

On lane-eco-4 and top-route-9 (the same checks, and ``make scan-shift``):

==========================  ===================================  =======
check                       lane-eco-4 and top-route-9           result
==========================  ===================================  =======
hold-buffer area, lane      15,431 buffers, 901.8 of 11,604.7    PASS
                            um2, 7.77%
hold-buffer area, top       1,577 buffers, 93.9 of 2,488.0 um2,  PASS
                            3.78%
SLVT share                  lane 2.50%, top 0.79%                PASS
utilization, lane           55.96% of the outline                PASS
channels                    lane 9, top 8 within their limits    PASS
flat timing                 setup -31.0 ps at SS (functional);   FAIL
                            hold met, +1.2 ps at FF
clock insertion and skew    core mean 603.7 ps, skew 675.6 ps;   FAIL
                            register clock skew 14.0 ps
scan shift                  18 chains                            PASS
==========================  ===================================  =======

The flat setup misses run from ``scan_in`` into the lanes' first scan flops
in functional mode, since a lane's flop there is clocked 63 ps before the
top's reference register. Between registers the worst flat path is the
lane's own -20.3 ps. The scan shift simulation ran on the scan stage's
netlists.

On lane-eco-5 and top-route-10 (``make -k post-layout-checks`` and ``make
scan-shift``, on the sign-off databases of lane-eco-5's run with
``--record`` and top-route-10's):

==========================  ===================================  =======
check                       lane-eco-5 and top-route-10          result
==========================  ===================================  =======
hold-buffer area, lane      9,870 buffers, 576.5 of 11,279.7     PASS
                            um2, 5.11%
hold-buffer area, top       1,260 buffers, 76.7 of 2,469.3 um2,  PASS
                            3.11%
SLVT share                  lane 1.16%, top 0.47%                PASS
utilization, lane           55.09% of the outline                PASS
channels                    lane 9, top 8 within their limits    PASS
flat timing                 setup -119.9 ps at SS (functional,   FAIL
                            9 endpoints); hold -6.9 ps at FF
                            (one scan link, both modes)
clock insertion and skew    core mean 618.4 ps, skew 171.2 ps    FAIL
                            at SS and 135.1 ps at FF; register
                            clock 714.2 ps, skew 13.9 ps
scan shift                  18 chains (30.5 minutes)             PASS
==========================  ===================================  =======

Every flat setup miss runs from ``scan_in`` into the first scan flop of a
lane's chain in the functional mode (worst ``scan_in[7]`` into
``u_lane1/u_pyramid.r1b_word[6]``); between registers setup is met
(+0.9 ps, the lane's own path). The hold miss is the top's own scan link
into ``u_stripe.lane_in_data[63]/SI``, which the top's sign-off also
reports. The clock insertion misses are the divider (487.6 ps at SS) and
the lanes' late gated branches (up to 658.8 ps); the record of the clock
structure of both levels gives the partitions.

On lane-eco-5 and top-route-14 (``make -k post-layout-checks`` on the
sign-off databases of lane-eco-5's run with ``--record`` and of
top-route-14's run with ``--record``, read while that run went on, after
it had written them; the scan shift simulation on the scan stage's
netlists, in the fresh-clone ``make signoff`` at ``d41bee5``, whose stages
wrote the same logs as this build's):

==========================  ===================================  =======
check                       lane-eco-5 and top-route-14          result
==========================  ===================================  =======
hold-buffer area, lane      9,870 buffers, 576.5 of 11,279.7     PASS
                            um2, 5.11%
hold-buffer area, top       3,189 buffers, 215.6 of 2,609.7      PASS
                            um2, 8.26%
SLVT share                  lane 1.16%, top 0.50%                PASS
utilization, lane           55.09% of the outline                PASS
channels                    lane 9, top 8 within their limits    PASS
scan enable                 lane 10,807 SE pins, 4 ``scan_in``   PASS
                            bits; top 3,225 and 4 lane pins, 18
                            bits
flat timing                 setup +0.9 ps at SS, hold +9.7 ps    PASS
                            at FF, both modes
clock insertion and skew    SS: core 554.0 to 634.2 ps, mean     PASS
                            593.7 ps, skew 80.2 ps; register
                            clock 734.4 to 744.0 ps. FF: core
                            353.9 to 409.5 ps, skew 55.6 ps,
                            the divider at 358.0 ps, 22.8 ps
                            inside the window
scan shift                  18 chains (20.1 minutes)             PASS
==========================  ===================================  =======

top-route-12's one miss, the register-clock divider at FF (323.2 ps
against a window from 334.3 ps), is closed by the SLVT pad chain of
top-route-13, whose stages shrink at FF about as the lanes' trees do, and
the clock trim stage, which set the lanes and the divider on the routed
database (the record of the top's clock tree and routing). On
top-route-12 every other own check had passed. top-route-14 differs from
top-route-13 only in the trim stage's swaps: four of the divider's pad
stages in LVT instead of six, once the stage timed the design again after
each swap (divider at SS 555.1 ps, against 561.1 ps on top-route-13).

On lane-trim-6 and top-route-15 (``make -k post-layout-checks``, ``make
scan-shift`` and ``make xcheck`` on the sign-off databases of both runs
with ``--record``, read while the top's run went on, after it had written
them):

==========================  ===================================  =======
check                       lane-trim-6 and top-route-15         result
==========================  ===================================  =======
hold-buffer area, lane      8,973 buffers, 524.0 of 11,127.7     PASS
                            um2, 4.71%
hold-buffer area, top       3,377 buffers, 227.5 of 2,628.7      PASS
                            um2, 8.65%
SLVT share                  lane 2.29%, top 0.65%                PASS
utilization, lane           54.69% of the outline                PASS
channels                    lane 9, top 8 within their limits    PASS
scan enable                 lane 10,808 SE pins, 4 ``scan_in``   PASS
                            bits; top 3,226 and 4 lane pins, 18
                            bits
flat timing                 setup +2.4 ps at SS, hold +8.6 ps    PASS
                            at FF, both modes
clock insertion and skew    SS: core 544.1 to 644.6 ps, mean     FAIL
                            596.3 ps, skew 100.5 ps; register
                            clock 744.3 to 754.5 ps. FF: core
                            339.6 to 399.3 ps, skew 59.7 ps
scan shift                  18 chains (39.8 minutes)             PASS
four-state check            no unknown control output            PASS
==========================  ===================================  =======

The clock insertion check now counts every clock pin of a macro. Before,
it took the macros' clock pins from ``all_registers``, which gives one
register clock pin for each macro, so the register files' write clocks
were left out (80 macro sinks in place of 112). Without them this layout
passed (545.1 to 644.6 ps, skew 99.5 ps). With them it fails on the write
clocks of each lane's ``u_splat.g_bank[2]``, at 544.1 to 544.5 ps, before
the window from 545 ps. The lane alone spans 100.1 ps from that pin to its
latest gated registers (``u_pyramid.upper_word``), so no placement of the
lane in the top meets both the window and the skew. The miss stood in
the pending list until lane-plan-7. The generated clock latency table walks the tree and
counted the write clocks before, and it gives 554.0 ps as the earliest
SRAM clock pin of lane-eco-5 within top-route-14.

On lane-plan-7 and top-route-16 (``make -k post-layout-checks`` on the
sign-off databases of both runs with ``--record``, after both had ended;
``make scan-shift`` and ``make xcheck`` at commit ``b174ed7``):

==========================  ===================================  =======
check                       lane-plan-7 and top-route-16         result
==========================  ===================================  =======
hold-buffer area, lane      9,452 buffers, 552.1 of 11,155.3     PASS
                            um2, 4.95%
hold-buffer area, top       3,296 buffers, 222.5 of 2,623.8      PASS
                            um2, 8.48%
SLVT share                  lane 2.34%, top 0.59%                PASS
utilization, lane           54.76% of the outline                PASS
channels                    lane 9, top 8 within their limits    PASS
scan enable                 lane 10,808 SE pins, 4 ``scan_in``   PASS
                            bits; top 3,226 and 4 lane pins, 18
                            bits
flat timing                 setup +1.8 ps at SS, hold +9.4 ps    PASS
                            at FF, both modes
clock insertion and skew    SS: core 547.9 to 640.9 ps, mean     PASS
                            594.1 ps, skew 93.0 ps; register
                            clock 745.8 to 752.9 ps. FF: core
                            343.8 to 395.7 ps, skew 51.9 ps
lane minimum port delays    earliest input change +2.5 ps,       PASS
                            latest output hold -7.9 ps from a
                            lane's mean, budgets -10 ps
scan shift                  18 chains (29.0 minutes)             PASS
four-state check            no unknown control output            PASS
==========================  ===================================  =======

The lane's SRAM clock root now lands on its target with SLVT trim stages
(Adhafera-LTM specification, Clock plan): the earliest SRAM clock pin is
547.9 ps at SS, 2.9 ps inside the window, and the core clock's skew
93.0 ps.
