============================================
RTL changes after the first full layout pass
============================================

1 SING_THRESHOLD copy in the correlator
=======================================

1.1 Cause
---------

At the slice's placement on the routed tile's views (run place-5) the path from the register
file's SING_THRESHOLD register through the correlator's magnitude test to the reload request
missed setup at SS. The register file sits in the hub at the west end, and the correlator sits in
the south band about 250 um east of it, so about 300 ps of the path is wire. The worst path of
that group is given in the following table.

===========  ====================================
Run          place-5, setup at SS
Startpoint   u_register_file.sing_threshold_q[5]
Endpoint     u_singularity.reload_req_q
Slack        -190.6 ps
===========  ====================================

1.2 Change
----------

meq_singularity now holds a 32-bit copy of the threshold (threshold_q), which loads SING_THRESHOLD
at every clk edge and resets with the unit's local reset to 0x00100000, the register's reset
value. The test compares the sums against the copy, so the long wire ends in a register and the
compare starts from a local flop. A new SING_THRESHOLD value is used by the test from the second
clk edge after the core's write instead of the first. Nothing else changes, and the register
still reads back its written value at once (commit 84d22a3).

The reference model carries the same copy. The singularity run gained a final segment in which a
threshold write is performed exactly one edge before a test, which still uses the old value, and
another exactly two edges before a test, which uses the new one. Only the singularity case
changed. Its vectors fail on the RTL without the copy, where STATUS shows a reload one window
early.

1.3 Reruns
----------

The checks that were run again on the changed RTL are listed in the following table.

==================================  ==============================================================
Check                               Result
==================================  ==============================================================
model self-checks                   19 of 19 pass, two of them new for the copy
bench cases                         regenerated, only singularity changed (2,940 clocks, 12.6 MB
                                    for all runs)
replay bench, Verilator             10 of 10 runs pass, figures 8.0, 6 and 8 as before
replay bench, four-state simulator  10 of 10 runs pass
tile testbench                      passes (tile unchanged)
sign-off lock, design, bench        pass
sign-off coverage                   lines 100% (569 of 569), branches 100% (201 of 201)
sign-off mutants                    30 of 30 over all modules (2 proved equivalent), 19 of 20 in
                                    control logic (1 proved equivalent, 1 set aside)
==================================  ==============================================================

The one mutant survivor is the one already listed among the bench's known weaknesses (the
gradient engine's local reset stuck at 1 as the reset of hub_vpipe_q). No mutant of the draw fell
in the new register. An inverted bit 15 of the copy, tried by hand, is caught by the snapshot and
singularity runs. A changed or lost reset of the copy cannot be seen at any output, because the
copy loads the register file at the first edge out of reset and the same reset clears the test
flag, so no test can fall on that edge.

1.4 Open
--------

The slice has not been placed again with the copy, so the slack of the new path from the register
file to threshold_q is not yet measured. The copy should be placed beside the correlator.
