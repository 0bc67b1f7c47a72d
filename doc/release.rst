===========================
Narthex-MEQ Release 1.0
===========================

1 Release
=========

Release 1.0 is the first hand-off of the Narthex-MEQ slice as a hard macro for chip integration.
It holds both hardened levels, the tile (meq_tile) and the slice top (meq_slice) with its eight
tiles and seven SRAMs, built in ASAP7 for a core clock of 1.375 GHz (727 ps) at SS. The release
is made from commit 37e9ce9 of the repository, whose committed record and views it was checked
against. The RTL is frozen at commit 84d22a3, and the layouts are the routed tile and the slice's
ECO layout eco-8.

+------------------+----------------------------------------------------------------------------+
| Item             | Value                                                                      |
+==================+============================================================================+
| Release          | 1.0                                                                        |
+------------------+----------------------------------------------------------------------------+
| Commit           | 37e9ce9 (views and record), built by run signoff-6 from commit 0af6277     |
+------------------+----------------------------------------------------------------------------+
| RTL              | frozen at commit 84d22a3, TAPS 13                                          |
+------------------+----------------------------------------------------------------------------+
| Tile layout      | routed tile, 75.600 x 69.660 um                                            |
+------------------+----------------------------------------------------------------------------+
| Slice layout     | eco-8, 821.664 x 147.960 um                                                |
+------------------+----------------------------------------------------------------------------+

2 Contents
==========

``make handoff`` builds the views of each level into ``build/handoff/LEVEL/`` from the database
that sign-off reads, and checks each one against the routed layout. The LEF and Liberty views are
also committed in ``views/LEVEL/`` with their notes, and sign-off compares them with the views
just built. The views of each level are listed in the following table.

+----------------------+-------------------------------------------+--------------------------------+
| View                 | Files                                     | Committed                      |
+======================+===========================================+================================+
| Layout               | LEVEL.gds, the slice merged with the tile | no, built                      |
+----------------------+-------------------------------------------+--------------------------------+
| Abstract             | LEVEL.lef                                 | yes                            |
+----------------------+-------------------------------------------+--------------------------------+
| Timing views         | LEVEL_ss.lib, LEVEL_ff.lib, and           | yes                            |
|                      | meq_tile_tt.lib                           |                                |
+----------------------+-------------------------------------------+--------------------------------+
| Netlists             | LEVEL.v, and LEVEL_pg.v with physical     | no, built                      |
|                      | cells and supplies                        |                                |
+----------------------+-------------------------------------------+--------------------------------+
| Parasitics           | LEVEL_ss.spef, LEVEL_ff.spef              | no, built                      |
+----------------------+-------------------------------------------+--------------------------------+
| Constraints          | LEVEL_func_ss.sdc, LEVEL_func_ff.sdc,     | no, built                      |
|                      | LEVEL_scan_shift_ss.sdc,                  |                                |
|                      | LEVEL_scan_shift_ff.sdc, LEVEL_views.sdc  |                                |
+----------------------+-------------------------------------------+--------------------------------+

Each timing view was written in a session with its corner alone, from the func constraints
without driving cells. Paths that meet an SRAM rest on the SRAMs' typical-only views, so their
figures in the slice's views are estimates. The Narthex-MEQ Slice Integration Notes say how to
place, supply, clock, reset and test the slice.

3 Sign-off
==========

The release rests on run signoff-6, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout,
which rebuilt both levels from synthesis to GDS and their views, ran the sign-off command in full
at both levels, and ran the project's own checks. The release runs (``--release``) followed on
commit 37e9ce9, which holds signoff-6's record. Their verdicts are listed in the following table.

+---------------------------------+--------+----------------------------------------------------+
| Run                             | Level  | Verdict                                            |
+=================================+========+====================================================+
| signoff-6, whole run, --record  | tile   | SIGNOFF PASS, 28 groups                            |
+---------------------------------+--------+----------------------------------------------------+
| signoff-6, whole run, --record  | slice  | SIGNOFF PASS, 30 groups                            |
+---------------------------------+--------+----------------------------------------------------+
| release run, --release          | tile   | SIGNOFF PASS, 29 groups                            |
+---------------------------------+--------+----------------------------------------------------+
| release run, --release          | slice  | SIGNOFF PASS, 31 groups                            |
+---------------------------------+--------+----------------------------------------------------+

The project's own checks in signoff-6 are listed in the next table, and all of them passed.

+----------------------------------------------+---------------------------------------------------+
| Check                                        | Result                                            |
+==============================================+===================================================+
| Floorplan and scan targets, both levels      | pass, and fails on the seeded moved chain pin     |
+----------------------------------------------+---------------------------------------------------+
| Router markers and slack of the routed flow  | pass, 0 markers at both levels                    |
+----------------------------------------------+---------------------------------------------------+
| Equivalence of synthesized and routed        | equivalent at both levels                         |
| netlists with the RTL                        |                                                   |
+----------------------------------------------+---------------------------------------------------+
| Scan shift through every chain               | pass, 17 slice chains and 2 tile chains           |
+----------------------------------------------+---------------------------------------------------+
| Four-state reset                             | pass, no control output unknown after reset       |
+----------------------------------------------+---------------------------------------------------+
| Flat timing across both levels               | setup 0.0 ps at SS (lock-up latches), hold +8.9   |
|                                              | ps at FF                                          |
+----------------------------------------------+---------------------------------------------------+
| Chain hop between two slices                 | setup +144.7 ps at SS, hold +50.4 ps at FF with   |
|                                              | 50 ps of skew, and fails on the seeded 300 ps     |
+----------------------------------------------+---------------------------------------------------+
| Hand-off view checks                         | pass, view timing within 0.83 ps of static timing |
+----------------------------------------------+---------------------------------------------------+

4 Figures
=========

The main figures of signoff-6 are listed in the following table against the specification.

+------------------------------------------+--------------------------+------------------------------------+
| Figure                                   | Specification            | Measured                           |
+==========================================+==========================+====================================+
| Tile setup slack, SS                     | at least 0               | +14.9 ps                           |
+------------------------------------------+--------------------------+------------------------------------+
| Tile hold slack, FF                      | at least 0               | +3.9 ps                            |
+------------------------------------------+--------------------------+------------------------------------+
| Tile static IR drop                      | at most 0.5%             | 0.24%                              |
+------------------------------------------+--------------------------+------------------------------------+
| Slice setup slack, SS                    | at least 0               | 0.000 ns at the lock-up latches,   |
|                                          |                          | +6.7 ps at registers               |
+------------------------------------------+--------------------------+------------------------------------+
| Slice hold slack, FF                     | at least 0               | +11.5 ps                           |
+------------------------------------------+--------------------------+------------------------------------+
| Slice static IR drop                     | at most 2.5% a rail      | VDD 2.36%, VSS 2.16%               |
+------------------------------------------+--------------------------+------------------------------------+
| Slice clock-pin slew, TT                 | at most 60 ps            | 42.9 ps                            |
+------------------------------------------+--------------------------+------------------------------------+
| Slice port-register skew, SS             | at most 36.35 ps         | 15.5 ps                            |
+------------------------------------------+--------------------------+------------------------------------+
| Slice die area                           | at most 122,000 um2      | 121,573 um2, aspect 5.55           |
+------------------------------------------+--------------------------+------------------------------------+
| Power at TT, workload                    |                          | tile 21.0 mW, slice 325.9 mW       |
+------------------------------------------+--------------------------+------------------------------------+
| Sample-to-symbol latency                 | at most 11 clocks        | 6                                  |
+------------------------------------------+--------------------------+------------------------------------+
| Error-to-update latency                  | at most 9 clocks         | 8                                  |
+------------------------------------------+--------------------------+------------------------------------+

The slice's power counts 247.4 mW in its macros, the eight tiles at 21.0 mW each and the seven
SRAMs by their typical-only views and the specification's powers, so the SRAM part is an estimate.

5 Known limitations
===================

The SRAMs have typical timing views alone, which the constraints derate by 10% at SS and FF, and
abstract views alone, so they stay empty cells in the GDS. Every figure that rests on them is an
estimate.

The slices cannot abut edge to edge, because the register port, cfg_clk and the resets face the
western neighbour and clk and the scan ports lie among the symbol pins. The chip must keep the
channels of the integration notes. The chain hop across a 10 um channel is timed from the slice's
views with 50 ps of skew either way, and not from the two slices' netlists.

The IR drop is judged with ideal sources at the bumps of the slice's own bump map, which repeats
with the slice and not on a chip-wide grid. The package and the bumps themselves are left out.

Placed instances are about 329,900 (8 x 26,433 in the tiles and 118,427 in the top with taps),
over the planned 310,000, because of the band repeater chains and the hold buffers.

6 Rebuilding
============

``make signoff SIGNOFF_FLAGS=--record`` rebuilds both levels from a clean checkout, writes the
views, runs sign-off at both levels and the project's checks, in about 150 minutes on 15 cores.
A release run is then made at each level with ``signoff run signoff/NAME.toml --release`` on the
commit that holds the record, since the command takes ``--release`` and ``--record`` only in runs
of their own.
