Top level
---------

The top level holds the register block on the register clock, and on the
core clock the configuration broadcast, the stream distribution, the edge
exchange and the register slices of the spine. Every bus between the foot
of the spine and a lane passes two register slices, one at the foot and one
at the centre, in both directions. This includes the lanes' ``rst_n``,
which rides with the configuration bus, and the lanes' status bits. The
slices are ``ltm_station`` instances, except at the foot of the input pixel
bus, where the stream port registers in ``ltm_stripe`` serve as the slice,
and the ``s_axis_tready`` flop serves as the foot slice of its credits. The
exchange between lanes passes one register in ``ltm_xchg`` at the centre.

Every output port of the top leaves a flop. The ready and valid outputs
then pass one AND gate with the reset port of their domain, so that they are
low from the first cycle of a reset. On the register bus the same gate also
takes the core view of the register reset (``released``). A stream input
passes at most the handshake gate in front of its port flop, so that the
port paths fit their budgets with the foot's wires.

In this section an edge is a rising edge of ``clk``. Edge 1 is the first
edge after a reset port changes, and edge *L* is the last edge at which it
is still sampled asserted.

Register clock
~~~~~~~~~~~~~~

The register clock is a toggle flop on ``clk`` followed by the clock
multiplexer ``u_clkrst/u_reg_clock_mux``, where the generated clock is
declared. In scan mode the multiplexer passes ``clk`` to the register-clock
flops. The divider has no reset. It is cleared, and the register clock
stops low, only when the synchronized ``rst_n`` and ``reg_rst_n`` have both
been low for four consecutive cycles. A reset of one domain alone therefore
never stops or shifts the register clock.

``reg_clk_phase`` is a core-clock flop. It is high in the cycle before
every edge that is a rising edge of the register clock, so a master that
samples it at an edge knows that this edge is a register-clock edge. It is
low while the register clock is stopped.

Signals between the two clocks are kept to a few flops:

==========================  =============  ==========================================
signal                      direction      rule
==========================  =============  ==========================================
copy busy, copy done        core to reg    launched only on edges that are not
gains valid, frame active   core to reg    register-clock edges, and captured by one
frame error, reset hold     core to reg    register-clock flop each, with no logic
core view of the register   core to reg    launched only on edges that are not
reset (``released``)                       register-clock edges, and captured by the
                                           five register bus ready and valid flops
                                           through their next-state logic; also
                                           gates those outputs and ``s_axil_bresp``
committed set               reg to core    changes only on a commit, while no copy
``commit_pending``          reg to core    runs, see Configuration copy
==========================  =============  ==========================================

The register clock reaches its flops 119 ps after the core clock reaches
its own (714 ps against 595 ps), so the core-to-register bits are hold
critical. Because they change only between register-clock edges, their data
is stable for one core period on either side of every capturing edge.

The register bus ready and valid outputs are flops, each loaded with its
value for the next register cycle, followed by an AND gate with
``reg_rst_n`` and ``released``. The flop's next value also includes
``released``, so an output opens at the register edge after ``released``
rises, once the register logic has left reset. ``released`` is the only
core bit that reaches register-clock flops through logic. Its timing is
that of the other core-to-register bits, because it too changes only
between register edges.

At the output gates ``released`` is there for a four-state start, in which
the register flops stay unknown until the register clock has run. It falls
only while ``reg_rst_n`` already holds the outputs low, and it rises only
while the output flops, loaded with it at the last register edge, are low.
So no transition passes from ``released`` to the ports, and those paths are
false for timing. The same holds for ``s_axil_bresp``, which it gates alone,
because ``s_axil_bvalid`` is low whenever ``released`` changes.

Resets
~~~~~~

A reset port closes the ready and valid outputs of its domain at once,
through their output gates, and the flops behind them are reset later.
``rst_n`` and ``reg_rst_n`` are each synchronized by two core-clock flops.
The synchronized ``rst_n`` resets the stream port flops that close the
handshakes (``s_axis_tready``, ``m_axis_tvalid``, the output register's
parked flag and its marks). One more flop delays it for the rest of the
core domain, the beat register's valid included, so that the port flops
are closed before the logic behind them is reset. The register reset passes
a core flop that changes only between register-clock edges and is retimed
by one register-clock flop. A stream beat that is in flight when its port
closes is lost with the frame, and a register transfer that is still open
when its channel closes gets no response.

Core reset alone
^^^^^^^^^^^^^^^^

=======  ===================================================================
edge     effect of ``rst_n`` low
=======  ===================================================================
0        ``s_axis_tready`` and ``m_axis_tvalid`` low, through the port
2        synchronized core reset low
3        stream port flops reset, and the core reset of the rest of the top
         low
4        stripe FIFOs and counters, copy sequencer and status flops of the
         top reset
5        ``rst_n`` low at the lane pins, after the two stations
6        lane outputs at their reset values, because ``rst_n`` resets the
         lane's flops directly
7        the centre stations carry the lanes' reset outputs
8        the foot stations carry them to the top
=======  ===================================================================

The register clock runs on in its phase, and the registers and the
committed set keep their values. After the port is released, the stream
port flops run from edge *L* + 3, the rest of the top's core logic from
edge *L* + 4 and the lanes two edges later. The top then copies the
committed set to the lanes at once. ``s_axis_tready`` stays low until the
lanes have taken the copy and raised ``px_in_ready`` again.

The ready flop takes its credits from the centre stations from edge *L* + 3,
and the FIFOs and the copy sequencer read the foot stations from edge
*L* + 4, so by then both must carry the lanes' reset outputs. This needs *L*
of at least 5. A shorter reset can let a stale credit open ``s_axis_tready``
before the copy. The bound is counted from the RTL and not simulated,
because the testbench holds every reset for 16 cycles.

Register reset alone
^^^^^^^^^^^^^^^^^^^^

=========  ================================================================
edge       effect of ``reg_rst_n`` low
=========  ================================================================
2          synchronized register reset low
0          register bus ready and valid outputs low, through the port
3 or 4     reset hold flop low at the next edge that is not a register
           edge, and with it the core view of the register reset
4 or 5     retimed register reset low, and the register bus ready and
           valid flops low, at the next register edge
6 or 7     registers and committed set at their reset values, and a pending
           commit dropped
=========  ================================================================

A copy in progress lowers ``cfg_req`` for one cycle at edge 4 or 5.

The lanes keep their active configuration and go on processing. A copy
that was in progress is started again from word 0 once the register domain
has left reset, with the reset values. The register bus channels open again
8 to 10 edges after the port is released. Once the port is released, only
``released`` and the output flops hold the channels closed, so ``released``
must have fallen by then, and a transfer that the master starts after the
release never meets the reset. In a four-state simulation of the top,
sampled at every clock edge, ``s_axil_arready`` is high for one cycle after
a release at *L* = 2 in one register-clock phase, and stays low in both
phases from *L* = 3, opening 8 or 9 edges after the release.

Both resets
^^^^^^^^^^^

Each domain behaves as above. In addition, once both synchronized resets
have been low for four cycles, the divider is cleared and the register clock
stops low, with no rising edge after edge 6 when both ports fall together.
``reg_clk_phase`` stays low while it is stopped. When the first of the two
ports is released, the register clock restarts with its first rising edge
at edge 4, so it always restarts in the same phase relative to that
release. The register flops may have had no clock edge in reset before
the clock stopped, so their reset is held for four more cycles after the
restart, which gives them two register edges in reset. In a four-state
simulation that starts with both resets asserted, the register flops stay
unknown until the register clock has run, and ``released``, which is low
from before the release, holds the register bus outputs low meanwhile. The
channels open 12 edges after a release of both ports together.

Minimum lengths
^^^^^^^^^^^^^^^

======================  =======  ==========================================
reset                   cycles   bound
======================  =======  ==========================================
``rst_n``               5        the centre and foot stations must hold the
                                 lanes' reset outputs when the top leaves
                                 reset
``reg_rst_n``           3        the core view of the register reset must
                                 be low when the port is released
both, to stop the       6        two synchronizer stages and four cycles of
register clock                   overlap
======================  =======  ==========================================

The interface requires 16 cycles for each reset. This covers every bound
above with at least 10 cycles to spare, enough for a synchronizer that
resolves one cycle late and for a lane that needs one more cycle for its
own reset.

Configuration copy
~~~~~~~~~~~~~~~~~~

``ltm_cfg_bcast`` starts a copy after every core reset and whenever
``commit_pending`` is set and the previous copy has been acknowledged. It
raises ``cfg_req`` and a busy flag to the register clock at once, then waits
four cycles. By then the busy flag holds off any further commit, and a
commit that landed in the meantime is already in the committed set, so the
set and ``commit_pending`` are sampled only after that. It then computes
``rx`` and ``ry`` with two restoring dividers, one quotient bit a cycle for
24 cycles. Once every lane holds ``st_hold`` and the quotients are ready, it
sends words 0 to 54, one a cycle, and lowers ``cfg_req`` in the cycle after
word 54. It acknowledges the commit that it sampled, and the register block
then clears ``COMMIT_PENDING``. The next copy looks at ``st_hold`` at the
earliest 30 cycles after this one ends, so a lane must drop ``st_hold``
within 20 cycles of its port register seeing ``cfg_req`` low.

When the quotients are ready before the last lane raises ``st_hold``, the
copy adds this to the minimum vertical blanking:

=======  ==============================================================
edge     event
=======  ==============================================================
0        the last lane raises ``st_hold``
2        ``st_hold`` at the foot, after the centre and foot stations
4        word 0 leaves ``ltm_cfg_bcast``
58       word 54 leaves ``ltm_cfg_bcast``
59       ``cfg_req`` falls
61       ``cfg_req`` falls at the lane pins
62       the lane's port register sees ``cfg_req`` low
=======  ==============================================================

So a pending copy adds 62 cycles to the blanking, plus the lane's own
latency from its port register to ``px_in_ready``. The quotients are ready
30 cycles after the copy starts, so this holds whenever the commit was made
at least 35 cycles before the last lane raises ``st_hold``. A commit that arrives while
the lanes are already between frames takes up to 86 cycles from the start
of the copy to ``cfg_req`` falling at the lane pins.

A register reset during a copy, seen before word 54 has been sent, makes
``cfg_req`` low for exactly one cycle. The sequencer then raises it again,
waits until the register domain has left reset, and sends all 55 words with
the reset values. The lanes stay in hold in between.

Stream buffers
~~~~~~~~~~~~~~

The ready signals are credits that pass two register slices each way, so
each receiver needs room for every pixel that is still on the spine when it
lowers its ready.

Input, top to lanes
  ``s_axis_tready`` is a flop loaded with the AND of the four
  ``px_in_ready`` as they leave the centre stations, and the accepted beat
  goes straight into the beat registers, which feed the centre stations. A
  ``px_in_ready`` that a lane sets at edge *e* is used for the handshake at
  edge *e* + 3, and a beat taken at edge *a* reaches the lane's port register
  at edge *a* + 2. A lane that sets ``px_in_ready`` high at edge *e* must
  therefore take the pixel in its port register and five more.
  ``lane_ingress`` uses a margin of 8.

  The stripe counts the beats of a frame from the beat registers, one cycle
  behind the port. The ready flop must still fall right after the last beat
  of a frame, so a flag (``port_last``) tells for each edge whether a beat
  taken there ends the frame. Both outcomes of the handshake in progress are
  registered, and the beat register's valid picks one of them. The ready
  flop is then loaded with the credits, the frame gate and ``port_last``,
  and ``s_axis_tvalid`` enters it through one gate.

Output, lanes to top
  The top holds one FIFO of 16 pixels for each lane and sends a beat when
  all four are non-empty, through one output register. A beat leaves the
  FIFOs whenever no beat is parked, whatever ``m_axis_tready`` does. If the
  sink holds the output register in that cycle, the beat stays in its FIFO
  entry, just behind the read pointer, and is marked parked. The output
  register takes it at the next edge at which it is free. So
  ``m_axis_tready`` reaches only the output register and the parked flag,
  never the pointers or the levels. A parked beat keeps its entry, so the
  credit counts it.

  The ``px_out_ready`` for a lane, computed from the FIFO level and the
  parked flag after edge *e*, reaches the lane's port register at edge
  *e* + 3. The lane may set ``px_out_valid`` at edge *e* + 4, and that pixel
  is written into the FIFO at edge *e* + 7. So up to 7 pixels can arrive
  after the level was taken, and the top grants a credit only while at
  least 7 entries are free. When the sink has stalled and resumes, new
  pixels arrive 7 cycles after the credit returns, so the FIFO must still
  hold 7 pixels at that point to keep the output at full rate. This needs 14
  entries, rounded up to 16.

  The output register's data loads whenever the register is free, but its
  marks load only with a beat and are reset with the port flops, because a
  FIFO entry that has never been written holds no defined marks.

The lanes move in step, so the start of frame and end of line of lane 0
mark every output beat.

The simulation of the top with stub lanes gives these results:

=====================================  ========================
case                                   result
=====================================  ========================
beats accepted at full rate            512 in 512 cycles
credit margin 6 on the output FIFOs    pixels overwritten
lane input margin 5 (stub lane)        lane buffer overflow
=====================================  ========================

Register block
~~~~~~~~~~~~~~

These rules complete the register map of the interface.

* Address bits 1:0 are ignored, so every access reads or writes the whole
  word at the aligned address.
* Writes and reads have one transfer each in flight. A new address or data
  beat is taken only once the previous write response has been accepted.
* ``STATUS.COMMIT_PENDING`` also reads 1 while a further commit is held
  waiting for the copy in progress.
* A write response for a held commit comes only after the copy has ended,
  and until then no other write is accepted.
* When an event sets ``FRAME_ERROR`` or ``COMMIT_ERROR`` in the same cycle
  as a write of 1 clears it, the bit stays set.
* Read data is sampled in the register cycle after the read address is
  accepted. A write takes effect in the cycle in which its response becomes
  valid. A read and a write whose responses become valid in the same cycle
  therefore return the value from before the write.
