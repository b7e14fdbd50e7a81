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
it polls ``STATUS`` before it starts the frame that must see a new set.

Run ``python3 model/ltm_model.py`` to check the model on its own. The
self-test works small cases of each formula by hand, checks that unity gains
return the input exactly (random frames and the impulse), that a frame which
is constant down its columns gives equal output rows, and that the exchange
and the slicer interpolate across stripe borders as one 32-column grid would.

Cases
-----

``tests/gen_cases.py`` runs the model through the same steps as each bench
run and writes ``tests/cases/RUN.hex``. Do not edit these files. Run the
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
     - Three frames of 32 by 16 at full rate, commits while idle that change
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
   * - ``test=stalls`` (seeds 1 and 2)
     - Random source gaps, random ``m_axis_tready`` and random register ready,
       at widths 32, 64, 128 and 1,024.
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
       Each offset checks the registers and commits again, and every fourth
       offset runs a frame against the model.
     - R3 and R6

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

All ten runs pass on the RTL, and the workload takes every frame at one beat
a cycle (``bench_gpixel_per_s`` 4.2418 at 943 ps). Together the runs take
about 13 s of Verilator time.

=============================  =======
run                            cycles
=============================  =======
``test=workload``              74,042
``test=frames``                30,338
``test=config``                36,480
``test=stalls,seed=1``         77,710
``test=stalls,seed=2``         76,702
``test=framing``               25,278
``test=resets,seed=3``         40,913
``test=sweep,kind=core``       167,934
``test=sweep,kind=reg``        155,686
``test=sweep,kind=both``       167,757
=============================  =======

Not covered
-----------

* Unaligned register addresses, and a rejected commit held behind a
  pending one, are not exercised, because the interface does not give their
  outcome.
* Scan shift and the four-state run are separate scripts and are not part
  of this testbench.
* Gate-level runs, coverage and mutants have not been run on this
  testbench yet.
