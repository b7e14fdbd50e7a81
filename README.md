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

![Routed top (top-route-15)](runs/ltm_top_layout.png)

The picture is drawn from the final GDS of top-route-15, with the four
lanes of lane-trim-6 merged and framed in white. SRAM macros are lavender,
power straps orange, M2 and M3 signal wires blue and M4 to M7 signal wires
cyan. The spine, the center channel and the foot strip, which hold the
top's own logic, are brown. `runs/ltm_lane_layout.png` shows the lane alone.

Release 1.3 is the commit tagged `v1.3`. Its layout is lane-trim-6 and
top-route-15 (record of the repair layout in `runs/`), and its sign-off
runs ran at commits `7482eb6` (lane) and `b74fb0e` (top). The commits
between those and the tag change only documents, records, the generated
tables, the pending list, the Makefile's run names and the clock insertion
check, which now counts the register files' write clocks. It holds the
repairs made after release 1.2. The lane keeps a frame whose first pixel
waits for output room inside that frame, so a later commit no longer
reaches it and `FRAME_ACTIVE` reads 1 while it waits. `COMMIT_PENDING`
reads 1 in the cycle in which a held commit is carried out. The SRAM
macros' hold checks take the 10% derate of their setup checks, and the
lane's minimum input delay is -10 ps, taken from the clock placement as
built.

The design is not signed off. The whole sign-off runs with `--record` end
SIGNOFF PASS for the lane (28 passed) and for the top (29 passed, `levels`
included), `signoff run signoff/ltm_top.toml --release` on the same
databases ends SIGNOFF PASS with the release bars (30 passed), and the
flat timing of the assembly passes at SS and FF in
both modes, as does every own check except one. The clock insertion check
fails at SS: the write clock pins of one register file in each lane arrive
at 544.1 to 544.5 ps, 0.5 to 0.9 ps before the core clock's window, and
the core clock's skew is 100.5 ps against under 100 ps. The lane alone
spans 100.1 ps, so only a new lane layout can meet it. The miss stands in
`signoff/pending` with its figures, beside the two open floorplan items
(see Status). Before this release the check left the register files'
write clocks out. `make signoff` has not been run from a fresh clone on
this release.

Since release 1.3 the flow mends both causes, and no release holds the
mends yet. The lane's clock tree stage sets the SRAM clock root onto its
target with SLVT trim stages, where it took whole stages rounded down, and
the lane's minimum output delay is -10 ps in place of 0, derived from the
stations of top-route-15 (Lane port budgets in the specification). A new
own check, `make lane-min-budgets`, holds both minimum port delays to the
top's stations as built; on top-route-15 with lane-trim-6 it fails against
the output delay of 0 and passes against -10 ps. The lane has been laid out
again on the mended flow as lane-plan-7 (record of the clock lead layout
in `runs/`) up to its setup trim, which stopped at +1.8 ps at SS, short of
its 2 ps margin, with no SLVT swap left on the worst path. The lane's final
stage, its views and sign-off and a top on it have not been run, so the
figures below are those of release 1.3, and `make lane-views`, and so
`make signoff`, stop at that stage at the head of the tree.

Release 1.2 (tag `v1.2`, lane-eco-5 and top-route-14) was signed off at
both levels and passed every own check, and holds none of the repairs.
Release 1.1 (tag `v1.1`, top-route-13) differs from it in the clock trim
stage alone, and release 1.0 (tag `v1.0`, top-route-12) also in the top's
clock tree stage; its one miss was the register-clock divider 11.1 ps
before the core clock's window at FF.

## Targets and measured results

The table gives the figures of release 1.3.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 4.2 Gpixel/s | 4.2418 Gpixel/s | sign-off of lane-trim-6 and top-route-15, bench `test=workload` |
| output against the model | bit-exact | 12 of 12 bench runs equal, both levels | sign-off of lane-trim-6 and top-route-15 |
| coverage | 90% of lines and branches | top 99.888% / 100%, lane 99.858% / 100% | sign-off of lane-trim-6 and top-route-15 |
| mutants | 26 of 30, 14 of 20 in control | lane 29 of 30, 17 of 20; top 26 of 30, 19 of 20 | sign-off of lane-trim-6 and top-route-15 |
| no unknown control output after reset | none | 0 cycles in 3,453 | `make xcheck` at `72d9168` |
| slack before routing | within 5% of the period (-47 ps) | lane -1.5 ps after the clock tree, -5.8 ps at global route (-114.5 ps at placement with ideal clocks); top +16.3 ps at placement | lane-eco-6, top-route-15 |
| setup at SS, routed | slack not negative | lane +2.4 ps; top +52.9 ps | sign-off of lane-trim-6 and top-route-15 |
| hold, routed | slack not negative | lane +4.3 ps at FF, both modes; top +10.9 ps (FF, both modes) | sign-off of lane-trim-6 and top-route-15 |
| flat timing of the assembly | slack not negative | setup +2.4 ps at SS, hold +8.6 ps at FF, both modes | own check, top-route-15 with lane-trim-6 |
| gate-level simulation | every run on both netlists | lane 24 of 24; top 24 of 24 | sign-off of lane-trim-6 and top-route-15 |
| routing and LVS | no marker, no short | both levels clean, LVS passes; drc passes at both levels | sign-off of lane-trim-6 and top-route-15 |
| cells, lane | 26,000 estimated, 72,000 planned | 70,771 after synthesis, 65,725 logic cells in sign-off's size check (at most 78,000) | sign-off of lane-trim-6 |
| cells, top's own logic | 10,000 estimated, 16,000 planned | 16,041 after synthesis, 13,814 logic cells in sign-off's size check (at most 30,000) | sign-off of top-route-15 |
| SRAM macros | 80 | 80 (20 a lane) | lane-route-2 |
| lane utilization | 54% | 54.69% of the outline routed (own check passes); 52.0% at placement (floorplan check, open) | lane-trim-6, lane-eco-6 |
| lane outline | 1.5 times as tall as wide | 158.544 x 237.6 um | floorplan check |
| plain channels | at most 12 um | lane and top within limits; foot strip 23.78 um holds logic | own check, lane-trim-6 and top-route-15 |
| scan chains | 4 a lane, 2 in the top | lane 4 chains of 10,808 flops in all, top 2 of 3,226; all 18 shift | scan stage, `make scan-shift` on lane-eco-6 and top-route-15 |
| insertion delay, skew | 595 / 714 ps, 100 ps | **missed**: SS core clock 544.1 to 644.6 ps, mean 596.3 ps, skew 100.5 ps; register clock 744.3 to 754.5 ps, skew 10.2 ps. FF: core skew 59.7 ps, every sink within 50 ps of the mean | own check, top-route-15 with lane-trim-6 |
| port register skew | 5% of the period | lane 18.7 ps against 47 ps (0 of 492 over); top 18.4 ps | sign-off of lane-trim-6 and top-route-15 |
| hold buffers | under 10% of cell area | lane 4.71%, top 8.65% | own check, lane-trim-6 and top-route-15 |
| SLVT share | at most 25% | lane 2.29%, top 0.65% | own check, lane-trim-6 and top-route-15 |
| static IR drop | 1.5% a level | top 1.2163% (VSS), lane 0.4904% (VSS) | sign-off of top-route-15 and lane-trim-6 |
| power | none | lane 155.7 mW, top 632.3 mW | sign-off of lane-trim-6 and top-route-15 |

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
release 1.3 tag) with no other run beside it, and in 21.5 minutes at
`1635818` beside the lane layout lane-plan-7. `make ci` runs the RTL checks of both
levels (lock, design, bench, mutants and coverage) side by side and beside
the flow stages. The testbench's 12 runs take 26.6 s of
simulation at the top (the bench figure of top-route-15's sign-off).

## Status

Closed: the specification and interface, the review table, the reference
model, the full RTL at 8 bins (frozen, with the two repairs of release
1.3), the testbench with coverage above 90% at both levels and the mutant
bars at both levels, the four-state check, the scan stage and its shift
simulation, constraints for both modes with the specification's proof for
the one functional-mode scan exception, the lane's clock tree to the clock
plan, the top's own clock trunk with padded core and register clocks,
routing and GDS of both levels, the routed-database ECO rounds, the lane's
setup trim and the top's clock trim and clock leaf repair, gate-level
simulation of both levels' netlists, the sign-off of both levels for
release 1.3 (SIGNOFF PASS, lane-trim-6 and top-route-15), the flat timing
of the assembly, the hand-off views, and the planned cell counts, which
the specification sets at the synthesized sizes of both levels.

Open, with its figure in `signoff/pending`:

* The clock insertion and skew at SS (row `clock_insertion`): in release
  1.3 the write clock pins of each lane's `u_splat.g_bank[2]` register
  file arrive at 544.1 to 544.5 ps, before the window from 545 ps, and the
  core clock's skew is 100.5 ps. The lane alone spans 100.1 ps, from that
  pin to the late gated registers of `u_pyramid.upper_word`, since its SRAM
  clock pins lead its registers by 41 ps at SS where the clock plan asks
  30. `make post-layout-checks`, and so `make signoff`, fail on it. The
  clock tree stage now puts the SRAM clock pins 29.0 ps ahead at SS on the
  placement's wire estimate (lane-plan-7); the top has not been laid out
  on that lane, so the check has not been run on it.
* The lane's layout on the mended flow (lane-plan-7) stops at its setup
  trim: 20 SLVT swaps took the routed lane from -13.4 to +1.8 ps at SS,
  short of the stage's 2 ps margin, and no swap on the worst path improves
  it further. It has no pending row, since it is a flow stage's own margin
  and not a limit.
* The lane's outline and fill, kept as planned (row `lane_floorplan`).
* The floorplan check's utilization: the scanned placement of lane-eco-6
  fills 52.0% of the outline, 0.02 points under the planned 54% within 2
  points, since synthesis of the repaired RTL gave 1,295 fewer cells. The
  check prints it as open (row `check_floorplan:utilization`).

Weaknesses found and not mended:

* The top's clock trunk has no non-default rule, and its wires run beside
  signal nets on M7: 14.6 fF of the upper half's 28.6 fF coupled to one
  signal net on top-route-12. Sign-off times no crosstalk. The coupling moved
  the lanes' arrival by up to 18 ps between two routes of one placement,
  which the clock trim stage corrects on the routed database. In a scratch
  route of top-route-13's tree with double spacing on the trunk's four
  nets (M4 to M7), the coupling of the wire to the tap fell from 24.2 to
  7.5 fF and the lanes' clock pins came 41 ps earlier at SS (record of the
  top's clock tree and routing); double width as well left 27 markers.
  The rule is not in the flow, since the tree stage's lane targets would
  have to be set again and the top run again.
* In the clock trim stage's session, OpenSTA's `report_arrival` read about
  half of a threshold-voltage swap's change until the timing was updated
  in full (553.1 against 561.1 ps after six swaps on top-route-13). The
  stages that swap cells now update the timing after each swap; why
  `report_arrival` reads a partial update was not read inside OpenSTA.
* top-route-15 ran its stages up to the final report with the flow at
  `7482eb6`, and its clock leaf stage alone afterwards, at `b74fb0e`. A
  build from scratch runs the same stages in the same order, but it has
  not been run.

Fresh clone: `make signoff` from a fresh clone last ran at commit `d41bee5` (release 1.2's flow without the
repairs), where it ended `signoff: signed off` in about 6.3 hours at 8
threads (record of the fresh-clone run in `runs/`). It has not been run on
release 1.3.
