===========================================
Run record: slice trunk and reset registers
===========================================

1 Cause
=======

On the first netlist the slice missed placed timing on two groups of long one-clock wires (run
place-2). The spine trunk ran about 690 um from the spine source register in the hub to tile 7 and
to the coef_out register, and the synchronized core reset reached registers up to 780 um away.

2 Fix
=====

The trunk is registered again at mid-strip, between tiles 3 and 4 (trunk_q). Tiles 0 to 3 load from
the spine source register and tiles 4 to 7 and coef_out from trunk_q, one clock later, so each hop
is about half the strip and the band still carries one trunk at every cut. Every region of the top
takes its reset from a local reset register loaded from the synchronizer. Both changes are in the
RTL (75f529a, aa13f7b), the reference model and the bench (a076273, fb1184a, ea11595), and every
bench run passes.

3 Result
========

The placement in the CI run at commit 188e9af gives the figures in the following table.

======================  ===========  ===========
Path group              place-2      place-3
======================  ===========  ===========
spine to tile coef      -165.0 ps    +103.5 ps
reset synchronizer      -162.2 ps    +123.3 ps
collect to hub error    -31.3 ps     +73.3 ps
worst setup slack       -165.0 ps    -14.5 ps
======================  ===========  ===========

The worst path is now inside the gradient engine's step shift (grad_q to delta_q), within the
-36 ps budget of the placed design. The congestion estimate of the south band did not improve (186%
horizontal use), so the bands still have to be resized before the slice is routed again. That
placement was not routed.

4 On the routed tile's views
============================

The figures above were taken with the provisional tile views that CI uses, which have no timing
inside the tile's pins. Placed on the routed tile's views (run place-4) the slice gave -458 ps,
because the trunk register and the local reset of the coef_out column had been left to the placer
and drifted from their loads. Seeding the trunk register between tiles 3 and 4 and that local reset
in the east column (place-5) gave -324 ps and a TNS of -10 ns, down from -97 ns. The paths left
are listed in the following table.

===============================================  ===========
Path                                             Slack
===============================================  ===========
u_spine.rst_local_q[2] to coef_out_vq            -324.4 ps
SING_THRESHOLD register to reload_req            -190.6 ps
trunk_vq to tile 7 coef_load                     -169.6 ps
smp_q to tile 7 window pins                      -115.8 ps
===============================================  ===========

Each is a long one-clock wire into a pin whose view carries the tile's port buffer, or a compare
across half the strip. They were not worked on further in this run.
