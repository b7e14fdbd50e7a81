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

![Routed top (top-route-4)](runs/ltm_top_route.png)

The design is not signed off. The RTL is frozen (runs record RTL freeze).
Both levels are routed to GDS from the frozen RTL: the lane in lane-route-2
and the top, with four copies of that lane, in top-route-4. The lane's
whole sign-off run ends SIGNOFF OPEN (23 groups passed; routing, slack,
clocks and electrical open). The top's whole sign-off run fails on items
that are listed in `signoff/pending` with their figures (the lane abstract
in its layout, slews on five pins, the synthesized netlist's gate-level runs
from a random start) and on shift-mode constraint items that were mended
after it and passed in a run of those groups alone.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 4.2 Gpixel/s | 4.2418 Gpixel/s | bench `test=workload` |
| output against the model | bit-exact | 11 of 11 bench runs equal, both levels | bench |
| coverage | 90% of lines and branches | top 99.9% / 100%, lane 99.9% / 100% | `--only coverage` at `5532895` |
| mutants | 26 of 30, 14 of 20 in control | lane passes both; top 26 of 30, 17 of 20 | `--only mutants` |
| no unknown control output after reset | none | 0 cycles in three release orders | `tests/xcheck.sh` |
| placement gate | WNS no worse than -47 ps | lane -18.5 ps, top +129.7 ps | lane-route-2, top-route-4 |
| setup at SS, routed | slack not negative | lane -36.4 ps (50 of 23,406 endpoints); top met in both modes | sign-off of lane-route-2 and top-route-4 |
| hold, routed | slack not negative | lane -2.1 ps at SS, -24.1 ps in shift; top met | sign-off |
| flat timing of the assembly | slack not negative | setup met inside, -94.4 ps on input ports; hold -4.2 ps at FF | own check, top-route-4 |
| gate-level simulation | every run on both netlists | lane 22 of 22; top 11 of 22 (synthesized netlist fails from a random start) | sign-off |
| routing and LVS | no marker, no short | lane five M3 spacing markers, LVS passes; top clean | sign-off |
| cells, lane | 26,000 planned, 52,000 ceiling | 72,106 after synthesis | lane-route-2 |
| cells, top's own logic | 10,000 planned | 15,995 after synthesis | top-route-4 |
| SRAM macros | 80 | 80 (20 a lane) | lane-route-2 |
| lane utilization | 54% | 52.3% after scan, 55.68% routed (own check passes) | lane-route-2 |
| lane outline | 1.5 times as tall as wide | 158.544 x 237.6 um | floorplan check |
| plain channels | at most 12 um | lane and top within limits; foot strip 23.78 um holds logic | own check |
| scan chains | 4 a lane, 2 in the top | lane 4 of 2,701 or 2,702 flops; top 2,094 and 1,131; all 18 shift | scan stage, `make scan-shift` |
| insertion delay, skew | 595 / 714 ps, 100 ps | register clock 699 ps, skew 14 ps; core clock skew 657 ps (lanes 514 to 704, top flops 502, divider 47) | own check, top-route-4 |
| port register skew (lane) | 5% of the period | 76.7 ps against 47 ps | sign-off of lane-route-2 |
| hold buffers | under 10% of cell area | lane 6.95%, top 7.37% | own check |
| SLVT share | at most 25% | lane 2.50%, top 0.25% | own check |
| static IR drop | 1.5% a level | passes at both levels | sign-off |
| power | none | lane 155.8 mW | sign-off of lane-route-2 |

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
| `make ci` | the test command of continuous integration: lock, design, bench and mutant checks of both levels, lane synthesis and placement, top synthesis, the early constraint checks of both levels and the floorplan check |
| `make bench` | lock, design and bench checks of both levels |
| `make cases` | regenerates `tests/cases/` from `tests/gen_cases.py` |
| `make lane-place`, `make top-place` | the flow through placement; each stage reruns only when its inputs' content changes |
| `make lane-views` | the lane through scan, clock tree, routing, GDS and its three timing views |
| `make top-final` | the top through scan, clock tree, routing, the routed-database ECO stage and GDS |
| `make xcheck` | the four-state reset check |
| `make scan-shift` | the scan shift simulation of both levels |
| `make post-layout-checks` | flat timing, clock insertion and skew, hold-buffer area, SLVT share, utilization and channels, on what sign-off wrote for each level |

CI took 41 minutes on 8 cores in its last local run (before the floorplan check moved behind the lane's scan stage), above the 20-minute
aim: the lane's synthesis and placement and the top's mutant check take
most of it.

## Status

Closed: the specification and interface, the review table, the reference
model, the full RTL at 8 bins (frozen), the testbench with coverage above
90% at both levels and the mutant bars at both levels, the four-state check,
the scan stage and its shift simulation, constraints for both modes,
placement of both levels within the gate, the top's own clock trunk with
padded core and register clocks, and routing and GDS of both levels.

Open, each with its figure in `signoff/pending`:

* Lane timing: setup -36.4 ps at SS on 50 endpoints and hold misses of a
  few ps (24 ps in shift). The lane has no routed-database ECO yet; the top
  has one (`flow/eco.tcl`).
* Lane clocks: port registers up to 76.7 ps from the mean arrival, and 31
  clock pins with too much slew, left by the script that moves late port
  registers up the tree.
* Slews over 0.32 ns on 43 lane pins and five top pins, and five M3 spacing
  markers in the lane.
* The core clock's insertion window and skew across partitions: the lanes'
  own trees spread 190 ps, and the top's flops sit about 100 ps before the
  lanes' mean.
* Flat timing: hold 4.2 ps short at FF from the top's exchange stations into
  the lanes.
* The top's layout carries the placed lane's abstract; the flow now
  floorplans it on the routed one, which the next top run will use.
* The synthesized top netlist's gate-level runs fail from a random initial
  state at time 0.
* The cell counts are far above the plan at both levels; BINS stays 8, as
  the requirements fix.
