Runs
====

Every figure below is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
30 ps setup uncertainty and ideal clocks, as read from the stage's own
report. Placement slack is the flow's estimate from placement parasitics.
Hold, DRC and final overflow figures come only after the clock tree and
routing, which no run has reached yet. The overflow of top-place-3 is from a
trial global route of the placed top.

=====================  ============  ========  ===========  ======  ========  =====  ==================
run                    stage         WNS (ps)  TNS (ns)     hold    overflow  DRC    area
=====================  ============  ========  ===========  ======  ========  =====  ==================
lane-place-1           global place  -460      not read     n/a     n/a       n/a    19,320 um2 synth
lane-place-2           placement     -288.3    -503.0       n/a     n/a       n/a    10,980 um2 cells
lane-place-5           placement     -297.8    -626.4       n/a     n/a       n/a    10,618 um2 cells
lane-place-6 (CI)      placement     -311.8    -681.6       n/a     n/a       n/a    10,628 um2 cells
top-place-1            placement     -272.4    -2.29        n/a     n/a       n/a    329.9 x 499.5 um die
top-place-2            placement     failed    n/a          n/a     n/a       n/a    density 0.35
top-place-3            placement     -277.8    -2.64        n/a     5,298     n/a    15,029 cells
=====================  ============  ========  ===========  ======  ========  =====  ==================

Records:

* Lane first synthesis and the choice of BINS
* Lane placement
* Top placement
* RTL integration on the top-level testbench

The pictures are drawn by ``flow/picture.tcl`` and ``flow/picture.py``
from each run's placed database (macros red, cells blue, taps grey, signal
pins green).
