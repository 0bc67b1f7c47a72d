================================
Run record: first routed tile
================================

1 Run
=====

The tile was taken from the netlist of synthesis (leakage price 0.15, 90 ps of setup uncertainty:
23,841 cells, 15.9% SLVT) through placement, clock tree, global and detailed routing, fill, GDS and
views with make views-tile, and then signed off with signoff run signoff/meq_tile.toml. The layout
passed through three versions of the flow. Each is listed in runs/runs.csv by its commit.

2 SLVT share
============

On an earlier netlist, placement repair left 29.8% of the cells in SLVT, over the 28% limit. The
repairs inside timing-driven placement and the repairs behind the tree choose SLVT cells freely, and
nothing takes them back once the path has slack to spare. Barring SLVT from repair had cost 42.8 ps.

Each stage now ends with a threshold recovery. SLVT cells are taken from the largest slack down,
each is swapped to its RVT twin, or else its LVT twin, and the swap is kept if the slack through the
cell stays above 10 ps. The first version ran the recovery before detailed placement and
improve_placement, and the placed tile then lost 17 ps of setup slack to the moves that followed.
Run last, on the wires that the cells keep, it costs nothing at the worst path. The effect at
placement is given in the following table.

+--------------------------------------+-----------+-----------+-----------+
| Placed tile                          | WNS (ps)  | TNS (ps)  | SLVT      |
+======================================+===========+===========+===========+
| No recovery                          | +9.2      | 0         | 17.0%     |
+--------------------------------------+-----------+-----------+-----------+
| Recovery before improve_placement    | -7.5      | -66.3     | 5.8%      |
+--------------------------------------+-----------+-----------+-----------+
| Recovery last                        | +9.2      | 0         | 6.0%      |
+--------------------------------------+-----------+-----------+-----------+

3 Sign-off of the second version
================================

The whole run on commit 330db4d failed electrical in its first form, before the ports were
buffered, and ir after it. The lines from the reports follow.

::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 751 ports meet logic with no buffer or pad between: cma_radius[0], ...
  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 0.64529 % (at most 0.5), 4.52 mV at clkbuf_leaf_29_clk (68.796, 41.58)

The ports were buffered with buffer_ports before placement repair, which also took the placed hold
miss of -11.0 ps to +14.6 ps and halved the hold buffers after the tree (810 against 1,598). The
drop was found at a leaf clock buffer, 2.7 um from the nearest M5 strap along a 0.018 um M2 rail.
The M5 straps now stand every 2.7 um, which halves the rail length that feeds each cell.

The same run read hold 5.2 ps below the flow (2.4 ps against 7.6 ps at FF) and setup 7.9 ps above
it (13.7 ps against 5.8 ps at SS). The hold margin of repair was raised from 6 to 10 ps to keep that
gap inside the tile. The figures of the routed tile before and after these fixes are given in the
following table.

+--------------------------------------+------------------+------------------+
| Routed tile                          | 330db4d          | d4e2086          |
+======================================+==================+==================+
| Setup WNS at SS, FF (flow)           | +5.8, +149.4 ps  | +5.0, +146.1 ps  |
+--------------------------------------+------------------+------------------+
| Hold WNS at SS, FF (flow)            | +23.8, +7.6 ps   | +28.4, +9.4 ps   |
+--------------------------------------+------------------+------------------+
| Setup, hold slack (sign-off)         | 13.7, 2.4 ps     | 14.9, 3.9 ps     |
+--------------------------------------+------------------+------------------+
| Largest drop (sign-off)              | 0.645%           | 0.247%           |
+--------------------------------------+------------------+------------------+
| Cells, SLVT share                    | 26,307, 8.2%     | 26,433, 6.8%     |
+--------------------------------------+------------------+------------------+
| Utilization                          | 72.5%            | 73.1%            |
+--------------------------------------+------------------+------------------+
| Router violations, overflow          | 0, 0             | 0, 0             |
+--------------------------------------+------------------+------------------+

4 Sign-off of the third version
===============================

The layout, timing and deck groups were run again on commit d4e2086 (signoff run --only
layout,timing,decks into build/tile/signoff_grid). All 15 groups that ran passed, ir among them,
with the figures below. The hold slack of sign-off is still 5.5 ps below the flow's.

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        30 of 30 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  setup_slack_ns=0.014917 hold_slack_ns=0.003895 power_mw=18.185 ir_drop_pct 0.247

5 Open and unchecked
====================

The mutants and gatesim groups failed in both whole runs on the bench cases rather than on the
layout. Several cases had no readable info.hex while they were being regenerated, and the
synthesized netlist failed the same runs (coef_out_valid against the expected value), so these
groups say nothing about the layout yet. The record check needs a whole run with --record on the
final layout, which was not made. Global routing ends with 11 gcell edges over the adjusted
capacity, with free tracks left on each. ASAP7 has no antenna rules, and the deck checked 36 of
the die's 56 windows. The views have not yet been read by the slice.
