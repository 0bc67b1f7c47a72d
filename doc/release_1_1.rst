===========================
Narthex-MEQ Release 1.1
===========================

1 Release
=========

Release 1.1 changes the register map of the slice for the host firmware that tunes the equalizer.
RELOAD_COUNT (STATUS bits 31:24) saturates at 255 instead of wrapping, and the new read-only
register SATURATIONS at 0x0B counts the updates in which an accumulator part was clipped
(Narthex-MEQ Slice Specification, sections 1.3, 5.1, 6 and 9). The tile does not change. The
change is made as a functional ECO on the routed slice of release 1.0 (layout eco-8), which moves
no placed cell, so release 1.0 stays as it was signed off and can be rebuilt from the same
commit.

The items of the release are listed in the following table.

+------------------+----------------------------------------------------------------------------+
| Item             | Value                                                                      |
+==================+============================================================================+
| Release          | 1.1                                                                        |
+------------------+----------------------------------------------------------------------------+
| Commit           | 879fe4e (patch and views), sign-off run signoff-7 at commit 27f37c7        |
+------------------+----------------------------------------------------------------------------+
| RTL              | the frozen RTL of release 1.0 with the patch eco/release-1.1.patch         |
+------------------+----------------------------------------------------------------------------+
| Tile layout      | unchanged from release 1.0                                                 |
+------------------+----------------------------------------------------------------------------+
| Slice layout     | release-1, the ECO stage on eco-8, 821.664 x 147.960 um                    |
+------------------+----------------------------------------------------------------------------+
| Sign-off         | signoff/meq_slice_eco.toml, the limits of the slice with a frozen layout   |
+------------------+----------------------------------------------------------------------------+

2 Change
========

The RTL and test changes are kept as a patch, which ``make release-source`` applies to a copy of
the sources in ``build/release/src``. The patch holds the RTL of the saturation counter, the clip
flags and the RELOAD_COUNT limit, the reference model, its tests, the testbench's block format and
the saturations and count_limits runs. ``make release-bench`` runs the model's tests and all twelve
bench runs on the copy, and ``make synth-release`` synthesizes it as the reference of the ECO.

The layout stage (``make release-slice``, flow/slice/release.tcl) derives the gate-level patch from
the routed database of release 1.0. It writes the routed netlist, finds the overflow net of each of
the 104 saturating adds of the accumulators by simulating the nets of each adder against the
arithmetic, and taps it with a clip flag placed beside the net's driver. The strobes, the counter,
the read path at 0x0B and the RELOAD_COUNT limit are built from register outputs. Every existing
cell stays locked while the new cells are legalized into free sites, and only the changed nets are
routed again. New hold paths are padded, and cells of accumulator paths that the taps slowed below
12 ps of slack are swapped to a faster threshold of the same footprint. The runs that led to this
stage are recorded in the run record of the release 1.1 ECO.

The stage's figures are listed in the following table.

+------------------------------------------+---------------------------------------------------+
| Figure                                   | release-1                                         |
+==========================================+===================================================+
| Cells added                              | 432, of them 122 flops (104 clip flags, 2         |
|                                          | strobes, 16 count bits)                           |
+------------------------------------------+---------------------------------------------------+
| Cells moved or removed                   | 0                                                 |
+------------------------------------------+---------------------------------------------------+
| Threshold swaps, hold pads               | 582, 4                                            |
+------------------------------------------+---------------------------------------------------+
| Router markers                           | 0                                                 |
+------------------------------------------+---------------------------------------------------+
| Setup SS, hold FF in the flow            | -0.0 ps at the lock-up latches, +6.4 ps           |
+------------------------------------------+---------------------------------------------------+
| Scan chain 8                             | 2,144 flops, 122 more than at release 1.0         |
+------------------------------------------+---------------------------------------------------+

3 Sign-off
==========

Release 1.1 rests on run signoff-7, ``signoff run signoff/meq_slice_eco.toml --record`` at commit
27f37c7 on the ECO layout release-1, and on the project's checks of that layout
(``make release-checks``). The run's excerpt is ``runs/signoff_meq_slice_eco_7.txt``. The
saturations run was then extended to catch the one mutant that survived signoff-7 (an inverted
low delta bit in the clip of one part), and at commit 879fe4e the function checks
(``--only lock,design,bench,coverage,mutants``) were run again on the new patch and passed with no
survivor. The results are listed in the following table.

+----------------------------------------------+---------------------------------------------------+
| Check                                        | Result                                            |
+==============================================+===================================================+
| signoff-7, whole run of the ECO              | SIGNOFF FAIL, not signed off. Every group passed  |
| configuration                                | but clocks, whose clock-pin slew at TT is 88.8 ps |
|                                              | against 60 ps at 101 pins. The miss is listed in  |
|                                              | signoff/pending.                                  |
+----------------------------------------------+---------------------------------------------------+
| Frozen layout, against eco-8                 | pass: ports, pins, pin order, outline and         |
|                                              | placement kept, the clock tree changed only by    |
|                                              | the 122 new flops                                 |
+----------------------------------------------+---------------------------------------------------+
| Equivalence with the patched RTL's netlist   | pass (sign-off's equiv and rtl groups, and        |
|                                              | make release-equiv)                               |
+----------------------------------------------+---------------------------------------------------+
| Function checks on the extended run, 879fe4e | pass, all twelve bench runs, no surviving mutant  |
+----------------------------------------------+---------------------------------------------------+
| Scan shift through every chain               | pass, 17 chains, chain 8 of 2,144 flops           |
+----------------------------------------------+---------------------------------------------------+
| Four-state reset                             | pass, no control output unknown after reset       |
+----------------------------------------------+---------------------------------------------------+
| Flat timing across both levels               | setup -0.0 ps at SS (lock-up latches), hold +2.0  |
|                                              | ps at FF                                          |
+----------------------------------------------+---------------------------------------------------+
| Hand-off view checks                         | pass (make release-handoff)                       |
+----------------------------------------------+---------------------------------------------------+

The main figures of signoff-7 are listed in the next table.

+------------------------------------------+--------------------------+------------------------------------+
| Figure                                   | Specification            | Measured                           |
+==========================================+==========================+====================================+
| Slice setup slack, SS                    | at least 0               | 0.000 ns at the lock-up latches    |
+------------------------------------------+--------------------------+------------------------------------+
| Slice hold slack, FF                     | at least 0               | +6.8 ps in func and scan_shift     |
+------------------------------------------+--------------------------+------------------------------------+
| Slice static IR drop                     | at most 2.5% a rail      | 2.36% (16.5 mV), worst rail        |
+------------------------------------------+--------------------------+------------------------------------+
| Slice power, TT, workload                |                          | 326.4 mW (release 1.0: 325.9)      |
+------------------------------------------+--------------------------+------------------------------------+
| Cells added, moved, removed              | moved and removed 0      | 436 added, 0 moved, 0 removed,     |
|                                          |                          | 535 resized by threshold swaps     |
+------------------------------------------+--------------------------+------------------------------------+

4 Known limitations
===================

The limitations of release 1.0 stand. The rebuilt comparison of committed views is not part of the
ECO configuration, so the views of release 1.1 in ``views/meq_slice_eco/`` are checked by the
hand-off's own checks and not by sign-off. UPDATES and SATURATIONS are read in two accesses at
least 38 clk edges apart, so they are not a consistent pair (Narthex-MEQ Design Review, section 4,
finding E3).

5 Rebuilding
============

``make signoff`` builds release 1.0 and then the release 1.1 copy, its synthesis and its ECO
layout, and runs sign-off on both slice configurations. ``make release-checks`` runs the project's
own checks on the ECO layout and ``make release-handoff`` writes its views into
``build/release/handoff/meq_slice/``.
