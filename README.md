# Adhafera-LTM

Adhafera-LTM is a four-lane local tone-mapping engine for a phone ISP. Each
lane tone-maps one vertical stripe of the frame at one 16-bit log-luma pixel
per cycle: it builds a three-level Laplacian pyramid, remaps the bands
through programmable curves, splats their energies into a bilateral grid
of 8 columns, 16 rows and 8 intensity bins, and applies two gains per grid
cell that were computed from the previous frame. The top level holds the
AXI4-Lite registers, the stream distribution, the exchange of edge columns
between lanes and the spine's register stations. The target is ASAP7 at
1.06 GHz (943 ps at SS), with the lane ``ltm_lane`` hardened once and placed
four times in ``ltm_top``.

![Routed top (top-route-16)](runs/ltm_top_layout.png)

The picture is drawn from the final GDS of top-route-16, with the four
lanes of lane-plan-7 merged and framed in white. SRAM macros are lavender,
power straps orange, M2 and M3 signal wires blue and M4 to M7 signal wires
cyan. The spine, the center channel and the foot strip, which hold the
top's own logic, are brown. `runs/ltm_lane_layout.png` shows the lane alone.

Release 1.4 is the commit tagged `v1.4`. Its layout is lane-plan-7 and
top-route-16 (record of the clock lead layout in `runs/`), and its sign-off
runs ran at commits `1877f92` (lane) and `577a05c` (top). Between the two,
`577a05c` takes the top's clock trim and clock leaf stages out of the flow
and touches no lane stage; the commits after it change only documents,
records, the generated tables and the pending list. Against release 1.3 it mends two layout
causes. The lane's clock tree stage sets the SRAM clock root onto its
target with SLVT trim stages, where it took whole stages rounded down, so
that the SRAM clock pins and every core-clock sink lie inside their windows
at SS. The lane's minimum output delay is -10 ps in place of 0, derived
from the top's stations as built (Lane port budgets in the specification),
and the own check `make lane-min-budgets` holds both minimum port delays to
the top's stations. The lane's setup trim stops at 1.5 ps above 0 at SS,
with at most 24 swaps. The top's clock trim and clock leaf repair changed
nothing on top-route-16 and are no longer flow stages; their scripts stay
in `flow/top/` and run as stages at commit `b174ed7`.

On these runs the whole sign-off runs with `--record` end SIGNOFF PASS
for the lane (28 passed) and for the top (29 passed, `levels` included),
`signoff run signoff/ltm_top.toml --release` on the same databases ends
SIGNOFF PASS with the release bars (30 passed), the flat timing of the
assembly passes at SS and FF in both modes, and every own check passes,
the clock insertion check included. Two floorplan items stay in
`signoff/pending` (see Status). The design is not yet signed off as the
requirements define it: that takes one `make signoff` from a clean
checkout, and it has not been run on this release (about 6.3 hours).

Release 1.3 (tag `v1.3`, lane-trim-6 and top-route-15) passed both
sign-offs, but its clock insertion check failed at SS: the write clocks of
one register file in each lane came 0.5 to 0.9 ps before the window and
the core clock's skew was 100.5 ps. Release 1.2 (tag `v1.2`, lane-eco-5
and top-route-14) was signed off at both levels and passed every own
check, and holds none of the repairs of release 1.3. Release 1.1 (tag
`v1.1`, top-route-13) differs from it in the clock trim stage alone, and
release 1.0 (tag `v1.0`, top-route-12) also in the top's clock tree stage;
its one miss was the register-clock divider 11.1 ps before the core
clock's window at FF.

## Targets and measured results

The table gives the figures of release 1.4.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 4.2 Gpixel/s | 4.2418 Gpixel/s | sign-off of lane-plan-7 and top-route-16, bench `test=workload` |
| output against the model | bit-exact | 12 of 12 bench runs equal, both levels | sign-off of lane-plan-7 and top-route-16 |
| coverage | 90% of lines and branches | top 99.888% / 100%, lane 99.858% / 100% | sign-off of lane-plan-7 and top-route-16 |
| mutants | 26 of 30, 14 of 20 in control | lane 29 of 30, 17 of 20; top 26 of 30, 19 of 20 | sign-off of lane-plan-7 and top-route-16 |
| no unknown control output after reset | none | 0 cycles in 3,453 | `make xcheck` at `b174ed7` |
| slack before routing | within 5% of the period (-47 ps) | lane -1.5 ps after the clock tree, -7.7 ps at global route (-114.5 ps at placement with ideal clocks); top +14.9 ps at placement | lane-plan-7, top-route-16 |
| setup at SS, routed | slack not negative | lane +1.8 ps; top +41.2 ps | sign-off of lane-plan-7 and top-route-16 |
| hold, routed | slack not negative | lane +5.5 ps at FF (func), +9.4 ps (shift); top +17.7 ps (FF, both modes) | sign-off of lane-plan-7 and top-route-16 |
| flat timing of the assembly | slack not negative | setup +1.8 ps at SS, hold +9.4 ps at FF, both modes | own check, top-route-16 with lane-plan-7 |
| gate-level simulation | every run on both netlists | lane 24 of 24; top 24 of 24 | sign-off of lane-plan-7 and top-route-16 |
| routing and LVS | no marker, no short | both levels clean, LVS passes; drc passes at both levels | sign-off of lane-plan-7 and top-route-16 |
| cells, lane | 26,000 estimated, 72,000 planned | 70,771 after synthesis, 65,725 logic cells in sign-off's size check (at most 78,000) | sign-off of lane-plan-7 |
| cells, top's own logic | 10,000 estimated, 16,000 planned | 16,041 after synthesis, 13,814 logic cells in sign-off's size check (at most 30,000) | sign-off of top-route-16 |
| SRAM macros | 80 | 80 (20 a lane) | lane-route-2 |
| lane utilization | 54% | 54.76% of the outline routed (own check passes); 52.0% at placement (floorplan check, open) | lane-plan-7 |
| lane outline | 1.5 times as tall as wide | 158.544 x 237.6 um | floorplan check |
| plain channels | at most 12 um | lane and top within limits; foot strip 23.78 um holds logic | own check, lane-plan-7 and top-route-16 |
| scan chains | 4 a lane, 2 in the top | lane 4 chains of 10,808 flops in all, top 2 of 3,226; all 18 shift | scan stage, `make scan-shift` on lane-plan-7 and top-route-16 |
| insertion delay, skew | 595 / 714 ps, 100 ps | SS: core clock 547.9 to 640.9 ps, mean 594.1 ps, skew 93.0 ps; register clock 745.8 to 752.9 ps, skew 7.1 ps. FF: core skew 51.9 ps, every sink within 50 ps of the mean | own check, top-route-16 with lane-plan-7 |
| port register skew | 5% of the period | lane 16.2 ps against 47 ps (0 of 492 over); top 24.0 ps | sign-off of lane-plan-7 and top-route-16 |
| hold buffers | under 10% of cell area | lane 4.95%, top 8.48% | own check, lane-plan-7 and top-route-16 |
| SLVT share | at most 25% | lane 2.34%, top 0.59% | own check, lane-plan-7 and top-route-16 |
| static IR drop | 1.5% a level | top 1.2164% (VSS), lane 0.4904% (VSS) | sign-off of top-route-16 and lane-plan-7 |
| power | none | lane 155.8 mW, top 632.3 mW | sign-off of lane-plan-7 and top-route-16 |

## Layout

| directory | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the project's own models of `fakeram7_128x64` and `fakeregfile_128x64` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model (Python with NumPy) |
| `tests/` | the case generator with its generated cases in `tests/cases/`, the floorplan check, the four-state check, the scan shift simulation, the post-layout checks and the generators of the integration tables |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks for both levels, including the scan stage |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review table, verification plan, integration notes with their generated tables in `doc/generated/` |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog,
OpenSTA, Python 3 with NumPy, and the installed `signoff` command, which is
the project's sign-off. Only SIGNOFF PASS from `signoff` counts as signed
off.

One item of `signoff` needed a setting. Its mutant netlist reads the
`=== 1'bx` compares in the project's SRAM models as compares with 0, which
wipes a bank at every access to an address of even parity. The models are
therefore kept unmutated with `[[mutants.keep]]`; they are simulation
models of hard macros and are never synthesized.

## Use

Make `build/` a link to a scratch folder, or let the flow create it.

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration: lock, design, bench, mutant and coverage checks of both levels, lane synthesis and placement, top synthesis, the early constraint checks of both levels and the floorplan check |
| `make bench` | lock, design and bench checks of both levels |
| `make cases` | regenerates `tests/cases/` from `tests/gen_cases.py` |
| `make lane-place`, `make top-place` | the flow through placement; each stage reruns only when its inputs' content changes |
| `make lane-eco` | the lane through scan, clock tree, routing and the first routed-database ECO round |
| `make lane-eco-round` | the lane's second ECO round, on the first round's extracted wires, and fill |
| `make lane-views` | the lane through the setup trim (worst-path cells swapped to SLVT on the routed database), GDS and its three timing views |
| `make top-final` | the top through scan, clock tree, routing, both routed-database ECO rounds and GDS |
| `make xcheck` | the four-state reset check |
| `make scan-shift` | the scan shift simulation of both levels |
| `make pictures` | the layout pictures in `runs/` from each level's final GDS (about 1.5 minutes) |
| `make views` | each level's hand-off views in `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and stand-alone SDC, with a manifest |
| `make handoff-check` | times the hand-off views against the sign-off slack of both levels |
| `make signoff` | the whole flow, the sign-off of the lane and then the top with `--record`, the own checks, the scan shift simulation and the four-state check, ending with the verdicts (about 6.3 hours at 8 threads) |
| `make post-layout-checks` | flat timing, clock insertion and skew, the lane's minimum port delays against the top's stations, hold-buffer area, SLVT share, utilization and channels, on what sign-off wrote for each level |

CI (`.ci/run` in a fresh clone with an empty HOME) passed in 14.2 minutes
at commit `b8e0d50` with no layout run beside it, in 24.3 minutes at
`7482eb6` beside a top layout run, and in 19.5 minutes at `cf81c09` (the
release 1.3 tag) with no other run beside it, in 21.5 minutes at
`1635818` beside the lane layout lane-plan-7, and in 30.0 minutes at
`d745df2` (the release 1.4 tag) with no other run beside it, over the
20 minutes that CI aims at; why it took longer there was not looked into.
`make ci` runs the RTL checks of both
levels (lock, design, bench, mutants and coverage) side by side and beside
the flow stages. The testbench's 12 runs take 25.4 s of
simulation at the top (the bench figure of top-route-16's sign-off).

## Status

Closed: the specification and interface, the review table, the reference
model, the full RTL at 8 bins (frozen, with the two repairs of release
1.3), the testbench with coverage above 90% at both levels and the mutant
bars at both levels, the four-state check, the scan stage and its shift
simulation, constraints for both modes with the specification's proof for
the one functional-mode scan exception, the lane's clock tree to the clock
plan's windows, the top's own clock trunk with padded core and register
clocks, routing and GDS of both levels, the routed-database ECO rounds,
the lane's setup trim, gate-level simulation of both levels' netlists, the
sign-off runs of both levels for release 1.4 (SIGNOFF PASS, lane-plan-7
and top-route-16), the flat timing of the assembly, the clock insertion
and skew, the lane's minimum port delays against the top's stations, the
hand-off views, and the planned cell counts, which the specification sets
at the synthesized sizes of both levels.

Open, with its figure in `signoff/pending`:

* The lane's outline and fill, kept as planned (row `lane_floorplan`).
* The floorplan check's utilization: the scanned placement of lane-plan-7,
  the same as lane-eco-6's, fills 52.0% of the outline, 0.02 points under
  the planned 54% within 2 points, since synthesis of the repaired RTL gave
  1,295 fewer cells. The check prints it as open (row
  `check_floorplan:utilization`).

Open without a row: `make signoff` from a fresh clone last ran at commit
`d41bee5` (release 1.2's flow without the repairs), where it ended
`signoff: signed off` in about 6.3 hours at 8 threads (record of the
fresh-clone run in `runs/`). It has not been run on release 1.3 or 1.4.

Weaknesses found and not mended:

* The SRAM clock pins lead the lane registers by 35.7 ps at SS and 20.7 ps
  at FF on the mean in lane-plan-7 within top-route-16, against the clock
  plan's 30 and 25 ps (generated clock latency table). The clock tree stage
  sets the SRAM root on the placement's wire estimate, where it read 29.0
  and 13.9 ps; routing added about 6 ps to the lead, as it did on
  lane-eco-6 (36.5 ps estimated, 41 ps routed). Every SRAM clock pin lies
  inside its window at SS (547.9 to 574.5 ps against 545 to 580 ps), and
  hold at the SRAM inputs is met with buffers.
* The top's clock trunk has no non-default rule, and its wires run beside
  signal nets on M7: 14.6 fF of the upper half's 28.6 fF coupled to one
  signal net on top-route-12. Sign-off times no crosstalk. The coupling moved
  the lanes' arrival by up to 18 ps between two routes of one placement.
  In a scratch route of top-route-13's tree with double spacing on the
  trunk's four nets (M4 to M7), the coupling of the wire to the tap fell
  from 24.2 to 7.5 fF and the lanes' clock pins came 41 ps earlier at SS
  (record of the top's clock tree and routing); double width as well left
  27 markers. The rule is not in the flow, since the tree stage's lane
  targets would have to be set again and the top run again. The clock trim
  stage that corrected the lanes' arrival on the routed database is now
  outside the flow (see above); on top-route-16 the lanes' register mean
  lay at 588.9 ps at SS, inside its bound.
* In the clock trim stage's session, OpenSTA's `report_arrival` read about
  half of a threshold-voltage swap's change until the timing was updated
  in full (553.1 against 561.1 ps after six swaps on top-route-13). The
  stages that swap cells update the timing after each swap; why
  `report_arrival` reads a partial update was not read inside OpenSTA.
* top-route-16 ran its stages up to the second ECO round, the clock trim
  and the clock leaf repair with the flow at `1877f92`, and its final
  report and GDS at `577a05c`, from a copy of the second round's database,
  since both stages had changed nothing. A build from scratch at `577a05c`
  runs the same stages without those two, but it has not been run.
