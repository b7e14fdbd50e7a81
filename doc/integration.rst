Adhafera-LTM integration notes
==============================

Adhafera-LTM is delivered as one hard block, ``ltm_top``, for each of the
processor's two ISPs. The block holds four copies of the hardened lane
partition ``ltm_lane`` (``u_lane0`` to ``u_lane3``), two mirrored pairs on
either side of a spine of top logic, and it owns its clock distribution from
the ``clk`` port to every flop and SRAM clock pin. You receive the RTL, the
lane abstract with its port budgets, the assembled GDS and the clock latency
of each level. The ports and registers are specified in the Adhafera-LTM
interface, and the floorplan, clocks and constraints in the Adhafera-LTM
specification.

The figures below are those of release 1.4. They come from the routed
lane lane-plan-7 and from top-route-16, the top that holds four copies of
it, whose whole sign-off runs both pass; the flat timing of the assembly
and every own check of the project pass too. The requirements count the
block as signed off only after one run of the whole flow and sign-off
from a clean checkout, which has not been run on this release. The items
that remain open are listed at the end of this guide. Both generated
tables were written from these runs.

Outline and pins
----------------

The block is 329.94 um wide and 511.38 um tall (top-route-16). It routes on M1
to M7 and leaves M8 and above to you. All 284 signal pins stand in one row on
the south edge, 79.2 um long and centred on the spine, alternately on M5
(0.024 by 0.192 um) and M7 (0.032 by 0.192 um), about 0.28 um apart. Each bus
runs in ascending bit order from west to east.

===================  =====  ===========  ===========
pins                 count  west x (um)  east x (um)
===================  =====  ===========  ===========
``s_axis_*``         68     125.340      144.080
``s_axil_aw*``       14     144.396      148.048
``s_axil_w*``        38     148.332      158.672
``s_axil_b*``        4      158.940      159.760
``s_axil_ar*``       14     160.092      163.728
``s_axil_r*``        36     163.980      173.776
``reg_clk_phase``    1      174.060      174.060
``clk``              1      174.352      174.352
``rst_n``            1      174.636      174.636
``reg_rst_n``        1      174.928      174.928
``scan_mode``        1      175.212      175.212
``scan_en``          1      175.440      175.440
``scan_in``          18     175.740      180.496
``scan_out``         18     180.780      185.552
``m_axis_*``         68     185.820      204.560
===================  =====  ===========  ===========

Port budgets
~~~~~~~~~~~~

The block's constraints give its ports these budgets, in ps. Each delay
counts from the clock edge as it arrives at the register whose arrival is
nearest that clock's mean over the top's own registers, that is from the
edge at the ``clk`` port plus the block's insertion delay. At SS these means
are 585.5 ps for the core clock and 749.8 ps for the register clock
(top-route-16).

==========================  ============  ==============  ===========================
ports                       clock         input max, min  output max, min
==========================  ============  ==============  ===========================
``s_axis_*``, ``m_axis_*``  ``core_clk``  425, 0          377, 0
``reg_clk_phase``           ``core_clk``                  377, 0
``scan_in``                 ``core_clk``  425 (*), 0
``scan_out``                ``core_clk``                  377 (*), 0
``s_axil_*``                ``reg_clk``   943, 0          943, 0
every port in scan shift    ``core_clk``  4,000, 0        4,000, 0
==========================  ============  ==============  ===========================

(*) In the functional mode these ports keep only their hold checks: see
Timing exceptions.

The ``s_axil_*`` ports are timed a second time against a virtual clock of the
register clock's period, ``s_axil_master_clk``, whose latency is the core
clock's mean arrival. It stands for the bus master, which launches and
samples on core edges. The resets have a bound of their own (see Resets), and
``scan_mode`` and ``scan_en`` are constants in each mode. Every input is
driven by a BUFx2_ASAP7_75t_R and every output loads 2 fF in the
constraints.

Lane partition
~~~~~~~~~~~~~~

Each lane is a 158.544 by 237.6 um partition routed on M1 to M6. In master
coordinates its 252 signal pins stand on M4 along its east edge, from 0.97 to
50.5 um above its bottom edge, and its supply pins are M6 straps. The four
copies are placed as below (top-route-16). The origin is the lower left corner
of the placed outline. The lower pair is flipped, so the pin cluster of every
lane faces the centre channel.

===========  ================  ===========  ======================
instance     origin (um)       orientation  pin cluster
===========  ================  ===========  ======================
``u_lane0``  0.432, 273.264    R0           east edge, lower end
``u_lane1``  170.964, 273.264  MY           west edge, lower end
``u_lane2``  170.964, 23.784   R180         west edge, upper end
``u_lane3``  0.432, 23.784     MX           east edge, upper end
===========  ================  ===========  ======================

Every lane input but ``rst_n`` is captured by a flop at the pin, and every
output leaves a flop. The other end of each pin is one register of the spine
or a port of the top, and the lane's constraints give each side of that
register stage half of the usable period (Adhafera-LTM specification, section
Lane port budgets). ``rst_n`` drives the synchronous resets inside the lane
directly, so the lane's half of the period also covers the buffer tree that
placement builds for it. The first table below gives the reference of the
budgets. The constraints pick it on the routed tree as the lane register
whose clock arrival is nearest the mean, and because every session picks
again, another session can take a different register within a fraction of a
ps of the same arrival. In the lane's own sessions a BUFx2 drives its clock
pin, as its constraints say, so these arrivals are the lane's insertion delay
under that driver. In the assembly the trunk drives the pin instead, and the
lane's insertion is given in the clock latency table.

The second table lists every signal pin from the bottom edge up. The delay
columns are the input or output delay that the lane's constraints set
outside the pin, in ps. The last column names what meets the pin in
``ltm_top``, traced through buffers and inverters in top-route-16's netlist.
``n`` is the lane index, so ``g_spine[n]`` is ``g_spine[2]`` at ``u_lane2``.
A name without ``n`` is one register that serves all four lanes. Synthesis
merged the equal centre stations of ``px_in_valid``, ``px_in_sof`` and
``px_in_eol``, which carry the same beat control to every lane, into one flop
each. Register names are given without the cell suffix that synthesis
appends (such as ``$_DFF_P_``). The end-of-line and start-of-frame outputs of
``u_lane1`` to ``u_lane3`` have no load, because lane 0 marks every output
beat.

.. include:: generated/lane_ports.rst

Both tables are written by ``tests/lane_ports.py``, which reads the lane
abstract and the lane's timing view that ``signoff/ltm_top.toml`` names and
the sign-off output folders of both levels. Run it again after the layout
changes, and name the runs that made its inputs::

    python3 tests/lane_ports.py --runs "lane-plan-7 and top-route-16"

It writes ``doc/generated/lane_ports.rst`` and keeps the sessions' logs in
``build/checks/lane_ports``. It runs four OpenSTA sessions of the lane (two
modes at SS and FF) and one of the top, two at a time, in about 3 minutes.
It fails when an input is
missing, a session fails, a constraint line cannot be read, the budgets
differ between corners, or the abstract, the lane's netlist and the top's
netlist do not list the same pins.

Clocks
------

``clk`` enters on M7 at x = 174.352 um on the south edge. It is the core
clock, ``core_clk``, with a period of 943 ps in functional mode and 10 ns in
scan shift. The register clock ``reg_clk`` (1,886 ps) is divided from it
inside the block and is synchronous to it. The block has no other clock.

Behind the port one buffer drives the lane trunk and a foot buffer beside
the register-clock multiplexer. The trunk runs up the spine through one
repeater to the centre channel, where a tap drives the four lane clock pins,
and each lane has its own tree behind its pin. The root of the top's own
core-clock tree hangs from the trunk at the same point as the tap, behind a
pad chain, so that the top's flops reach the lanes' arrival. The foot buffer
drives a pad chain that clocks the register-clock divider inside the core
clock's window; the divider, its inverter and the multiplexer drive the
register block's own tree, which takes it to its later insertion delay. The
repeater, the divider's pad chain and the cells of the register clock's
source are SLVT.

.. include:: generated/clock_latency.rst

Note these points when you read the table:

* The arrival is the rising arrival in functional mode, midway between its
  early and late value, which removes the 5% derate. Both levels are read
  flat, from their final netlists and extracted parasitics.
* The lane clock pin is taken at the input of the one buffer that the pin
  drives, so the trunk rows include the short wire inside the lane up to
  that buffer. The ``ltm_lane`` rows are each sink's arrival less that of
  its own lane's pin, over all four lanes.
* The SRAM clock pins are the clock of each of the 20 macros in a lane and
  the write clock of each of its 8 two-port splat banks.
* A port register ends the logic of a budgeted input or starts that of an
  output, 492 in each lane, and is also counted in its tree class. Every port
  register is on the ungated tree except seven of the first and last flops
  of the lane's scan chains, which the scan ports reach.
* The earliest core-clock sink of the top at SS is the register-clock
  divider, which is clocked in the early half of the window so that the
  register clock reaches its own.

The specification asks for an insertion delay of 595 ps for the core clock
and 714 ps for the register clock at every flop and macro clock pin, with
100 ps of skew per domain. In top-route-16 both clocks meet it at SS and
FF. At SS the core clock's 45,438 sinks lie from 547.9 ps (the lanes' SRAM
clock pins) to 640.9 ps (the lanes' late gated branches), mean 594.1 ps
and skew 93.0 ps, and the register clock's 1,132 from 745.8 to 752.9 ps.
At FF the core clock's skew is 51.9 ps and the register clock's 6.4 ps,
and every sink lies within 50 ps of its clock's mean. On the mean the
lanes' SRAM clock pins lead the lane registers by 35.7 ps at SS and
20.7 ps at FF.
Note that the trunk's wires run beside signal
nets on M7 and their coupling moved the lanes' arrival by up to 18 ps
between two routes of the same placement, so a change of the trunk's
surroundings needs the check again.
Balance ``clk`` against the ISP's other engines with the means of this table
rather than with the targets.

The table is written by ``tests/clock_latency.py``. It classifies the lane's
sinks by walking the lane's clock tree from its clock pin in a session of
the lane alone, and then takes every arrival in one flat session for each
corner, the way the flat timing check loads both levels::

    python3 tests/clock_latency.py --runs "lane-plan-7 and top-route-16"

It writes ``doc/generated/clock_latency.rst``, keeps the sessions' logs and
arrivals in ``build/checks/clock_latency``, and takes about 9 minutes on two
threads. It fails when an input is missing,
when the lane's clock reaches a cell that is no buffer, inverter, clock gate
or sink, when a register clock pin is not on the tree, or when a sink has no
clock arrival in the flat session.

Register clock phase
--------------------

``reg_clk_phase`` leaves a core-clock flop. It is high in the cycle before
every core edge that is also a rising edge of the register clock, so the
register bus master launches and samples the ``s_axil_*`` signals only at
core edges at which it samples ``reg_clk_phase`` high (Adhafera-LTM
interface, section Register clock phase). It is low while the register clock
is stopped, which happens only while both resets are asserted. It is timed
like a stream output.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are asynchronous and active low, and both are synchronized on ``clk`` inside
the block, so you can assert and release them at any time while ``clk``
runs. Each must stay asserted for at least 16 cycles of ``clk`` with ``clk``
running. This covers the block's own bounds (5 cycles for ``rst_n``, 3 for
``reg_rst_n`` and 6 for both together) with margin (Adhafera-LTM
specification, section Minimum lengths).

A reset closes the ready and valid outputs of its own domain from its falling
edge, without a clock edge. A reset of one domain alone never stops or
shifts the register clock. While both are asserted the register clock stops
and ``reg_clk_phase`` stays low, and the register clock restarts in a fixed
phase after the first release. What each reset clears, and when the
channels open again, is given in the Adhafera-LTM interface, section Resets.

The constraints bound the path from each reset port to its synchronizer and
to the output gates to one core period, and they check no hold on it.

Power grid
----------

The block has two supply nets, ``VDD`` and ``VSS``, and no bumps of its own.
Its supply pins are the top's M7 straps, 61 for each net, 0.544 um wide,
running the full height of the die from y = 0.531 um to y = 510.849 um. The
``VDD`` straps stand at x = 3.104 + 5.4 k um and the ``VSS`` straps 0.672 um
west of them (k = 0 to 60), so a pair repeats every 5.4 um. Connect your grid
from M8 down onto every M7 strap.

Inside the block the M7 straps cross each lane's M6 supply pins and join
them with vias at a cut pitch of 0.078 um. The top has its own rails and
M5 and M6 straps in the spine and the channels, and each lane carries M5
straps over its SRAMs onto their M4 supply rails (Adhafera-LTM
specification, section Power grid).

The static drop of 3% per rail is shared out between the levels, because
their drops add. Sign-off measured each level at the typical corner (0.7 V)
with the activity of the testbench workload run.

============  =====  ================  ================  ============  ==========================
level         limit  ``VDD``           ``VSS``           run           fed at
============  =====  ================  ================  ============  ==========================
``ltm_lane``  1.5%   0.486% (3.40 mV)  0.490% (3.43 mV)  lane-plan-7   its 44 M6 pin shapes a net
``ltm_top``   1.5%   1.054% (7.38 mV)  1.216% (8.52 mV)  top-route-16  its 61 M7 pin shapes a net
============  =====  ================  ================  ============  ==========================

The top's worst points lie on its grid over ``u_lane2`` (``VDD``) and
``u_lane3`` (``VSS``). The lane's own drop adds to the top's, so the two
levels together drop at most 1.71% on ``VSS``. That sum is an upper bound,
because the two worst points need not meet. The lane draws 155.8 mW and the
whole block 632.3 mW in those runs. Note the limits of these figures:

* Sign-off takes every pin shape of a level as an ideal supply, so the drop
  in your grid from the bumps down to the M7 straps is not in them.
* The SRAM power is what their Liberty views state plus the specification's
  2 mW for each single-port and 3 mW for each two-port macro, so power and
  drop are estimates.

Scan
----

The block has 18 scan chains. Each lane has four, and lane ``i`` shifts
through bits ``4i`` to ``4i+3`` of ``scan_in`` and ``scan_out``. The top has
two chains of its own. The scan flops (SDFHx1 to SDFHx3) have only an
inverting output, so a chain with an odd number of flops delivers its bits
inverted.

=====  ===========  ===================  =====  ========
bit    partition    clock in functional  flops  inverted
=====  ===========  ===================  =====  ========
4i     lane ``i``   ``core_clk``         2,702  no
4i+1   lane ``i``   ``core_clk``         2,702  no
4i+2   lane ``i``   ``core_clk``         2,702  no
4i+3   lane ``i``   ``core_clk``         2,702  no
16     ``ltm_top``  ``core_clk``         2,094  no
17     ``ltm_top``  ``reg_clk``          1,132  no
=====  ===========  ===================  =====  ========

Shift with ``scan_mode`` and ``scan_en`` at 1 and ``clk`` at 10 ns. In scan
mode the register-clock multiplexer passes ``clk`` to the register-clock
flops, so every chain shifts on ``clk``. In functional operation hold both
test inputs at 0. The constraints define the functional and the shift mode
only, so a capture cycle in scan mode (``scan_mode`` at 1, ``scan_en`` at 0)
is not timed at any speed.

The chains are stitched by location after placement, in a serpentine from
the south edge. ``make scan-shift`` shifts a pattern through all 18 chains in
a simulation of the scan stage's netlists, and passed for the flows of
lane-plan-7 and top-route-16 (29.0 minutes). It has not been run on the routed netlists.

Views
-----

``make views`` writes the hand-off views of each level into
``build/views/LEVEL/``, for ``ltm_top`` and ``ltm_lane``, and lists every
file with its checksum and the run that made it in
``build/views/manifest.tsv``.

=========================  ====================================================
file                       view
=========================  ====================================================
``LEVEL.gds``              layout, for the top the assembled die with the four
                           lanes merged in
``LEVEL.lef``              abstract
``LEVEL_CORNER.lib``       timing view at SS, TT and FF
``LEVEL.v``                final netlist
``LEVEL_CORNER.spef``      parasitics of the netlist, extracted as sign-off
                           extracts them
``LEVEL.MODE.CORNER.sdc``  stand-alone constraints of ``func`` and ``shift``
=========================  ====================================================

The stand-alone constraints need none of the project's scripts. Where the
project's constraints count a port delay from a reference register, the
hand-off file gives it as a plain delay. An input delay holds the budget plus
that register's clock arrival at the corner. An output delay holds the
budget less the clock delay that the timer takes for the check at the
capturing end, which for ``reg_clk`` differs from the arrival (at SS on
top-route-16 setup takes 723.5 ps against an early arrival of 700.1 ps, and
hold 776.1 ps against a late arrival of 799.4 ps). A path delay that ends at such a port is repeated for
each port with the same amount taken off. Each file therefore holds one mode
at one corner, and its header lists the arrivals and delays that it used.

``make handoff-check`` reads each stand-alone file alone in OpenSTA with the
level's final netlist, its SPEF and its Liberty, and compares the worst
setup and hold slack inside the level and at its ports with sign-off's. On
the views of lane-plan-7 and top-route-16 all 72 slacks of the 12 sessions
lie within 0.05 ps of sign-off's (the limit is 1 ps).

Use the top's LEF and GDS to place the block and to check your layout. The
SRAM macros (``fakeram_256x64``, ``fakeram7_128x64`` and
``fakeregfile_128x64``) are empty cells in both GDS files, because the kit's
memory views have no layout. Their outlines, pins and blockages exist only in
the kit's LEF views, so a layout check on the GDS sees nothing inside them.

The top's Liberty views model the block at its ports. They serve your own
paths to and from the block, but they leave out every path inside it, the
lanes' own paths included. Time the assembly flat for sign-off.

Flat timing
~~~~~~~~~~~

To time the block flat in your assembly, read both levels in one OpenSTA or
OpenROAD session for each mode and corner, in this order:

1. The kit's cell Liberty of the corner in all three threshold flavours, and
   the Liberty views of the three SRAM macros.
2. The netlists of ``ltm_top`` and ``ltm_lane``. Link ``ltm_top``, so that
   every ``u_laneN`` is the routed lane itself and not its timing view.
3. The SDC of the mode. Propagate every clock that is not virtual.
4. The top's SPEF, and the lane's SPEF once for each lane with
   ``read_spef -path u_laneN``. Read each file once: reading a lane's SPEF
   a second time doubles its wire capacitance.

The project's own session reads the SPEF files before the project SDC and
again after it, because the project SDC runs the timer between the two
reads. Do not copy that order with the hand-off SDC.

From the views these are ``ltm_top.v`` and ``ltm_lane.v``, their SPEF of the
corner and the top's constraints of the mode and corner.

In shift mode OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1 while the gate's Liberty arcs carry a ``when``
condition, so the lanes' gated registers go untimed. The project's own
session therefore reads copies of the kit's sequential Liberty without that
condition. ``tests/flat_load.tcl`` does all of the above.

The project's flat timing check (``tests/flat_timing.py``) runs these
sessions for both modes at SS and FF on the output folders that sign-off
writes for each level (Verification, section Flat timing). Point it at the
two folders and at a folder of its own for the logs::

    make flat-timing SIGNOFF_TOP_OUT=build/signoff/ltm_top SIGNOFF_LANE_OUT=build/signoff/ltm_lane CHECKS_OUT=build/checks

On top-route-16 with lane-plan-7 it passes in both modes at SS and FF. The
worst setup is +1.8 ps at SS (the lane's own path into
``u_slicer.u_interp.delta1[100]``), and the worst hold +9.4 ps at FF inside
a lane. Note that in the flat session the top's port budgets count
from the mean arrival over the registers of both levels, so the port paths
differ from the top's own sign-off.

Open items
----------

These items stand in the pending list of the sign-off configuration, with
their figures. Both levels' sign-off runs pass (lane-plan-7 and
top-route-16), ``levels`` among the top's groups, and so do the flat timing
of the assembly and every own check.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - item
     - figure
     - run
   * - lane outline
     - The outline stays 158.544 by 237.6 um. The scanned placement fills
       52.0% of it, under the planned 54% within 2 points, and the routed
       lane 54.76%.
     - lane-plan-7

Note also that the top's clock trunk has no non-default rule and runs
beside signal nets on M7, whose coupling moves the lanes' clock arrival by
up to 18 ps from one route to the next; sign-off times no crosstalk
(Clocks).

Timing exceptions
~~~~~~~~~~~~~~~~~

Each exception in the constraints carries its reason in a comment beside it.
These are the ones that change what you see at the ports.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - exception
     - mode
     - reason
   * - ``scan_mode`` and ``scan_en`` held by case analysis
     - both
     - They define the mode, 0 and 0 in functional operation and 1 and 1 in
       shift.
   * - no setup check to ``scan_out``
     - func
     - ``scan_out`` carries data only while ``scan_en`` shifts, and the
       shift mode times it at 10 ns. A lane's chain ends up to 750 ps
       behind its clock pin. Hold stays checked.
   * - no setup check from ``scan_in``
     - func (top)
     - With ``scan_en`` at 0 every SE pin is 0, and ``scan_in`` reaches only
       SI pins, so no change of it reaches a flop's state. The specification
       proves it (Floorplan, power and clocks: Constraints), and
       ``make scan-enable`` checks it on both final databases. The shift
       mode times ``scan_in`` at 10 ns. Hold stays checked.
   * - ``rst_n`` and ``reg_rst_n`` bounded by
       ``set_max_delay -ignore_clock_latency``
     - func
     - The resets have no timing relation to ``clk``. The bound is one core
       period to the synchronizers and the output gates, and two periods
       from ``reg_rst_n`` to the register bus outputs, after which the
       synchronized reset closes them in any case.
   * - the same bound at 10 ns
     - shift
     - The tester drives and samples the ports at the shift period.
   * - no hold check from the resets
     - both
     - An asynchronous edge has no hold relation to ``clk``. The second
       stage of the synchronizer resolves a first stage that goes
       metastable.
   * - no path from the register release flops to the ``s_axil_*`` outputs
     - func
     - The core view of the register reset changes only while the reset
       port or the output's own flop holds each output low, which an
       assertion checks in every testbench run.
   * - SRAM macros derated by 10%
     - both
     - Their Liberty views exist at the typical corner only.

The sign-off configuration also lists these cases, each with its reason:

* ``rst_n`` and ``reg_rst_n`` each enter through a two-stage synchronizer on
  the core clock.
* ``s_axil_bresp[0]``, ``s_axil_rresp`` and read data bits 12, 13, 15 to 17,
  19, 21, 23 to 25, 28, 29 and 31 are always 0. A write answers OKAY or
  SLVERR and a read always OKAY, and only the identification word has bits
  above bit 11.
* The byte offset of both addresses, write data bits 12 to 31 and the upper
  two byte strobes are not read, because every register is a 32-bit word at
  a word address with at most 12 bits.
* The scan chains are stitched after placement, so the RTL ties ``scan_out``
  low, and ``scan_mode`` is not read inside a lane.
