Design review
=============

The plan was read against the requirements by readers who had no part in
writing it, each looking for faults they could show with a concrete case.
The table keeps each finding, the fix taken into the specification, and the
test or run that covers it. A row whose test has not yet landed says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At the first frame end lane 0 waits for a west column and lane 3 for
       an east column that nothing sends, so input ready stays low for good.
     - high
     - ``ltm_xchg`` loops lane 0's west output into its own west input and
       lane 3's east output into its own east input.
     - bench runs ``workload`` (three 1,024-wide frames back to back) and
       ``frames``, compared with the model: pass
   * - R2
     - The AXI4-Lite ports are timed on an internal divided clock whose
       phase no port shows, so a master one core cycle out of phase has no
       budget.
     - high
     - Output ``reg_clk_phase`` marks the register-clock edges, and the
       master uses only those.
     - bench: every register access aligned by ``reg_clk_phase``, every run:
       pass; sign-off's sdc group, which checks the port delays of both
       modes at three corners: passes at both levels (lane-plan-7 and
       top-route-16)
   * - R3
     - With both resets asserted in a four-state simulation the divider
       starts at X, the register clock is X and never clears.
     - high
     - Both resets synchronized on the core clock; the divider is cleared
       only after both have been asserted for several core cycles; the
       register reset is retimed by one register-clock flop.
     - bench runs ``resets`` and ``sweep`` (16-cycle resets alone and
       together, from random states, at every cycle of a copy): pass;
       four-state Icarus check (``make xcheck``): pass, 0 cycles with an
       unknown control output over 3,453 cycles with both resets, a frame
       and a release of each domain's reset after it
   * - R4
     - At W = 1,024 every line store is full, and row ``n`` overwrites row
       ``n - 6`` before the collapse has read it.
     - high
     - Each store is read ahead of its overwrite into a small word buffer.
     - bench run ``workload`` (W = 1,024) against the model: pass
   * - R5
     - A one-pixel highlight 40,000 above a flat field gives a detail of
       37,500, which a signed 16-bit store would wrap.
     - medium
     - Stores hold only the unsigned Gaussian rows, and the bands are formed
       at the collapse point in 17 bits.
     - bench run ``frames``, impulse after a core reset: pass
   * - R6
     - A configuration copy that overlaps the last rows of a frame, or a
       register write or reset during the copy, mixes two sets in one frame.
     - medium
     - The copy runs only between frames with input ready held low; a
       register reset restarts it.
     - bench run ``config``: mid-frame and boundary commits, register reset
       during the copy: pass
   * - R7
     - At W = 8 every pixel is a column step and needs two gain-bank reads
       a cycle; widths and heights that are not whole cells give fractional
       cells.
     - medium
     - W from 32 to 1,024 in steps of 8, H from 16 to 2,560 in steps of 16;
       a commit outside this range is rejected with SLVERR.
     - bench runs ``frames`` and ``workload`` at full rate, ``config`` with
       seven rejected commits: pass
   * - R8
     - An odd BINS leaves half a gain bank; 10 or 12 bins make a grid
       column taller than the lane; 6 bins drop the utilization.
     - high
     - BINS even, gain banks BINS/2, BINS chosen after the first synthesis.
     - BINS held at 8 by the requirements' grid of 8 bins (runs record of
       the first synthesis); lane placed at 8 bins at 50.4% utilization
       before scan (lane-place-11) on the 158.544 by 237.6 um outline
   * - R9
     - The first slicer window of a frame is prefetched before the finisher
       has written that frame's gains, so row 0 uses stale gains.
     - medium
     - No prefetch on a frame's last line; the first window is loaded after
       the finisher.
     - bench runs ``frames`` and ``workload``, consecutive frames with
       changing content and the second frame after reset: pass
   * - R10
     - The pixels on either side of a stripe border take gains from two
       cells without interpolating, a seam at three places in every frame.
     - medium
     - Every lane sends the gains of its columns 0 and 7 to its neighbours
       at each row-pair change; the slicer interpolates across the border.
     - bench run ``frames``, gradient with rising noise across the four
       stripes: pass
   * - R11
     - A 24 um spine that carries only wires is a plain channel twice the
       12 um limit.
     - high
     - Spine and centre channel 12 um, a foot strip for the port flops.
     - floorplan check on the placed top: spine 11.988 um and centre
       channel 11.88 um pass (top-foot-1); the foot strip is 23.76 um,
       because at 11.88 um its global route overflowed by 11,668
       (runs record of the top foot strip). The own channel check passes
       on the routed top (top-route-4) and lane (lane-route-2), and again
       on top-route-16 and lane-plan-7
   * - R12
     - A macro clock offset set at the slow corner shrinks at the fast one
       and leaves about 2,000 SRAM inputs per lane short of hold.
     - medium
     - Offsets set for the fast corner; HB1xp67 freed for hold.
     - lane-route-2: about 8,590 hold buffers after the tree and 492 at
       global routing; the own hold-buffer area check passes at 6.95% of
       the lane's logic cell area (7.37% at the top, top-route-4). Routed
       hold at FF misses by 1.3 ps in the lane alone. After the lane's
       routed-database ECO (lane-eco-1, 888 more hold buffers) the check
       passes at 7.37% and hold at FF misses by 14.7 ps on scan links next
       to moved clock pins; the top's check fails at 11.82% (top-route-6).
       In lane-eco-2 (538 ECO hold buffers) the lane's check passes at
       7.55% and functional hold at FF misses by 3.1 ps; with the top's
       flops padded to the plan's insertion (top-route-7) the top's check
       passes at 3.74%. In lane-eco-4 the lane's check passes at 7.77% and the
       top's (top-route-9) at 3.78%, with hold met at every corner. With
       the lane's SRAM clock pins on a tree of their own (lane-eco-5) the
       lane's check passes at 5.11% with hold met at every corner in its
       sign-off, and the top's (top-route-10) at 3.11%. With 20 ps of hold
       margin in the top's FF round the top's check passes at 8.26%
       (top-route-14), hold met at every corner. With the SRAM hold
       derate, lane-trim-6 passes at 4.71% and top-route-15 at 8.65%, hold
       met at every corner in both sign-off runs. With the SRAM clock root
       trimmed onto its target, lane-plan-7 passes at 4.95% and
       top-route-16 at 8.48%, hold met at every corner in both sign-off
       runs
   * - R13
     - The later register-clock insertion makes every core-to-register path
       hold-critical, and lane clocks run late against padded stations.
     - medium
     - Few core-to-register bits, launched by phase-enabled flops; stations
       into lanes clocked late, from lanes early.
     - flat timing at FF with extracted parasitics (top-route-4 with
       lane-route-2): hold misses of up to 4.2 ps on 40 paths from the
       top's exchange stations into the lanes, so the finding stands open.
       With top-route-6 and lane-eco-1 the flat hold misses reach 44.4 ps
       at FF, and the worst listed paths all end at output ports.
       With top-route-7 and lane-eco-2 (top flops at 600 ps, register
       clock at 706 ps at SS) flat timing misses functional hold by 3.1 ps
       at FF inside the lanes, as the lane alone does, and shift-mode hold
       by 17.4 ps at FF from the register block into ``u_cfg_bcast``, as
       the top's own sign-off does. With top-route-9 and lane-eco-4 flat
       hold is met in both modes (+1.2 ps at FF); the finding is met by
       that run. With top-route-10 and lane-eco-5 every core-to-register
       path and every path into the lanes meets hold in flat timing; the
       one flat hold miss (-6.9 ps at FF) is a scan link between two of
       the top's core-clock flops. With top-route-14 and lane-eco-5 flat
       hold is met in both modes (+9.7 ps at FF and at SS), with the
       register clock 158.5 ps after the mean of the top's core flops at SS.
       The stations into the lanes are not clocked late as built: the top
       clocks all its core flops before the lanes' mean. The lane's
       minimum input delay is therefore -10 ps, from that placement, and
       lane-trim-6 meets hold against it in its own sign-off (+4.3 ps at
       FF). With top-route-15 and lane-trim-6 flat hold is met in both
       modes (+8.6 ps at FF, +19.8 ps at SS), with the stations into the
       lanes clocked from 22.5 ps before the lanes' mean at FF and the
       ``from_lane`` stations up to 3.7 ps after it. The lane's minimum
       output delay is therefore -10 ps as well. lane-plan-7 meets hold
       against both budgets in its own sign-off (+5.5 ps at FF), and with
       top-route-16 flat hold is met in both modes (+9.4 ps at FF,
       +17.7 ps at SS); the own check of the lane's minimum port delays
       passes, with the earliest input change 2.5 ps after a lane's mean
       and the latest output hold 7.9 ps before it at FF
   * - S1
     - The AXI4-Lite inputs are launched by the master's core-clock flops
       at the core insertion delay but captured at the later register-clock
       insertion, so they arrive 119 ps before sign-off assumes and can
       change before capture.
     - high
     - The ``s_axil`` ports are also timed against a virtual clock with the
       master's core-clock latency, both ways and at both corners, and hold
       repair pads the inputs.
     - virtual clock in the top's SDC; the top's sign-off (top-route-16)
       times the ports against it at SS, TT and FF in both modes: every
       register-port setup and hold check passes, as does the whole slack
       group
   * - S2
     - A commit made while the engine is idle between frames never reaches
       the lanes, because the copy waited for a finisher; the first frame
       after reset has the same problem.
     - high
     - A commit starts the copy whenever the lanes are between frames; a
       copy runs after every core reset and input ready stays low until it
       has ended.
     - bench run ``frames``, commits while idle for new heights, and every
       run's first frame after reset: pass
   * - S3
     - Writes made after a commit but before the copy reach the lanes, so a
       frame can run with a set that was never committed.
     - high
     - A separate committed set, updated in one step at commit; only a
       further commit is held while one is pending.
     - bench run ``config``, writes after a mid-frame commit: pass
