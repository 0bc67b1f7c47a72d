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
