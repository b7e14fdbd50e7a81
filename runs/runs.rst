Runs
====

Every figure below is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
30 ps setup uncertainty and ideal clocks, as read from the stage's own
report. Placement slack is the flow's estimate from placement parasitics.
Hold figures come after the clock tree, with propagated clocks; the
detailed-routing and sign-off figures are in the records. The overflow of top-place-3 is from a
trial global route of the placed top.

=====================  ============  ========  ===========  ======  ========  ======  ==================
run                    stage         WNS (ps)  TNS (ns)     hold    overflow  DRC     area
=====================  ============  ========  ===========  ======  ========  ======  ==================
lane-place-1           global place  -460      not read     n/a     n/a       n/a     19,320 um2 synth
lane-place-2           placement     -288.3    -503.0       n/a     n/a       n/a     10,980 um2 cells
lane-place-5           placement     -297.8    -626.4       n/a     n/a       n/a     10,618 um2 cells
lane-place-6 (CI)      placement     -311.8    -681.6       n/a     n/a       n/a     10,628 um2 cells
top-place-1            placement     -272.4    -2.29        n/a     n/a       n/a     329.9 x 499.5 um die
top-place-2            placement     failed    n/a          n/a     n/a       n/a     density 0.35
top-place-3            placement     -277.8    -2.64        n/a     5,298     n/a     15,029 cells
lane-place-7           placement     -240.2    -190.6       n/a     n/a       n/a     78,009 cells synth
lane-place-8           placement     -198.5    -193.0       n/a     n/a       n/a     74,646 cells synth
lane-place-9           placement     -262.3    -207.3       n/a     n/a       n/a     74,646 cells synth
lane-place-10          placement     -141.0    -129.9       n/a     n/a       n/a     69,941 cells synth
lane-place-11          placement     -28.8     -0.16        n/a     n/a       n/a     72,106 cells synth
lane-reh-1 (no scan)   global route  -256.0    -246.4       +8.8    0         failed  20,418 um2
lane-route-1           global route  -284.0    -612.3       +10.0   0         n/a     21,206 um2
lane-route-1           routed        -238.9    -448.3       -6.1    0         21      56.9% util.
top-foot-0             global route  -1,442.5  not read     n/a     11,668    n/a     foot 11.88 um
top-foot-1             global route  -234.8    -1.14        n/a     0         n/a     foot 23.76 um
top-route-1            placement     -60.3     -0.09        n/a     n/a       n/a     15,995 cells synth
lane-route-2           placement     -18.5     -0.11        n/a     n/a       n/a     72,106 cells synth
lane-route-2           global route  -60.5     -2.07        n/a     0         n/a     20,975 um2
lane-route-2           routed        -36.4     -1.08        -2.1    0         5       56.2% util.
top-route-2            placement     +65.1     0            n/a     n/a       n/a     scratch, first views
top-route-2            global route  +7.0      0            -41.0   0         n/a     scratch, first views
top-route-2            routed, ECO   n/a       n/a          n/a     0         0       scratch, first views
top-route-3            routed, ECO   -31.6     -0.11        -5.9    0         0       22,511 cells
top-route-4            placement     +129.7    0            n/a     n/a       n/a     15,995 cells synth
top-route-4            routed, ECO   -12.3     -0.03        -2.9    0         0       23,473 cells
top-route-4            sign-off      +19.4     0            +9.0    0         0       both modes, 3 corners
lane-eco-1             ECO, routed   -35.2     -0.60        n/a     0         0       56% util., 903 cells changed
lane-eco-1             sign-off      -35.2     -0.64        -14.7   0         0       both modes, 3 corners
top-route-5            routed, ECO   -137      not read     n/a     0         n/a     2,315 cells changed
top-route-5            sign-off      -139.9    not read     -21.3   0         0       cut off in drc
top-route-6            routed, ECO   -17.8     -0.02        n/a     0         0       333 hold buffers
top-route-6            sign-off      +32.9     0            +7.5    0         0       no drc, gatesim
lane-eco-2             ECO, routed   -42.3     -0.50        n/a     0         0       1,286 cells changed
lane-eco-2             sign-off      -14.6     not read     -15.0   0         0       both modes, 3 corners
top-route-7            routed, ECO   -221.4    -0.93        n/a     0         0       scan_en free in flow
top-route-7            sign-off      +6.4      0            -17.4   0         n/a     no drc; shift hold
top-route-7            sign-off      +6.4      0            -17.4   0         0       whole run, drc sampled
lane-eco-3             ECO, routed   -2.7      not read     +10.0   0         0       1,630 cells changed
lane-eco-3             sign-off      -57.2     -0.43        -5.9    0         0       both modes, 3 corners
top-route-8            routed, ECO   -262.6    -1.09        n/a     0         0       scan_en free in flow
top-route-8            sign-off      -24.4     not read     +9.9    0         0       whole run, drc sampled
lane-eco-4             ECO round     -3.7      not read     +10.0   0         0       191 cells changed
lane-eco-4             sign-off      -20.3     -0.04        +8.4    0         0       both modes, 3 corners
top-route-9            routed, ECO   -149.5    -0.61        n/a     0         0       scan_en free in flow
top-route-9            sign-off      +54.6     0            +8.7    0         0       no drc in this run
lane-eco-5             clock tree    0.0       not read     +10.0   n/a       n/a     lane span 72 ps at SS
lane-eco-5             global route  -18.6     not read     n/a     0         n/a     new clock plan
lane-eco-5             routed        -16.4     not read     +0.5    0         6       extracted, before ECO
lane-eco-5             ECO, routed   +15.1     not read     +10.0   0         0       1,180 cells changed
lane-eco-5             ECO round     +7.9      not read     +10.0   0         0       90 cells changed
lane-eco-5             sign-off      +0.9      0            +9.7    0         0       SIGNOFF PASS
top-route-10           clock tree    -179.6    not read     +10.0   n/a       n/a     scan_en free in flow
top-route-10           routed, ECO   -131.8    not read     +11.5   0         0       ECO at FF, then SS
top-route-10           sign-off      -54.9     -0.09        -6.9    0         0       scan_in into lanes
top-route-11           global route  -81.6     not read     +10.0   0         n/a     scan_en free in flow
top-route-11           routed, ECO   +15.5     not read     +11.4   0         0       ECO at FF (20 ps), then SS
top-route-11           sign-off      +15.6     0            +2.1    0         0       SIGNOFF PASS
top-route-12           global route  -63.2     not read     +10.3   0         n/a     scan_en free in flow
top-route-12           routed, ECO   +12.1     not read     +27.8   0         0       ECO at FF (20 ps), then SS
top-route-12           sign-off      +9.3      0            +13.4   0         0       SIGNOFF PASS, release 1.0
top-route-13           global route  -71.0     not read     n/a     0         n/a     scan_en free in flow
top-route-13           routed, ECO   +31.1     not read     +41.3   0         0       ECO at FF (20 ps), then SS
top-route-13           sign-off      n/a       n/a          n/a     0         n/a     stopped in drc
top-route-13           clock trim    n/a       n/a          n/a     0         0       7 cells swapped in Vt
top-route-13           sign-off      +28.4     0            +12.2   0         0       SIGNOFF PASS, release 1.1
top-route-14           clock trim    n/a       n/a          n/a     0         0       5 cells, timed again
top-route-14           sign-off      +28.4     0            +12.2   0         0       SIGNOFF PASS, release 1.2
lane-eco-6             placement     -114.5    -3.37        n/a     n/a       n/a     70,791 cells synth
lane-eco-6             clock tree    -1.5      not read     +10.0   n/a       n/a     SRAM root rounded down
lane-eco-6             global route  -5.8      -0.01        +10.0   0         n/a     476 hold buffers
lane-eco-6             ECO, routed   +15.2     not read     +1.7    0         0       624 cells changed
lane-eco-6             ECO round     +5.1      not read     +3.6    0         0       107 cells changed
lane-eco-6             sign-off      -11.1     -0.04        +4.3    0         0       5 ends miss setup
lane-trim-6            setup trim    +2.4      not read     +4.3    0         0       6 cells to SLVT
lane-trim-6            sign-off      +2.4      0            +4.3    0         0       SIGNOFF PASS
top-route-15           placement     +16.3     not read     n/a     n/a       n/a     on lane-trim-6 views
top-route-15           clock tree    -65.5     not read     +10.0   n/a       n/a     1,212 hold buffers
top-route-15           routed, ECO   +50.4     not read     +38.9   0         0       ECO at FF, then SS
top-route-15           sign-off      n/a       n/a          n/a     0         n/a     clock slew, stopped
top-route-15           clock leaf    n/a       n/a          n/a     0         0       1 register moved
top-route-15           sign-off      +52.9     0            +10.9   0         0       SIGNOFF PASS
lane-plan-7            clock tree    -1.5      not read     +10.0   n/a       n/a     SRAM root 5 stages, 3 SLVT
lane-plan-7            global route  -7.7      -0.08        n/a     0         n/a     37 hold buffers
lane-plan-7            routed        -8.4      not read     -0.9    0         6       extracted, before ECO
lane-plan-7            ECO, routed   +15.0     not read     +5.1    0         0       665 cells changed
lane-plan-7            ECO round     +6.5      not read     +3.3    0         0       71 cells changed
lane-plan-7            setup trim    +1.8      not read     n/a     0         0       19 cells to SLVT, margin 1.5 ps
lane-plan-7            sign-off      +1.8      0            +5.5    0         0       SIGNOFF PASS
top-route-16           placement     +14.9     not read     n/a     n/a       n/a     on lane-plan-7 views
top-route-16           clock tree    -66.8     not read     +10.0   n/a       n/a     1,197 hold buffers
top-route-16           global route  -28.9     -0.10        n/a     0         n/a     18 hold buffers
top-route-16           routed, ECO   +46.3     not read     +33.2   0         0       ECO at FF, then SS
top-route-16           clock trim    n/a       n/a          n/a     0         0       no cell swapped
top-route-16           clock leaf    n/a       n/a          n/a     0         0       no register moved
top-route-16           sign-off      +41.2     0            +17.7   0         0       SIGNOFF PASS
=====================  ============  ========  ===========  ======  ========  ======  ==================

Records:

* Lane first synthesis and the choice of BINS
* Lane placement
* Lane clock tree and routing, with the lane's routed-database ECO
* Top placement
* Top foot strip
* Top clock tree and routing, with the top's routed-database ECO
* Clock structure of both levels
* RTL integration on the top-level testbench
* Fresh-clone run of make signoff
* Repair layout: lane-eco-6, lane-trim-6 and top-route-15
* Clock lead layout: lane-plan-7 and top-route-16

The placement pictures are drawn by ``flow/picture.tcl`` and
``flow/picture.py`` from each run's placed database (macros red, cells blue,
taps grey, signal pins green). The layout pictures of the routed levels,
``ltm_lane_layout.png`` (lane-trim-6) and ``ltm_top_layout.png``
(top-route-15), are drawn by ``make pictures`` from each level's final GDS
(``flow/layout_picture.py``).
