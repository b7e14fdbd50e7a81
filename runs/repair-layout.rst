Repair layout: lane-eco-6, lane-trim-6 and top-route-15
=======================================================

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

lane-trim-6: setup trim
-----------------------

The setup miss is mended by a new routed-database stage,
``lane-setup-trim`` (``flow/lane/setup_trim.tcl``, commit ``7482eb6``),
between the ECO round and the final stage. It times the filled lane at SS
on its extracted wires, tries each LVT cell of the worst setup path in
SLVT, keeps the swap that leaves the best worst slack, and repeats until
the worst slack is 2 ps above 0. The SLVT cells share the LVT cells'
footprint and pins, so no wire changes. lane-trim-6 is lane-eco-6's
database after that stage::

    setup trim: worst setup slack -11.1 ps at slow as routed
    setup trim: place7233 from BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL, worst setup slack 1.1 ps
    setup trim: _080728_ from NOR2x1_ASAP7_75t_L to NOR2x1_ASAP7_75t_SL, worst setup slack 1.1 ps
    setup trim: _089397_ from OA211x2_ASAP7_75t_L to OA211x2_ASAP7_75t_SL, worst setup slack 1.3 ps
    setup trim: _093008_ from AO32x1_ASAP7_75t_L to AO32x1_ASAP7_75t_SL, worst setup slack 1.7 ps
    setup trim: _089388_ from OA211x2_ASAP7_75t_L to OA211x2_ASAP7_75t_SL, worst setup slack 1.9 ps
    setup trim: load_slew19572 from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, worst setup slack 2.4 ps

The first swap alone clears the five endpoints. The second gains less than
0.1 ps, since the next endpoints lie close together. The stage's second
session, at FF, reads hold through the swapped cells at 20.1 ps and more,
and the worst hold at 4.3 ps, as before. The trim took 11 minutes, and the
final stage and the views 9 minutes more. The views' mean register clock
arrival is unchanged (439.9 ps at SS, 266.9 ps at FF). With the hold
margin raised to 30 ps by hand, the hold session stopped the flow on
``_093008_`` (20.1 ps), as it should.

``signoff run signoff/ltm_lane.toml --record -j 7`` on lane-trim-6, at
commit ``7482eb6``, took 28 minutes and ended::

    SIGNOFF PASS ltm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========  ===============  ===============
mode       setup (ps)       hold (ps)
=========  ===============  ===============
func, SS   +2.4             +20.5
func, TT   +124.3           +12.6
func, FF   +174.6           +4.3
shift, SS  +5,543.4         +23.4
shift, TT  +5,641.3         +15.2
shift, FF  +5,691.6         +8.6
=========  ===============  ===============

The worst setup path at SS is now ``u_finisher.row_blur1[38]`` into the
write data of a ``u_slicer`` bank. Gate-level simulation passed 24 of 24
runs, the mutants 29 of 30 and 17 of 20 in control, coverage 99.858% of
lines and 100% of branches, and the port registers' skew 18.7 ps at SS
(0 of 492 over 47.15 ps). Static IR drop is 0.4904% (VSS), power 155.7 mW
at TT on the workload run, and the size check counts 65,725 logic cells.

top-route-15
------------

The top was laid out from its floorplan on lane-trim-6's views, with the
flow at commit ``7482eb6`` (8 threads, about 95 minutes to the final
stage).

=================================  ==============  ================
stage                              setup (ps)      hold (ps)
=================================  ==============  ================
placement                          +16.3           n/a
after the tree, repaired           -65.5           +10.0
ECO at FF, before repair           +206.1          -152.4
ECO at FF, after repair            +206.1          +20.0
ECO round at SS, before repair     +44.0           +38.9
ECO round at SS, after repair      +50.4           +38.9
=================================  ==============  ================

The ECO's hold figures at FF include its tighter checks (100 ps from
reg_clk to core_clk, 14 ps at the lane clock pins). The tree stage put
1,212 hold buffers in, global routing had no overflow and added 66, and
detailed routing took 17 minutes and ended without markers. The ECO
changed 2,117 cells and the ECO round 52. The clock trim stage read the
lanes' register mean at 591.2 ps and the divider at 565.5 ps at SS, both
inside their bounds, and swapped nothing. The flow's final report, with
both corners loaded and ``scan_en`` free, reads setup -171.8 ps on
``scan_en`` into ``u_lane1``, a path that sign-off holds by case analysis.

The first sign-off run (``signoff run signoff/ltm_top.toml --record -j
8``) failed ``clocks`` on one pin and was stopped in drc::

    fail slew/func/TT: 91.726 ps (at most 60), g_spine[2].u_from_lane_foot.q[18]$_DFF_P_/CLK; 1 of 3226 pins over

The tree builder had left that station register on a level-4 net of the
tree, beside nine leaf buffers and 62 um from their BUFx12f driver. A new
stage, ``top-clock-leaf`` (``flow/top/clock_leaf.tcl``, commit
``b74fb0e``), follows the clock trim. It moves every register with more
than 65 ps of clock slew at SS to a leaf net within 30 um with the lane
ECO's leaf move, and routes every signal net again::

    clock eco: moves g_spine\[2\].u_from_lane_foot.q\[18\]$_DFF_P_ at 570.4 ps with slew 94.3 ps from clknet_4_13_0_clock_pad_root to clknet_leaf_82_clock_pad_root (driver at 613.9 ps, 10.3 um away)
    clock leaf: g_spine\[2\].u_from_lane_foot.q\[18\]$_DFF_P_/D setup 798.4 ps, hold 62.3 ps at slow without the new nets' wires

The reroute took 17 minutes and ended without markers.

Sign-off of top-route-15
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ltm_top.toml --record -j 8`` on top-route-15 after
the clock leaf repair, at commit ``b74fb0e``, took 45 minutes beside the
own checks and ended::

    SIGNOFF PASS ltm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========  ===============  ===============
mode       setup (ps)       hold (ps)
=========  ===============  ===============
func, SS   +52.9            +33.4
func, TT   +155.0           +19.1
func, FF   +204.4           +10.9
shift, SS  +1,226.4         +33.4
shift, TT  +1,420.4         +19.1
shift, FF  +1,530.5         +10.9
=========  ===============  ===============

The worst clock slew at TT is 39.8 ps (0 of 3,226 pins over 60 ps), and
the port registers lie within 18.4 ps of the mean at SS. ``levels``
passes on lane-trim-6's report. Gate-level simulation passed 24 of 24
runs, the mutants 26 of 30 and 19 of 20 in control, coverage 99.888% of
lines and 100% of branches, drc 0 violations. Static IR drop is 1.2163%
(VSS), power 632.3 mW, and the size check counts 13,814 logic cells.

``signoff run signoff/ltm_top.toml --release -j 7`` on the same databases
ended ``SIGNOFF PASS ltm_top: 30 passed``.

Own checks
~~~~~~~~~~

Every own check passes but the clock insertion (verification plan,
section Post-layout checks): flat timing +2.4 ps of setup at SS and
+8.6 ps of hold at FF in both modes, hold buffers 4.71% of the lane's cell
area and 8.65% of the top's, SLVT 2.29% and 0.65%, the scan shift of all
18 chains and the four-state check. The clock insertion check missed the
register files' write clocks until commit ``72d9168``. With them it
fails::

    clock_insertion: SS: core_clk skew 100.5 ps, not under 100.0 ps
    clock_insertion: SS: core_clk has 4 sinks outside the window, such as u_lane1/u_splat.g_bank[2].u_bank.u_macro/wclk 544.1, ...

The lane alone spans 100.1 ps at SS, from that write clock to the late
gated registers of ``u_pyramid.upper_word``, so only a new lane layout can
meet it: the clock tree stage's SRAM root delay, rounded down since
``863928b``, puts the SRAM clock pins 41 ps before the lane's registers at
SS where the plan asks 30. The miss stands in ``signoff/pending``.

Not done
~~~~~~~~

* The clock insertion miss above is not mended. In a scratch OpenSTA
  session at SS on lane-trim-6's sign-off database, the read and write
  clocks of ``u_splat.g_bank[2]`` share one LVT BUFx4
  (``clock_plan_sram_driver10670``), and the write data of that bank holds
  by 65 ps or more at SS. Hold at FF was not read. A slower flavour of
  that buffer is one way to move the write clock into the window, but the
  lane would still span about 99 ps, so the top could not move by more than
  a few tenths of a picosecond. The next lane layout should bring the SRAM
  tree back to the plan's lead instead.
* top-route-15 was laid out with the flow at ``7482eb6``, before the clock
  leaf stage existed. The stage then ran alone on its database. A build from
  scratch runs the same stages in the same order.
