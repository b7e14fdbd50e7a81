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

![Routed top (top-route-14)](runs/ltm_top_layout.png)

The picture is drawn from the final GDS of top-route-14, with the four
lanes of lane-eco-5 merged and framed in white. SRAM macros are lavender,
power straps orange, M2 and M3 signal wires blue and M4 to M7 signal wires
cyan. The spine, the center channel and the foot strip, which hold the
top's own logic, are brown. `runs/ltm_lane_layout.png` shows the lane alone.

The tree holds repairs made after release 1.2, which are not yet signed
off at both levels. The lane keeps a frame whose first pixel waits for
output room inside that frame, so a later commit no longer reaches it and
`FRAME_ACTIVE` reads 1 while it waits. `COMMIT_PENDING` reads 1 in the
cycle in which a held commit is carried out. The SRAM macros' hold checks
take the 10% derate of their setup checks, and the lane's minimum input
delay is -10 ps, taken from the clock placement as built. Both levels are
being laid out again with them, as lane-eco-6 and top-route-15 (record of
the repair layout in `runs/`). The sign-off of lane-eco-6 misses setup at
SS by 11.1 ps on five endpoints, with hold met at every corner (+4.3 ps at
FF), so the lane needs one more routed-database ECO. The top has not been
laid out on it. Until both levels are signed off, release 1.2 is the last
layout signed off at both levels, and it holds none of these repairs.

Release 1.2 is the commit tagged `v1.2`. Its sign-off runs ran at commit
`a436618` (top) and `f5071bc` (lane), and the commits between those and
the tag change only documents, records, the generated tables and the
Makefile's run name. Both its levels are signed off: the whole sign-off runs with `--record` end SIGNOFF
PASS for the lane, lane-eco-5, and for the top, top-route-14, which holds
four copies of it, `levels` included, and `signoff run
signoff/ltm_top.toml --release` on the same databases ends SIGNOFF PASS
with the release bars (30 passed). The flat timing of the assembly passes
at SS and FF in both modes, and so does every own check, clock insertion
and skew included. One item stays open in `signoff/pending`: the lane
outline kept as planned. `make signoff` from a fresh clone ends signed
off (see Status).

Release 1.1 (tag `v1.1`, top-route-13) differs in the clock trim stage
alone: its readings after a swap were stale, so it put six of the
divider's pad stages in LVT where four reach its bound. It passed every
check too. Release 1.0 (tag `v1.0`, top-route-12) differs also in the
top's clock tree stage and had no clock trim stage; its one miss was the
register-clock divider 11.1 ps before the core clock's window at FF.

## Targets and measured results

The table gives the figures of release 1.2. Those of the repair layout
are in its record in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 4.2 Gpixel/s | 4.2418 Gpixel/s | sign-off of lane-eco-5 and top-route-14, bench `test=workload` |
| output against the model | bit-exact | 11 of 11 bench runs equal, both levels | sign-off of lane-eco-5 and top-route-14 |
| coverage | 90% of lines and branches | top 99.887% / 100%, lane 99.858% / 100% | sign-off of lane-eco-5 and top-route-14 |
| mutants | 26 of 30, 14 of 20 in control | lane 29 of 30, 18 of 20; top 26 of 30, 19 of 20 | sign-off of lane-eco-5 and top-route-14 |
| no unknown control output after reset | none | 0 cycles in 3,453 | `make xcheck` at `d41bee5` (fresh-clone `make signoff`) |
| placement gate | WNS no worse than -47 ps | lane -18.5 ps, top +129.7 ps | lane-route-2, top-route-4 |
| setup at SS, routed | slack not negative | lane +0.9 ps; top +28.4 ps | sign-off of lane-eco-5 and top-route-14 |
| hold, routed | slack not negative | lane +9.7 ps at FF, both modes; top +12.2 ps (FF, both modes) | sign-off of lane-eco-5 and top-route-14 |
| flat timing of the assembly | slack not negative | setup +0.9 ps at SS, hold +9.7 ps at FF, both modes | own check, top-route-14 with lane-eco-5 |
| gate-level simulation | every run on both netlists | lane 22 of 22; top 22 of 22 | sign-off of lane-eco-5 and top-route-14 |
| routing and LVS | no marker, no short | both levels clean, LVS passes; drc passes at both levels | sign-off of lane-eco-5 and top-route-14 |
| cells, lane | 26,000 estimated, 72,000 planned | 72,086 after synthesis, 66,953 logic cells in sign-off's size check (at most 78,000) | sign-off of lane-eco-5 |
| cells, top's own logic | 10,000 estimated, 16,000 planned | 15,991 after synthesis, 13,760 logic cells in sign-off's size check (at most 30,000) | sign-off of top-route-14 |
| SRAM macros | 80 | 80 (20 a lane) | lane-route-2 |
| lane utilization | 54% | 55.09% of the outline routed (own check passes) | lane-eco-5 |
| lane outline | 1.5 times as tall as wide | 158.544 x 237.6 um | floorplan check |
| plain channels | at most 12 um | lane and top within limits; foot strip 23.78 um holds logic | own check, lane-eco-5 and top-route-14 |
| scan chains | 4 a lane, 2 in the top | lane 4 chains of 10,807 flops in all, top 2 of 3,225; all 18 shift | scan stage, `make scan-shift` on lane-eco-5 and top-route-14 (fresh-clone `make signoff` at `d41bee5`) |
| insertion delay, skew | 595 / 714 ps, 100 ps | SS: core clock 554.0 to 634.2 ps, mean 593.7 ps, skew 80.2 ps; register clock 734.4 to 744.0 ps, skew 9.6 ps. FF: core skew 55.6 ps, every sink within 50 ps of the mean | own check, top-route-14 with lane-eco-5 |
| port register skew | 5% of the period | lane 29.3 ps against 47 ps (0 of 491 over); top 12.3 ps | sign-off of lane-eco-5 and top-route-14 |
| hold buffers | under 10% of cell area | lane 5.11%, top 8.26% | own check, lane-eco-5 and top-route-14 |
| SLVT share | at most 25% | lane 1.16%, top 0.50% | own check, lane-eco-5 and top-route-14 |
| static IR drop | 1.5% a level | top 1.2173% (VSS), lane 0.4904% (VSS) | sign-off of top-route-14 and lane-eco-5 |
| power | none | lane 155.9 mW, top 632.8 mW | sign-off of lane-eco-5 and top-route-14 |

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
| `make post-layout-checks` | flat timing, clock insertion and skew, hold-buffer area, SLVT share, utilization and channels, on what sign-off wrote for each level |

CI (`.ci/run` in a fresh clone with an empty HOME) passed in 14.2 minutes
in its last local run, at commit `b8e0d50`, with no layout run beside it.
`make ci` runs the RTL checks of both levels (lock, design, bench, mutants
and coverage) side by side and beside the flow stages. That run met the
20-minute aim; an earlier one, beside the lane's ECO, took 29.1 minutes. The testbench's 12 runs take 25.1 s of
simulation at the top (the bench check's figure at `4b2ef03`).

## Status

Closed: the specification and interface, the review table, the reference
model, the full RTL at 8 bins (frozen), the testbench with coverage above
90% at both levels and the mutant bars at both levels, the four-state check,
the scan stage and its shift simulation, constraints for both modes with
the specification's proof for the one functional-mode scan exception,
placement of both levels within the gate, the lane's clock tree to the
clock plan, the top's own clock trunk with padded core and register clocks,
routing and GDS of both levels, the routed-database ECO rounds of both
levels, gate-level simulation of both levels' netlists, the sign-off of
both levels for release 1.2 (SIGNOFF PASS, lane-eco-5 and top-route-14), the flat timing of
the assembly, the hand-off views, and the planned cell counts, which the
specification sets at the synthesized sizes of both levels.

Open: the repair layout. lane-eco-6 misses setup at SS by 11.1 ps on five
endpoints in its sign-off, and top-route-15, its sign-off, the flat timing
and the own checks have not run on the repairs.

Open, with its figure in `signoff/pending`:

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
  stage now updates the timing after each swap and stops when its readings
  differ from a full update; why `report_arrival` reads a partial update
  was not read inside OpenSTA.

Fresh clone: `make signoff` from a fresh clone, with an empty `build/`, ended
`signoff: signed off` at commit `d41bee5`: both sign-off runs SIGNOFF PASS,
every own check, the scan shift simulation of all 18 chains and the
four-state check pass. It ran in four invocations that each took up the
finished stages; run undisturbed its stages take about 6.3 hours at 8
threads here (lane 3.8 hours, top 65 minutes, sign-off steps 83 minutes).
Every stage wrote the same log as the build that made lane-eco-5 and
top-route-14, and the top's final database is the same byte for byte
(record of the fresh-clone run in `runs/`).
