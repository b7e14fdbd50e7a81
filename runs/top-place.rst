Top placement
=============

The top holds the four lanes from the lane abstract in their planned
orientations, a 12 um spine, a 12 um centre channel and the foot strip,
with its ports on the south edge at the foot. The die is 329.94 by
499.5 um, following the lane outline.

.. image:: ltm_top_place.png

The worst setup path at placement (top-place-1) is a port-to-port path::

    Startpoint: reg_rst_n (input port clocked by core_clk)
    Endpoint: s_axil_awready (output port clocked by reg_clk)
    -129.85   slack (VIOLATED)
    wns max -272.38   tns max -2285.39

The raw register reset gates the register bus's ready and valid outputs so
that no handshake completes while it is asserted. The path is constrained
like a data path from a core-clock port to a register-clock port, which it
is not; its constraint needs a bound of its own with a written reason. The
paths inside the lanes are timed only through the lane's Liberty view from
placement.

Global routing and a second placement
-------------------------------------

A trial global route of the placed top (top-place-3) overflows by 5,298
(M2 1,762, M3 2,800), all below y = 75 um. The 284 pin wires and the logic
packed beside them must pass through the foot strip, under 12 um tall, and
the 12 um spine, and the lanes block M1 to M6 on either side, so spilled
wires find no horizontal capacity. Spreading the cells (placement density
0.35, top-place-2) made it worse, with 39% of the tiles overflowed, and
detailed placement then failed (DPL-0036), so top-place-3 went back to 0.55.

The fix is a floorplan decision: a taller foot strip, or moving the register
block's committed set towards the centre channel. Either changes the plan's
die and needs the review again.

==============  ============  ============
figure          top-place-1   top-place-3
==============  ============  ============
WNS (ps)        -272.4        -277.8
TNS (ns)        -2.29         -2.64
failing ends    45            83
cells           about 15,000  15,029
==============  ============  ============

Other failing paths at the top: ``s_axis_tvalid`` into the stripe's beat
counters (-55 ps) and ``m_axis_tready`` into the output buffer occupancy
(-33 ps), because these ports are not registered at the foot as the plan
requires, and the raw ``rst_n`` into ``s_axis_tready``. Worst hold before
the clock tree is +5.0 ps, and SLVT is 0.1% of the cells.
