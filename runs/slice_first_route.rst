=====================================
Run record: first routed slice
=====================================

1 Run
=====

The slice was taken from the synthesis netlist with the correlator's copy of SING_THRESHOLD
(commit 84d22a3, 74,404 cells) through floorplan, placement, clock tree, global route, detailed
route and a scripted ECO on the routed tile's views, with make gds-slice. The runs are named
place-6, cts-2, groute-2, route-2 and eco-2 in runs.csv. The layout that they describe was first
made at commit 491ac54 (eco-1) and again, unchanged apart from the names of the sink inverters'
nets, at commit b501a23, where a CI run on a clean clone gave the same figures.

2 Congestion
============

Three placements on the wider floorplans of the previous record still overflowed the south band,
and the cause was found by counting the nets that cross a vertical cut of the band. For 832 trunk
bits, 1,900 to 2,000 nets crossed each cut west of mid-strip (place-5). Repair had built one buffer
tree for each sink of a bit, and synthesis fed some far sinks from the flop's inverted output and
others from the inverter behind it, so two or three wires of every bit ran along the band.

Each bus bit along a band now runs as one chain with a repeater at every tile's western edge. Every
sink hangs on the nearest repeater short of it, a far sink of the other polarity gets an inverter
of its own, and the chain nets are kept out of later repair. The spine, the trunk, both valids, the
register file's settings, the tile errors with their collection registers and the sample feed are
chained. A trunk register block of 150 rows by six columns between tiles 3 and 4 lets the chains
pass it on their own rows. Short nets inside that block are no longer held to M4-M7, because held
there they took the block's M4 tracks from the trunk. The south band grew from 34 to 50 um, the
east column from 10 to 14 um, and the hub is sized at 45% instead of 60%. The die is 821.7 x
148.0 um.

The gcells over their adjusted capacity after each global route are given in the following table,
with the worst use in each region. groute-1 is the first global route after a clock tree, on the
netlist before the trunk register, where only the router's overflow count was recorded for the
whole die.

+-------------------------------------+-----------------------+------------------+---------------+
| Global route                        | South band horizontal | Hub              | Whole die     |
+=====================================+=======================+==================+===============+
| groute-1, after the tree            | 9,450 (155%)          | 2,000 (150%)     | not recorded  |
+-------------------------------------+-----------------------+------------------+---------------+
| place-5, the placement's route      | 10,000 (207%)         | 88 (107%)        | 14,710        |
+-------------------------------------+-----------------------+------------------+---------------+
| place-6, the placement's route      | 425 (144%)            | 133 (150%)       | 581           |
+-------------------------------------+-----------------------+------------------+---------------+
| groute-2, after the tree            | 44 (123%)             | 110 (112%)       | 158           |
+-------------------------------------+-----------------------+------------------+---------------+

After repair, groute-2 left two gcell edges with more wires than free tracks, and the router closed
them.

3 Timing through the stages
===========================

The worst slacks of each stage are given in the following table, in ps. The placement figures
come from the placement's own estimate and from its global route, the later ones from the stage's
report at both corners.

+----------------------------+------------+------------+------------+------------+
| Stage                      | Setup, SS  | Hold, SS   | Setup, FF  | Hold, FF   |
+============================+============+============+============+============+
| place-5 (before chains)    | -324.4     | 18.6       |            |            |
+----------------------------+------------+------------+------------+------------+
| place-6                    | -11.5      | 18.4       |            |            |
+----------------------------+------------+------------+------------+------------+
| place-6, global route      | -19.8      | 18.2       |            |            |
+----------------------------+------------+------------+------------+------------+
| cts-2                      | -47.6      | -50.3      | 114.3      | -39.0      |
+----------------------------+------------+------------+------------+------------+
| groute-2                   | -66.8      | -22.1      | 84.2       | -36.4      |
+----------------------------+------------+------------+------------+------------+
| route-2                    | -4.0       | -47.4      | 190.3      | -51.4      |
+----------------------------+------------+------------+------------+------------+
| eco-2                      | -0.0       | 15.6       | 83.7       | 5.3        |
+----------------------------+------------+------------+------------+------------+

The placed slack is within the budget of 5% of the period (-36 ps), so the placed miss of the
previous record is closed. The paths left at groute-2 were the window select of the feed
(u_feed.ws_sel_q to ws1_q), the gradient engine's product register and cma_radius to tile 7, and the
hold misses lay at the window store's SRAM inputs.

The route-2 and eco-2 figures were not timed on the extracted wires. The flow extracted the layout,
but its timing reads an extraction only through a SPEF, so route-2 was timed without wire
parasitics and eco-2 repaired and reported on estimates. The route and ECO stages now write and
read a SPEF at both corners. Section 4 gives the sign-off figures, which are timed on sign-off's own
extraction.

4 First whole sign-off
======================

The first whole run (signoff-1, commit b501a23) read the eco-2 layout with the tile's run of the
same day (SIGNOFF PASS). It was ended by the machine's out-of-memory killer after 88 minutes, while
its timing audit ran beside the CI run of a clean clone, so clocks, sdc, constrained, exceptions,
ir, routing, macros, levels and record did not report. Its excerpt is in signoff_meq_slice_1.txt.
The groups that reported are given in the following table.

+-------------------------------+-----------------------------------------------------------------+
| Result                        | Groups                                                          |
+===============================+=================================================================+
| Passed                        | lock, size, design, bench, coverage, gatesim, crossings,        |
|                               | mutants, grid, lvs, drc, placement, power, parasitics, corners  |
+-------------------------------+-----------------------------------------------------------------+
| Failed                        | structure, equiv, rtl, electrical, slack (open)                 |
+-------------------------------+-----------------------------------------------------------------+

The failing lines are these.

::

  fail latch: 16 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
  fail unread_input: 28 unread inputs not listed ...: smp_data[532], smp_data[533], ...
  fail macros: 16 of 7355 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], ...
  error registers: 1385 of 11170 registers' next states are undecided, with differences elsewhere
  fail slew/func/SS: 17 pins over; worst u_window_store.hub_win_q[363]$_DFF_P_/CLK 0.3282 ns (at most 0.32)
  fail port_buffers: 528 ports meet logic with no buffer or pad between: scan_en, smp_data[0], ...
  fail setup/func/SS: -0.022961 ns, u_gradient.grad_q[1338] to u_gradient.delta_q[718]; 27 of 29276 endpoints miss
  fail hold/scan_shift/SS: -0.039765 ns, scan_en to u_symbol_out.sym_q[50]/SE

5 Diagnosis and next fixes
==========================

The lock-up latches and sample 19, which no window reads at any legal T, are now allowed in the
configuration with their reasons, and structure passes (commit 623a424). The equivalence and RTL
checks compare the tiles' scan_in pins, which the top's chains reach through the lock-up latches,
and the configuration can exempt only the design's own ports. With scan_en at 0 the tile ignores
scan_in, as its own equivalence shows, and the project's equivalence of the routed slice, which
takes those pins back to the ports, passes (make netlist-checks on eco-3). These rows stand in the
pending list with a reason that starts with 'tool:'.

The setup miss came from eco-2, which was repaired on estimates. With the extraction read through a
SPEF, the route and the ECO of the same placement (route-3, eco-3) give -4.8 ps at SS in the
gradient engine and -8.6 ps of hold at FF on one scan chain hop from the error collection to the
feed. Flat timing of eco-3 with the eight routed tiles reads -11.0 ps of setup at SS and -10.7 ps
of hold at FF on the same paths.

The next fixes are buffers on the slice's input ports before repair, as the tile's flow has them,
a hold repair in scan_shift mode for scan_en, a lower clock slew target at the window store's read
registers, and a further ECO round on the extracted layout for the last setup and hold misses.

6 Second whole sign-off
=======================

The second whole run (signoff-2) read the eco-3 layout at commit 9f1237b, with structure's allow
entries in place. It was still in its timing audit, 80 minutes in, when these results were written,
and the session's stop ends it, so clocks, sdc, constrained, exceptions, ir, routing, levels and
record did not report. Its excerpt is in signoff_meq_slice_2.txt. The groups that reported are given
in the following table.

+-------------------------------+-----------------------------------------------------------------+
| Result                        | Groups                                                          |
+===============================+=================================================================+
| Passed                        | lock, size, bench, structure, design, coverage, gatesim,        |
|                               | crossings, mutants, grid, lvs, drc, placement, power,           |
|                               | parasitics, corners, macros                                     |
+-------------------------------+-----------------------------------------------------------------+
| Failed                        | equiv, rtl (the 'tool:' rows above), electrical, slack (open)   |
+-------------------------------+-----------------------------------------------------------------+

The timing lines are these.

::

  fail setup/func/SS: -0.001954 ns, u_tile7/sym[1] to u_singularity.sym_in_q[145]; 2 of 29276 endpoints miss
  fail hold/func/FF: -0.011652 ns, u_error_collect.coll_q[56]/QN to u_feed.ws2_q[187]/SI; 2 of 29274 endpoints miss
  fail hold/func/TT: -0.004119 ns, the same path
  fail hold/scan_shift/SS: -0.040237 ns, scan_en to u_symbol_out.sym_q[50]/SE
  fail slew/func/SS: 17 pins over; worst u_window_store.hub_win_q[356]$_DFF_P_/CLK 0.328 ns (at most 0.32)
  fail port_buffers: 528 ports meet logic with no buffer or pad between: scan_en, smp_data[0], ...

The slice's static IR drop has therefore not been measured by either run. Setup at SS is 2.0 ps
short on two endpoints from tile 7's symbol to the correlator, hold is 11.7 ps short at FF on one
scan chain hop, and the fixes of section 5 stand.
