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

![Top-level placement](runs/ltm_top_place.png)

The design is not signed off. It has been taken through placement at both
levels; the clock trees, routing, GDS and a whole sign-off run are not done
yet, and placed timing misses its target.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 4.2 Gpixel/s | 4.2418 Gpixel/s | bench `test=workload` |
| output against the model | bit-exact | 10 of 10 bench runs equal | bench, both levels |
| core clock, setup at SS | 943 ps, slack not negative | placed WNS -311.8 ps (lane), -277.8 ps (top) | lane-place-6, top-place-3 |
| placement gate | WNS no worse than -47 ps | missed at both levels | as above |
| cells, lane | 26,000 planned, 52,000 ceiling | 78,751 after synthesis | lane-place-6 |
| cells, top's own logic | 10,000 planned | 16,072 after synthesis, 15,029 placed | top-place-1, top-place-3 |
| SRAM macros | 80 | 80 (20 a lane) | lane-place-6 |
| lane utilization | 54% | 52.9% at placement (54.9% with scan flops, estimated) | lane-place-6 |
| lane outline | 1.5 times as tall as wide | 158.544 x 237.6 um | lane-place-6 |
| plain channels | at most 12 um | spine 11.988, centre channel 11.88, foot strip 11.88 um (floorplan check) | top-place-3 |
| top global routing | no overflow | overflow 5,298 at the foot of the spine | top-place-3 |
| routing layers | M1-M6 lane, M1-M7 top | set in the flow; lane pins checked on M4 | floorplan check |
| static IR drop | 1.5% a level | 1.8% in the lane, the flow's own estimate | lane-place-5 |
| insertion delay, skew | 595 / 714 ps, 100 ps | not built yet | |
| hold buffers | under 10% of cell area | not built yet | |
| SLVT share | at most 25% | 1.4% (lane), 0.1% (top) after placement | lane-place-6, top-place-3 |

## Layout

| directory | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the project's own models of `fakeram7_128x64` and `fakeregfile_128x64` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model (Python with NumPy) |
| `tests/` | the case generator, its generated cases in `tests/cases/`, and the floorplan check |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks for both levels |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review table, verification plan |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Python 3 with NumPy,
and the installed `signoff` command, which is the project's sign-off. Only
SIGNOFF PASS from `signoff` counts as signed off.

## Use

Make `build/` a link to a scratch folder, or let the flow create it.

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration: lock, design and bench checks of both levels, lane synthesis and placement, top synthesis, the early constraint checks of both levels and the floorplan check |
| `make bench` | lock, design and bench checks of both levels |
| `make cases` | regenerates `tests/cases/` from `tests/gen_cases.py` |
| `make lane-place`, `make top-place` | the flow through placement; each stage reruns only when its inputs' content changes |

CI takes about 25 minutes on 8 cores, most of it in the lane's synthesis and
placement.

## Status

Closed: the specification and interface, the review table, the reference
model, the full RTL at 8 bins, the testbench (all runs pass at both levels,
4.24 Gpixel/s), constraints for both modes that pass the early sign-off
checks at both levels, and placement of both levels on the planned
floorplans.

Open, each with its figure in `signoff/pending`:

* Placed setup slack misses the -47 ps gate at both levels. The lane's worst
  paths are the slicer's bin interpolation, a configuration compare in the
  pyramid and the splat accumulate; they need RTL changes.
* The lane is about three times its planned cell count, above the
  specification's ceiling, and BINS has not yet been set from the count
  (6 bins would come nearest).
* The top's global routing overflows at the foot of the spine, where all
  port wires meet a foot strip under 12 um tall; the fix changes the
  floorplan.
* The stream ports and the register bus outputs are not all registered at
  the foot (stream valid and ready reach the stripe's counters, and the raw
  resets gate the ready and valid outputs).
* Mutants do not run: the unmutated run on the RTL as Yosys reads it fails.
* Scan insertion, clock trees, routing, GDS, the lane's timing views from a
  routed database, the project's own scripts (scan shift, four-state
  simulation, flat timing, insertion delay and skew, hold-buffer area, SLVT
  share, channel widths) and a whole sign-off run.
