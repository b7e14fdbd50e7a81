Floorplan, power and clocks
---------------------------

The lane partition ``ltm_lane`` is hardened once and placed four times in
``ltm_top``, two mirrored pairs either side of a vertical spine. Each lane is
1.5 times as tall as it is wide, holds its 20 macros in four columns that
stand flush with its top edge, and has every signal pin on its spine edge
within the lowest 70 um. This section gives the sizes, the pin order, the
power grid, the port budgets of the lane and the clock plan, and shows how to
run the flow through placement.

All coordinates of the lane are master coordinates, with the spine edge on
the east. Sizes are in um, times in ps.

Planned size
~~~~~~~~~~~~

At 8 bins the lane is planned at 72,000 cells and the top's own logic at
16,000. These are the synthesized sizes of the frozen RTL: 72,106 cells in
the lane (lane-place-11) and 15,995 in the top with the lanes as blocks
(top-route-1). They replace the first estimate of 26,000 and 10,000 cells,
which left out most of the logic that the grid path needs to keep one pixel
per cycle.

Most of the lane is the slicer and the finisher. Every pixel takes two
gains by trilinear interpolation in every cycle, so ``lane_interp`` holds
14 interpolations side by side (eight between bins, four between columns
and two between rows), each with its own 8-bit by 17-bit product, and
selects eight corners out of all bins at the pixel's bin coordinate. The
finisher works all bins in parallel, with a divider and a blur window for
each bank and energy. The runs record of the first lane synthesis counts
generic gates by unit (Yosys without Liberty), for the first complete RTL
at 8 and at 6 bins and for the frozen RTL at 8 bins.

============================  ============  ============  ============
unit                          first RTL,    first RTL,    frozen RTL,
                              8 bins        6 bins        8 bins
============================  ============  ============  ============
slicer interpolation          17,523        16,870        17,496
finisher                      11,728        8,985         10,820
pyramid                       7,241         7,202         8,451
slicer without interpolation  6,702         5,976         7,517
splat                         4,547         3,762         5,782
collapse                      3,959         3,959         5,010
three curves                  3,896         3,905         4,269
whole lane                    61,049        55,196        61,823
============================  ============  ============  ============

The slicer and the finisher are 59% of the first RTL and 58% of the frozen
RTL. Six bins, the fewest that the requirements accept, take only about 10%
off the lane, and more bins add banks, dividers and wider bin selects. The
lane is therefore far above 26,000 cells at every accepted value of
``BINS``, which stays 8, the grid that the requirements give.

The top's own logic is mostly the stream distribution (``ltm_stripe``, with
its 16-beat output buffer, 43% of the top's generic gates) and the register
block (``ltm_regs``, with a working and a committed set of the three curves,
33%). The configuration broadcast takes another 17%.

Sign-off's size check and its bar are unchanged. It holds the synthesized
logic cells of a level, buffers and ties aside, to 1.5 times the cells of
its locked limits, which is 78,000 in the lane and 30,000 in the top. The
lane has 66,953 (sign-off of lane-eco-4) and the top 13,760 (sign-off of
top-route-9), so both pass.

Lane outline
~~~~~~~~~~~~

The outline follows from the area that placement measures, at 54% of the
outline for standard cells and macros together. The first synthesis of the
complete lane RTL and its placement gave these figures (flat, slow corner).

===============================================  ============
item                                             value
===============================================  ============
cells after synthesis                            81,258
flops                                            10,575
standard-cell area after synthesis               10,238 um2
standard-cell area after placement, taps too     10,618 um2
scan flops in place of plain flops               +771 um2
macro area (8 + 8 + 4 macros)                    9,310 um2
outline                                          158.544 x 237.6 um
utilization at placement                         52.9%
utilization with scan flops                      54.9%
===============================================  ============

The scan growth is 0.073 um2 for each flop (SDFHx1 against DFFHQNx1), and
scan insertion is not yet part of the flow, so the outline is set between the
two cases. The width is a multiple of the 0.432 um grid of sites and M5
tracks and the height of the 2.16 um grid of rows and M4 tracks, and the
height is 1.5 times the width.

.. note::

   The first estimate of 26,000 cells a lane (see Planned size above) gave
   an outline of 128 um by 192 um. The outline here follows the measured
   area instead.

The core stands 0.432 um (eight sites) inside the west and east edges and
0.54 um (two rows) inside the south and north edges, so that no rail touches
the outline and the outermost rails keep their vias.

Macro columns
~~~~~~~~~~~~~

The macros stand in four columns, flush with the top of the core. Every
macro has its pins on the west edge of its master, so a column whose pins
face east is mirrored (``MY``). The splat banks are half as wide as the gain
banks and keep their backs in line with the gain banks, so the grid channel
is 16.72 um wider beside the splat banks than beside the gain banks.

==============  ============================================  ===========  ======  ==========
column          contents, top to bottom                       orientation  pins    width
==============  ============================================  ===========  ======  ==========
grid, west      splat banks of bins 0 to 3, gain banks 0, 1   ``MY``       east    16.72
grid channel    splat units, finisher, slicer, exchange                            see below
grid, east      splat banks of bins 4 to 7, gain banks 2, 3   ``R0``       west    16.72
line stores     line stores 0 to 3                            ``MY``       east    16.72
pixel channel   pyramid, remap, collapse                                           see below
line stores     line stores 4 to 7                            ``R0``       west    16.72
port strip      ingress, egress, configuration                                     the rest
==============  ============================================  ===========  ======  ==========

The east grid column and the west line-store column stand back to back. A
grid column is 177.6 um tall (four splat banks of 33.6 um and two gain banks
of 21.6 um) and a line-store column 168 um (four stores of 42 um). The
corridor below the columns joins both channels to the port strip and the pin
cluster.

The channels share the free width in the ratio of the logic that they hold,
so that both are filled to about the same density. The logic of each unit
comes from a hierarchical synthesis of the same RTL.

==============  =========================================  ============  ===========
region          units                                      logic         share
==============  =========================================  ============  ===========
grid channel    slicer 3,798, finisher 1,399, splat 642,   5,909 um2     69%
                exchange 70
pixel channel   pyramid 1,427, remap 616, collapse 605     2,648 um2     31%
port strip      configuration 320, ingress 196, egress 34  550 um2
==============  =========================================  ============  ===========

Each channel also needs room beside its macros for pin access and for the
repair and scan growth of its logic. The minimum width of a channel holds its
logic, grown by 20%, at 70% density over the height of its columns, with the
splat-bank recesses counted for the grid channel. The corridor's minimum
carries about 250 wires between the channels and the port strip on half of
the M4 and M6 tracks. The port strip's minimum holds the port registers and
the port buffers of 252 pins.

==============  ===========  ==========
region          width        minimum
==============  ===========  ==========
grid channel    48.0         44
pixel channel   28.8         27
port strip      14.0         10
corridor        58.9         10
==============  ===========  ==========

Every macro is surrounded by a keep-out of 2 um in which no row is placed,
so that its pins can be reached and the rows beside it get their taps. Taps
stand every 25 um along each row.

Lane pins
~~~~~~~~~

All 252 signal pins, the clock pin included, are on M4 on the east edge,
from 0.97 um to 50.5 um above the bottom edge. They sit on every fourth M4
track (0.192 um), with one empty slot between groups. The groups run from the
bottom edge upward in this order, and each bus runs in ascending bit order.

====  =============  ====  ===============================================================
step  group          pins  ports in order
====  =============  ====  ===============================================================
1     clock, reset   2     ``clk``, ``rst_n``
2     pixel in       20    ``px_in_data``, ``px_in_valid``, ``px_in_sof``, ``px_in_eol``, ``px_in_ready``
3     pixel out      20    ``px_out_data``, ``px_out_valid``, ``px_out_sof``, ``px_out_eol``, ``px_out_ready``
4     configuration  32    ``cfg_req``, ``cfg_valid``, ``cfg_addr``, ``cfg_data``
5     west exchange  82    ``xchg_w_in_valid``, ``_tag``, ``_data``, then ``xchg_w_out_*`` alike
6     east exchange  82    ``xchg_e_in_*``, then ``xchg_e_out_*``
7     status         4     ``st_hold``, ``st_busy``, ``st_error``, ``st_gains_valid``
8     scan           10    ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
====  =============  ====  ===============================================================

The clock pin is nearest the center line, where the top's clock tap point
stands. The streams follow, because their stations sit in the center channel
beside the cluster, and the exchange buses come next, close to ``ltm_xchg``.
The lower pair is flipped top to bottom, so the bottom edge of every lane
faces the center channel and the order read outward from the center line is
the same for all four lanes.

Top floorplan
~~~~~~~~~~~~~

The die is built around the lanes. The spine and the center channel are
just under the 12 um limit of a plain channel. The foot strip along the
south edge is no plain channel: it holds the port flops, the register block
and the clock and reset logic, and every port wire enters the spine through
it. It is 23.76 um tall. At 11.88 um, the height of the other channels, a
global route of the placed top overflowed on M2 and M3 over the whole foot
(run top-place-3), because the lanes block M1 to M6 on either side and the
spilled wires find no other horizontal track. At 23.76 um the same netlist
routes without overflow (run top-foot-1).

=================  ====================  ===========  ================================
instance           place                 orientation  pin cluster
=================  ====================  ===========  ================================
``u_lane0``        upper west            ``R0``       east edge, lower end
``u_lane1``        upper east            ``MY``       west edge, lower end
``u_lane3``        lower west            ``MX``       east edge, upper end
``u_lane2``        lower east            ``R180``     west edge, upper end
=================  ====================  ===========  ================================

==============  ==================================================
item            size
==============  ==================================================
spine           11.988 um (222 sites)
center channel  11.88 um (44 rows)
foot strip      23.76 um (88 rows), south margin included
die             2 lane widths + spine + 0.864, by
                2 lane heights + center + foot + 0.54
==============  ==================================================

With the lane outline above the die is 329.94 um by 511.38 um. The top's 284
signal pins stand on the south edge under the spine, alternately on M5 and
M7 at 0.28 um, from west to east: ``s_axis_*``, the ``s_axil_*`` channels
(aw, w, b, ar, r), ``reg_clk_phase``, ``clk``, ``rst_n``, ``reg_rst_n``,
``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``, and ``m_axis_*``.
Each bus is in ascending bit order from west to east. The row is 79 um long
and centered on the spine.

Power grid
~~~~~~~~~~

=========  ===========  ===========  =========  ===========================================
level      layer        width        pitch      role
=========  ===========  ===========  =========  ===========================================
lane       M1, M2       0.018        0.54       rails on the rows
lane       M5           0.12         2.7        straps, over the macros onto their M4 rails
lane       M6           0.288        5.4        straps, the lane's supply pins
top        M1, M2       0.018        0.54       rails in the spine and channels
top        M5           0.12         2.7        straps in the spine and channels
top        M6           0.288        5.4        straps in the spine and channels
top        M7           0.544        5.4        straps over the whole die, the top's supply pins
=========  ===========  ===========  =========  ===========================================

The M5 straps stand at half the platform's pitch. Most of the drop is in the
M1 and M2 rails between two M5 straps, where it grows with the square of the
distance, so the closer straps cut it to about a quarter. Each M7 strap that
crosses a lane drops onto the lane's M6 straps. The vias
from M6 to M7 use a cut pitch of 0.078 um, because the default arrays break
the V6 spacing rule.

The static drop of 3% per rail is split between the levels, because their
drops add. Macro power counts 2 mW for each single-port and 3 mW for each
two-port macro.

==========  ================  =====================================
level       share of supply   macro power
==========  ================  =====================================
lane        1.5%              12 x 2 mW + 8 x 3 mW = 48 mW per lane
top         1.5%              none of its own; 4 lanes through M7
==========  ================  =====================================

An estimate on the placed lane (typical corner, 0.7 V, inputs toggling at
0.2, fed at the M6 pins) gave 99 mW and a worst drop of 1.8% on VDD with the
M5 straps at 2.7 um, and 3.1% at the platform's 5.4 um. The worst points lie
in the densest part of the pixel channel, and the average drop is 0.03%. The
drop at the workload's activity is measured by sign-off.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane port meets a spine station in the center channel or ``ltm_xchg``
on the other side, one register stage away, and every port but ``rst_n`` is
registered inside the lane. ``rst_n`` drives the units' synchronous resets
directly, so its buffer tree from the pin to those flops must fit in the lane
share below.
The usable part of the period is split evenly between the two sides. Each
side's share holds its own clock offset within the plan's window, its wire
and its register.

==============================================  =======  =====================================
item                                            ps       note
==============================================  =======  =====================================
period                                          943
setup uncertainty                               30
usable                                          913
outside share, input and output delay (max)     460      the lane's SDC
lane share                                      453
outside use: station clock-to-output at SS      60       LVT flop, 5 fF
outside use: up to 130 um of spine wiring        80       one repeater
outside use: station offset in the window       50       stations clocked late or early
lane use: port buffer, wire, setup              50
lane use: own sink offset in the window         50
input delay (min)                               -10      station lead at FF less its clock-to-output
output delay (min)                              -10      station lag at FF plus its hold time
==============================================  =======  =====================================

The minimum delays follow the clock placement as built (see Clock plan),
at FF, on the mean of each register's early and late clock arrival, and
each keeps another 5 ps for the layout to move. The input budget was taken
from top-route-14, where a station that launches into a lane was clocked up
to 33 ps before the lanes' mean, so that with its fastest clock-to-output of
28 ps its output could change 5 ps before the mean: -10 ps. The output
budget was taken from top-route-15 with lane-trim-6, where a station that
captures from a lane was clocked up to 3.9 ps after that lane's mean (the
``from_lane_centre`` stations of ``g_spine[3]``), with a hold time of
0.7 ps, so that a lane output must hold until 4.6 ps after the mean:
-10 ps. The ``u_xchg`` stations, with hold times up to 6.7 ps, were clocked
8.0 ps or more before the mean. The lane meets hold against both budgets
with hold buffers behind its pins. On top-route-16 with lane-plan-7 the
own check of the lane's minimum port delays reads the earliest input change
2.5 ps after a lane's mean and the latest output hold 7.9 ps before it, both
inside their budgets of -10 ps.

In shift mode every lane and top port takes 4,000 ps (40% of the 10 ns
period) on either side, with a minimum of 0.

Clock plan
~~~~~~~~~~

``clk`` enters at the foot of the spine. A hand-placed buffer chain runs up
the spine to a tap point in the center channel and branches to the four lane
clock pins. Each lane's own tree adds about 250 ps, and the top's own flops
hang from the same trunk with padding to the same total. The plan holds
every sink in these windows at the slow corner, and checks the same windows
at the fast corner.

=================================  ===============  ===============================
sinks                              window at SS     as built at SS
=================================  ===============  ===============================
core clock, all sinks              545 to 645       547.9 to 640.9, mean 594.1
register clock, all sinks          664 to 764       745.8 to 752.9
SRAM clock pins                    545 to 580       547.9 to 574.5
lane registers                     545 to 645       563.9 to 640.9
top core clock registers           545 to 645       566.6 to 609.6
=================================  ===============  ===============================

The figures are those of lane-plan-7 and top-route-16, from the clock latency
table of the integration notes. The top's own registers, the stations that
launch into a lane and those that capture from it alike, hang from the trunk
with one padding and spread around the lanes' mean of 594.5 ps. The lane's
port budgets are set for the stations' placement (Lane port budgets). The
lane's clock tree stage gives the SRAM clock root whole BUFx4 stages up to
the first that reaches its target and then swaps them one at a time for
the SLVT twin, about 4 ps faster at SS, while that brings the SRAM pins
nearer the target. On lane-plan-7's placement it took five stages, three
of them SLVT, and put the SRAM pins 29.0 ps ahead of the registers at SS
and 13.9 ps at FF on the placement's wire estimate. As routed, on the
mean, they lead by 35.7 ps at SS and 20.7 ps at FF, against the plan's 30
and 25: routing adds about 6 ps to the lead, and an SLVT stage takes less
off at FF than at SS. Every SRAM clock pin lies inside its window at SS,
and every core-clock sink inside the core window at SS and FF. No flow
step clocks the flops that feed SRAM inputs later than the other
registers, so hold repair meets the SRAM inputs with buffers. HB1xp67 is freed from
the platform's list of barred cells for hold repair after the tree is built,
so that each of the about 2,000 SRAM inputs in a lane needs at most one hold
cell. Through placement it stays barred, because port buffering and repair
would use it as an ordinary buffer. The tree itself is built in a later stage.

Constraints
~~~~~~~~~~~

The constraints are written for two modes at each level, in ps and fF, and
share one file of drivers, loads, derates and uncertainty.

==========  ====================================  =================================================
mode        clocks                                conditions
==========  ====================================  =================================================
func        ``core_clk`` on ``clk``, 943;         ``scan_mode`` = 0, ``scan_en`` = 0
            ``reg_clk`` (top), clk / 2 at the
            register-clock multiplexer;
            ``s_axil_master_clk`` (top), virtual
shift       ``core_clk`` on ``clk``, 10,000       ``scan_mode`` = 1, ``scan_en`` = 1
==========  ====================================  =================================================

Every clock has 30 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late, and the SRAM macros by 10% on delay and on
their setup and hold checks, because their views are typical only. Inputs
are driven by BUFx2_ASAP7_75t_R and outputs load 2 fF.

At the top, ``reg_clk`` is found on the synthesized netlist as the output of
``u_clkrst``'s register-clock multiplexer, behind the divider flop. The
``s_axil_*`` ports are budgeted against ``reg_clk`` (943 ps both ways) and a
second time against ``s_axil_master_clk``. That virtual clock has the
register clock's period and phase and carries the core clock's mean arrival
as its latency, because the bus master launches and samples on core edges at
the core insertion delay (595 ps) while the register flops sit at 714 ps.
Without it the inputs' hold and the outputs' setup would be 119 ps
optimistic. In a session with both corners loaded the latency is the slow
corner's, at which this gap is widest; sign-off loads one corner at a time and
takes each corner's own arrival.

``rst_n`` and ``reg_rst_n`` are asynchronous. Each is bounded to 943 ps from
the port by ``set_max_delay -ignore_clock_latency``, and its hold check is
dropped, because an asynchronous edge has no hold relation to ``clk`` and the
synchronizer resolves it. In the lane, ``rst_n`` is a synchronous input from
the top and has an ordinary budget.

The flow reads the functional constraints with ``scan_en`` left free
(``LTM_SCAN_EN_FREE`` = 1), so that placement and repair see the shift paths
as well. Sign-off holds it at 0 in functional mode.

Scan in the functional mode. With ``scan_en`` at 0, no change of
``scan_in`` reaches the state of a flop or an output, for two reasons that
hold at both levels:

1. Every scan flop (SDFHx1, whose SE at 0 selects D) has its SE pin driven
   from the ``scan_en`` port through buffers and an even number of
   inverters alone. At the top, each lane's ``scan_en`` pin is driven the
   same way, and inside the lane its own ``scan_en`` port drives every SE
   pin so. Every SE pin is therefore 0, and no flop samples its SI pin.
2. Each ``scan_in`` bit reaches, through buffers alone, only SI pins: at the
   top the first flop of a top chain or a lane's ``scan_in`` pin, and in the
   lane the first flop of a lane chain.

A transition at ``scan_in`` thus ends at SI pins that no flop samples, and
the functional constraints of the top drop the setup checks from
``scan_in``, as they drop those to ``scan_out``, which carries data only
while ``scan_en`` shifts. Hold from ``scan_in`` stays checked. The shift mode
times ``scan_in`` at the shift period. ``make scan-enable`` checks both
conditions on each level's final database, and ``make scan-enable-mutants``
shows that it fails on a copy with one SE pin driven by logic, one SE pin
behind an inverter, or one D pin joined to ``scan_in``.

Running the flow
~~~~~~~~~~~~~~~~

The flow runs OpenROAD-flow-scripts on the ASAP7 platform with the project's
own hooks for pins, macros and the power grid. Synthesis maps at the slow
corner to LVT alone; from the floorplan on, both corners are loaded and
repair may use SLVT. Every stage restarts from the database that the stage
before it saved, and runs again only when the content of its inputs changes:
each stage keeps a key, a hash of its input files and settings, under
``build/flow``.

==================  ==================================================  =====================
target              does                                                restarts from
==================  ==================================================  =====================
lane-synth          synthesis of ``ltm_lane``                           RTL
lane-floorplan      outline, pins, macro columns, taps, power grid      ``1_synth.odb``
lane-global-place   global placement alone, for a quick run             ``2_floorplan.odb``
lane-place          global placement, repair, detailed placement        ``2_floorplan.odb``
lane-abstract       abstract LEF and one timing view per corner         ``3_place.odb``
lane-scan           scan flops and chains stitched by location          ``3_5_place_dp.odb``
lane-cts            clock tree, port register clocks, timing repair     ``3_place.odb``
lane-grt            global route                                        ``4_cts.odb``
lane-route          detailed route, five iterations                     ``5_1_grt.odb``
lane-eco            routed-database ECO                                 ``5_2_route_drt.odb``
lane-eco-round      second ECO round on extracted wires, fill           ``5_2_route_eco1.odb``
lane-setup-trim     worst-path cells swapped to SLVT on extracted       ``5_route_eco2.odb``
                    wires, no wire changed
lane-final          final report and GDS                                ``5_route.odb``
lane-views          abstract and timing views of the routed lane        ``6_final.odb``
top-synth           synthesis of ``ltm_top`` with the lane views        RTL, lane views
top-floorplan       die, pins, lane placements, taps, power grid        ``1_synth.odb``
top-place           placement of the top                                ``2_floorplan.odb``
top-scan            scan chains of the top's flops, one for each clock  ``3_5_place_dp.odb``
top-cts             own trunk and pad chains, trees, timing repair      ``3_place.odb``
top-grt, top-route  global and detailed route                           ``4_cts.odb``
top-eco             routed-database ECO                                 ``5_2_route_drt.odb``
top-eco-round       second ECO round on extracted wires, fill           ``5_2_route_eco1.odb``
top-final           final report and GDS                                ``5_route.odb``
lane-check          floorplan and scan target check of the placed lane  ``3_place.odb``
top-check           the same for the placed top                         ``3_place.odb``
==================  ==================================================  =====================

Run a stage and every stage before it that changed::

    make lane-place
    make top-place

``make flow-keys`` prints each stage's key. Stages run with 8 threads. The
lane's views are written in one session for each corner, because with both
corners loaded the fast view takes the slow corner's clock-to-output. They are
written from the placed lane and without port drivers, so their figures are
estimates until the lane is routed.

Routed-database ECO
~~~~~~~~~~~~~~~~~~~

The lane and the top each end routing with a scripted ECO stage
(``flow/eco.tcl``) on the detailed router's database. It extracts the
routed wires, reads the constraints on the propagated tree, and then:

1. in the lane, moves register clock pins between leaf nets of the tree
   (``flow/clock_eco.tcl``): a register with more than 65 ps of clock slew
   at SS goes to a nearby leaf with less than 55 ps, and a port register more
   than 30 ps from the mean arrival goes to the nearby leaf whose driver comes
   nearest the mean. The port registers are those at the end of a port's
   logic cone, the reset's included;
2. repairs slew and setup, in the lane 15 ps above 0, since the nets that
   the ECO adds are timed without wires;
3. in the lane, clocks the registers that still miss setup later by a buffer
   of their own on their leaf net, one to three stages, where the paths that
   start at them have the slack (``flow/useful_skew.tcl``), and repairs setup
   again;
4. repairs hold with a 10 ps margin. Clock nets that the moves or the useful
   skew changed have no extracted wires in this session, so their registers
   are clocked early here; hold checks at those registers take the most that
   their net's registers moved early, and 5 ps more, as extra uncertainty.
   In the lane, hold on the inputs is repaired against an outside delay of
   0, which serves the shift mode too. At the top, hold checks at the lanes'
   clock pins take 6 ps more, for the difference between flat timing and
   the lanes' timing views; hold checks from reg_clk to core_clk take the
   constraints' 8 ps plus the register clock's lead over the shift mode's,
   which the clock tree stage writes for each corner (102 ps at FF and
   160 ps at SS on top-route-13), since in the shift mode the register
   clock does not pass the divider flop; slew is repaired 30%
   under the limit, since the ECO's own routing lengthens some nets; and
   HB1xp67 is not used;
5. legalizes the new and resized cells alone, and routes every signal net
   again from the kept global route.

A second round (``flow/eco_round.tcl``) follows at both levels, on a copy
of the first round's database (``5_2_route_eco1.odb``). The first round
times the nets that it adds without their wires, and its hold buffers sit
at their drivers, so that where a driver is far from its load a weak hold
buffer drives the long wire. The second round extracts the first round's
routing, so that every net but its own new ones is timed on its wires, and:

1. repairs slew and setup, 5 ps above 0, without removing buffers, since
   the first round's hold buffers are among them;
2. repairs hold with the first round's tighter checks on the inputs, the
   lanes' clock pins and the crossings from reg_clk to core_clk;
3. puts each hold buffer that it adds at its load's pin, a chain walked
   back from its load, so that the driver ahead of the chain keeps the long
   wire;
4. legalizes the new, resized and moved cells alone, and routes every signal
   net again from the global route. A detailed route that took up only the
   nets of changed cells met 953,487 markers at 30% of its first iteration
   on lane-eco-3's database, which the first round had left with none.

Two routed-database stages of the top stand in the tree outside the flow.
A clock trim (``flow/top/clock_trim.tcl``) extracts the filled database,
times it at SS, and swaps clock cells between threshold voltages of one
footprint: the lane tap to SLVT while the lanes' register mean lies after
596 ps, and the divider's pad stages to LVT while the divider lies before
553 ps. A clock leaf repair (``flow/top/clock_leaf.tcl``) moves every
register with more than 65 ps of clock slew at SS to a leaf net within
30 um that has less than 55 ps, and routes every signal net again. On
top-route-16 the trim read the lanes' register mean at 588.9 ps and the
divider at 566.6 ps and swapped no cell, and the leaf repair found no clock
pin over 65 ps and moved no register, so the final report reads the second
round's database. Both run as flow stages at commit ``b174ed7``
(``make top-clock-trim``, ``make top-clock-leaf``).

In the lane a setup trim stage (``flow/lane/setup_trim.tcl``) follows the
second round in the same way. The second round times its own new nets
without wires, so the routed lane can read a few picoseconds worse at SS
than the round did. The stage times the filled database at SS on its
extracted wires, tries each LVT cell of the worst setup path in SLVT,
keeps the swap that leaves the best worst slack, and repeats until the
worst slack is 1.5 ps above 0, with at most 24 swaps. It stops the flow
when no swap helps or the swaps run out. A second session at FF
(``flow/lane/trim_hold.tcl``) reads the hold slack through every swapped
cell and stops the flow below 5 ps.

``make lane-check`` holds the placed lane to the floorplan and scan targets:
utilization on the lane outline, the keep-outs, the channel, corridor and
port-strip widths against their minimums, the pin edge, height, layer and
order, the macro orientations, the routing and supply layers and the scan
ports. ``make top-check`` covers the lane placements, the plain channels, the
lanes' pin clusters and the top's pin row instead. Both run
``tests/check_floorplan.tcl``, which you can also point at any database with
``CHECK_LEVEL``, ``CHECK_DB`` and ``CHECK_SETTINGS``. It ends with a line of
passed and failed checks and exits with 1 on any failure. It does not trace
scan chains: ``make scan-shift`` shifts a pattern through every chain of the
scan stage's netlists.
