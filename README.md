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

![Routed top (top-route-7)](runs/ltm_top_route.png)

The design is not signed off. The RTL is frozen (runs record RTL freeze).
Both levels are routed to GDS from the frozen RTL. The lane was routed in
lane-route-2 and mended by a routed-database ECO in lane-eco-3; its whole
sign-off run ends SIGNOFF OPEN with 25 groups passed and slack and clocks
open, each with a row in `signoff/pending`. The last routed top,
top-route-7, holds four copies of lane-eco-2; its whole sign-off run ends
SIGNOFF FAIL with 26 groups passed, on the record (its recorded figures are
older), with slack (hold in shift mode at FF, -17.4 ps on 9 endpoints),
electrical (slew on one pin) and levels open. The committed flow builds
the top on lane-eco-3, with ECO settings for both of the top's misses; that
top has not been routed yet.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 4.2 Gpixel/s | 4.2418 Gpixel/s | bench `test=workload` |
| output against the model | bit-exact | 11 of 11 bench runs equal, both levels | bench |
| coverage | 90% of lines and branches | top 99.9% / 100%, lane 99.9% / 100% | `--only coverage` at `5532895` |
| mutants | 26 of 30, 14 of 20 in control | lane passes both; top 26 of 30, 19 of 20 | `--only mutants` after the finisher tests |
| no unknown control output after reset | none | 0 cycles in three release orders | `tests/xcheck.sh` |
| placement gate | WNS no worse than -47 ps | lane -18.5 ps, top +129.7 ps | lane-route-2, top-route-4 |
| setup at SS, routed | slack not negative | lane -57.2 ps (57 of 23,406 endpoints); top +6.4 ps | sign-off of lane-eco-3 and top-route-7 |
| hold, routed | slack not negative | lane -5.9 ps at SS, -4.1 ps at TT, -4.3 ps at FF in both modes; top +9.8 ps at FF (functional), -17.4 ps at FF (shift) | sign-off of lane-eco-3 and top-route-7 |
| flat timing of the assembly | slack not negative | setup -14.6 ps at SS, hold -6.7 ps at SS (functional) and -17.4 ps at FF (shift), the same paths as the levels' own sign-off | own check, top-route-7 with lane-eco-2 |
| gate-level simulation | every run on both netlists | lane 22 of 22; top 22 of 22 | sign-off of lane-eco-3 and top-route-7 |
| routing and LVS | no marker, no short | both levels clean, LVS passes, drc passes | sign-off of lane-eco-3 and top-route-7 |
| cells, lane | 26,000 planned, 52,000 ceiling | 72,106 after synthesis | lane-route-2 |
| cells, top's own logic | 10,000 planned | 15,995 after synthesis | top-route-4 |
| SRAM macros | 80 | 80 (20 a lane) | lane-route-2 |
| lane utilization | 54% | 52.3% after scan, 55.88% routed (own check passes) | lane-eco-2 |
| lane outline | 1.5 times as tall as wide | 158.544 x 237.6 um | floorplan check |
| plain channels | at most 12 um | lane and top within limits; foot strip 23.78 um holds logic | own check |
| scan chains | 4 a lane, 2 in the top | lane 4 of 2,701 or 2,702 flops; top 2,094 and 1,131; all 18 shift | scan stage, `make scan-shift` |
| insertion delay, skew | 595 / 714 ps, 100 ps | core clock mean 598.4 ps, skew 654.5 ps (divider 45.9 ps to lane SRAM clocks 700.4 ps); register clock 705.9 ps, skew 10.5 ps | own check, top-route-7 |
| port register skew (lane) | 5% of the period | 57.3 ps against 47 ps (90 of 491 registers) | sign-off of lane-eco-3 |
| hold buffers | under 10% of cell area | lane 7.55% (lane-eco-2), top 3.74% (top-route-7) | own check |
| SLVT share | at most 25% | lane 2.47% (lane-eco-2), top 0.44% (top-route-7) | own check |
| static IR drop | 1.5% a level | passes at both levels | sign-off |
| power | none | lane 155.8 mW, top 632.5 mW | sign-off of lane-eco-2 and top-route-7 |

## Layout

| directory | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the project's own models of `fakeram7_128x64` and `fakeregfile_128x64` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model (Python with NumPy) |
| `tests/` | the case generator with its generated cases in `tests/cases/`, the floorplan check, the four-state check, the scan shift simulation and the post-layout checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks for both levels, including the scan stage |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review table, verification plan |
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
| `make lane-eco` | the lane through scan, clock tree, routing and the routed-database ECO stage |
| `make lane-views` | the lane through fill, GDS and its three timing views |
| `make top-final` | the top through scan, clock tree, routing, the routed-database ECO stage and GDS |
| `make xcheck` | the four-state reset check |
| `make scan-shift` | the scan shift simulation of both levels |
| `make post-layout-checks` | flat timing, clock insertion and skew, hold-buffer area, SLVT share, utilization and channels, on what sign-off wrote for each level |

CI (`.ci/run` in a fresh clone with an empty HOME) passed in 21.5 minutes
in its last local run, at commit `7388e71`, at a lower priority beside the
lane's flow at 8 threads. `make ci` runs the RTL checks of both levels
beside the flow stages; the top's mutant check (14 minutes) and the lane's
synthesis and placement are most of it, so the 20-minute aim is nearly
met.

## Status

Closed: the specification and interface, the review table, the reference
model, the full RTL at 8 bins (frozen), the testbench with coverage above
90% at both levels and the mutant bars at both levels, the four-state check,
the scan stage and its shift simulation, constraints for both modes,
placement of both levels within the gate, the top's own clock trunk with
padded core and register clocks, routing and GDS of both levels, the
lane's routed-database ECO, and gate-level simulation of both levels' netlists.

Open, each with its figure in `signoff/pending`:

* Lane timing (lane-eco-3): setup -57.2 ps at SS on 57 endpoints, the
  worst at the inputs of late port registers, where the ECO's hold buffers
  for the shift mode add more delay than its session reads, since its new
  nets have no wires; hold -4.1 to -5.9 ps on a few scan links in both
  modes.
* Lane clocks (lane-eco-3): port registers up to 57.3 ps from the mean
  arrival at SS (90 of 491). Every port register is on the ungated tree,
  and four gated branches sit about 90 ps earlier and pull the mean down.
  The branches have to be balanced in the clock tree stage; clock slew
  passes.
* Top hold in shift mode (top-route-7): -17.4 ps at FF on 9 paths from the
  register block into the configuration broadcast; the flow repairs hold on
  the functional constraints only.
* Top slew (top-route-7): one pin at 0.3445 ns against 0.32 ns at SS.
* The top on lane-eco-3, with the ECO's new hold and slew settings, was
  not routed: its flow was stopped in the ECO's detailed route.
* The bench's runs took 56 to 65 s together beside layout runs, over the
  40 s that the requirements allow.
* The core clock's insertion window and skew across partitions: the top's
  flops now sit near the plan's mean, but the divider is clocked at the
  port and the lanes' SRAM clocks reach 700 ps (skew 654.5 ps at SS).
* Flat timing (top-route-7 with lane-eco-2): the misses are the levels' own
  (the lane's setup and hold, the top's shift-mode hold); the port-path
  misses of top-route-6 are gone.
* The cell counts are far above the plan at both levels; BINS stays 8, as
  the requirements fix.
