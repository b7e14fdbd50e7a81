RTL integration on the top-level testbench
==========================================

The first run of the top-level testbench on the assembled RTL failed all
ten runs with "traffic stuck": every lane raised ``sl_stall`` after the
first 225 pixels and never released it. A probe showed the neighbour edge
buffer waiting for 16 exchange words per grid row, while a row of 8 bins
with two 16-bit gains is 8 words of 32 bits. With the buffer sized to one
row per half, frames flowed and every compared frame equalled the model.

The workload run then measured 2.85 Gpixel/s: the lanes' input buffers
took the first beats of the next frame during the flush and finisher, so
the frame that followed counted that wait. The interface requires the input
to stay closed between frames, so the stripe unit now counts each frame with
the geometry of the last complete copy and holds ``s_axis_tready`` low until
the lanes report idle.

==========================  ==========  ==========
figure                      before      after
==========================  ==========  ==========
bench runs passing          0 of 10     10 of 10
workload Gpixel/s           2.85        4.2418
==========================  ==========  ==========

The mutant check was started once on the top (``--only mutants``). Its
build took 25 minutes, and its unmutated run of ``test=workload`` on the
RTL as Yosys reads it failed on frame 1 (CRC mismatches from row 0), while
the same run on the sources passes from zeros and from three random
starts. The cause is not found yet; the clock-gated registers of the grid
path are the first suspect. Mutants are therefore not in CI.
