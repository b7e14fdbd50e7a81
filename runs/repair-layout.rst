Repair layout: lane-eco-6 and top-route-15
==========================================

Both levels were laid out again from synthesis, at commit ``863928b`` for
the flow stages, with two RTL mends and two constraint changes:

* ``lane_ingress``: a lane that holds a frame's first pixel is inside that
  frame, for the copy handshake and for ``st_busy``. Before, a first pixel
  that waited at the head of the input buffer for output room left the lane
  idle, so a commit during the wait reached the waiting frame and
  ``FRAME_ACTIVE`` read 0.
* ``ltm_regs``: ``COMMIT_PENDING`` stays 1 in the register cycle in which a
  held commit is carried out.
* The SRAM macros' hold checks take the 10% derate of their setup checks
  (``set_timing_derate -cell_check -early 1.10``). In a one-flop OpenSTA
  session with the kit's ``fakeram7_128x64`` view the hold time at
  ``we_in`` reads 50.00 ps without it and 55.00 ps with it, and the setup
  time is unchanged.
* The lane's minimum input delay is -10 ps in place of 25 ps, from the clock
  placement of top-route-14: the top clocks its core registers at 353.9 to
  370.4 ps at FF against the lanes' mean of 386.3 ps, so a station's output
  (28 ps clock-to-output) can change 5 ps before the lane's mean.

The testbench's ``commits`` run fails on the RTL before the mends and passes
after them (record in the verification plan).

lane-eco-6
----------

Synthesis gave 70,791 cells (72,086 for lane-eco-5), and placement read
-114.5 ps at SS with ideal clocks, on ``u_remap.u_curve2`` into
``u_slicer.u_interp.delta1``, the path that also binds lane-eco-5 at
sign-off.

The clock tree stage stopped at its first attempt. The SRAM tree's root
took five delay stages where 4.56 reach the target, so the SRAM clock pins
came out at 497.0 ps on average at SS against a target of 480.8 ps, and the
latest of them past the SRAM window at both corners::

    clock plan: slow sram     28 sinks   486.0  497.0  507.6 ps  window  454.4 to  504.4 ps  OUTSIDE
    clock plan: fast sram     28 sinks   282.1  293.8  305.0 ps  window  252.2 to  302.2 ps  OUTSIDE

A stage past the target takes most of the SRAM inputs' lead away, and the
hold derate has just made those inputs 5 ps tighter, so the root's stage
count is now rounded down (``flow/lane/clock_plan.tcl``). The second attempt
put the SRAM clock pins at 461.8 to 483.5 ps at SS and 268.0 to 291.0 ps at
FF, inside both windows, with every register class inside its own.

=================================  ==============  ================
stage                              setup (ps)      hold (ps)
=================================  ==============  ================
after the tree, repaired           -1.5            +10.0
global route, repaired             -5.8            +10.0
routed, before the ECO             -17.7           -6.5
ECO, after repair                  +15.2           +1.7
ECO round, before repair           -34.1           -2.4
ECO round, after repair            +5.1            +3.6
=================================  ==============  ================

Global routing had no overflow and added 476 hold buffers. Detailed routing
took 58 minutes and left three markers, which the ECO's reroute cleared. The
ECO changed 624 cells and its reroute took 75 minutes; the ECO round added
99 hold buffers, changed 107 cells in all, and its reroute took 84 minutes,
ending without markers. The flow's final report, with both corners loaded
and ``scan_en`` free, reads setup -11.1 ps. The lane's mean register clock
arrival from its clock pin is 439.9 ps at SS and 266.9 ps at FF in its
timing views.

Sign-off of lane-eco-6
~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run (``signoff run signoff/ltm_lane.toml --record -j
7``, on the database of commit ``4b2ef03``) misses setup at SS by 11.1 ps
on five endpoints and passes every other group, drc, gate-level simulation
(24 of 24) and mutants (4 of 4) included. It took 34 minutes and wrote its
figures to runs/signoff.csv:

::

    FAIL  slack        35 of 36 items passed, 414 s
            fail setup/func/SS: -0.01112 ns (at least 0), u_finisher.phase[1]$_DFF_P_/QN to u_collapse.detail_sum[0]$_DFFE_PP_/D; 5 of 23408 endpoints miss, by 0.03862 ns in all
    PASS  drc          3 of 3 items passed, 1764 s
    SIGNOFF FAIL ltm_lane (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========  ===============  ===============
mode       setup (ps)       hold (ps)
=========  ===============  ===============
func, SS   -11.1            +20.5
func, TT   +124.3           +12.6
func, FF   +174.6           +4.3
shift, SS  +5,543.4         +23.4
shift, TT  +5,641.3         +15.2
shift, FF  +5,691.6         +8.6
=========  ===============  ===============

Hold is met with the derated SRAM hold times and the -10 ps input budget.
Its worst endpoint is a port register of the east exchange
(``u_exchange.rx_e_data[20]``, +4.3 ps at FF). All five setup misses start
at ``u_finisher.phase[1]`` and end in ``u_collapse``, through a decode whose
last two buffers drive 49 and 75 loads in LVT (``place7233``, BUFx5, and
``load_slew19572``, BUFx8, 58.6 and 76.7 fF). The second buffer leaves a
slew of 99 ps, and the NAND2 behind it then takes 144 ps. The ECO round
read +5.1 ps after its repair on the first round's wires, and sign-off's
own extraction of the rerouted lane reads 16 ps less.

Not done
~~~~~~~~

* The setup miss is not mended. In a scratch OpenROAD session on the
  sign-off database with sign-off's SS extraction, which read the same
  -11.12 ps, swapping ``place7233`` and ``load_slew19572`` to their SLVT
  masters (same size and footprint, so no reroute) cleared the five
  endpoints, and the worst setup path became ``u_slicer.u_interp.delta1[100]``
  at +1.05 ps. Hold at FF was not read after the swap. The next step is a
  scripted routed-database stage on lane-eco-6 that makes that change,
  then the lane's final stage, views and sign-off again.
* top-route-15 was started on lane-eco-6's views and stopped in placement,
  because any lane ECO changes the views that the top is built on. The top,
  its sign-off, the flat timing, the own checks, the scan shift and the
  four-state check have not run on the repairs.
