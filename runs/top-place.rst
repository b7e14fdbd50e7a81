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
