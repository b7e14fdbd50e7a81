Runs
====

Every figure below is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
30 ps setup uncertainty and ideal clocks, as read from the stage's own
report. Placement slack is the flow's estimate from placement parasitics.
Hold, overflow and DRC figures come only after the clock tree and routing,
which no run has reached yet.

=====================  ============  ========  ===========  ======  ========  =====  ==================
run                    stage         WNS (ps)  TNS (ns)     hold    overflow  DRC    area
=====================  ============  ========  ===========  ======  ========  =====  ==================
lane-place-1           placement     -460      not read     n/a     n/a       n/a    19,320 um2 synth
lane-place-5           placement     -297.8    -626.4       n/a     n/a       n/a    not read
lane-place-6 (CI)      placement     -311.8    -681.6       n/a     n/a       n/a    10,628 um2 cells
top-place-1            placement     -272.4    -2.29        n/a     n/a       n/a    329.9 x 499.5 um die
=====================  ============  ========  ===========  ======  ========  =====  ==================

Records:

* Lane first synthesis and the choice of BINS
* Lane placement
* Top placement
* RTL integration on the top-level testbench

The pictures are drawn by ``flow/picture.tcl`` and ``flow/picture.py``
from each run's placed database (macros red, cells blue, taps grey, signal
pins green).
