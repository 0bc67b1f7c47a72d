===================================
Run record: slice static IR drop
===================================

1 Before
========

The slice's fourth whole sign-off run (signoff-4, layout eco-5, commit 3a0c33d) read the
following static drop at 0.303 W, with the bumps of that time (VDD from (25, 13) um, VSS from
(50, 38) um, three points a bump on 1.6 um M9 straps).

::

    fail drop/VDD: 7.0589 % (at most 2.5), 49.4 mV at u_window_store.u_bank4.u_sram (35.284, 74.4)
    fail drop/VSS: 19.356 % (at most 2.5), 135 mV at u_window_store.u_bank1.u_sram (12.82, 74.4)

2 Diagnosis
===========

The segment currents that the IR check writes (ir/NET.current.csv) were read for both rails. The
largest VSS currents were all in the first segments of one M9 strap at x = 47.6 um, 38.2, 36.0
and 26.8 mA under the three VSS bumps of the column at x = 50 um, while the largest VDD currents
were 19.9 and 19.3 mA, split between two straps (x = 18.4 and 29.2 um) under the column at
x = 25 um. West of x = 50 um there was no VSS bump, so the VSS current of the hub's west end,
whose 50 um hold 54 mW and the six register files, ran east along M8 and then up one 1.6 um strap
of 0.25 ohm per um. The same cell drop on both rails pointed at the feed and not at the cells:
fillers at x = 1 um read 98 mV on VSS and 8.6 mV on VDD. The second cause was the register
files' own path. Each draws about 10.7 mA, which climbed from its M4 pins to one M7 strap of each
rail (M7 at 10.8 um over an SRAM 8.36 um wide) and then along that strap for up to 10.8 um to the
nearest M8 strap of its rail (M8 at 21.6 um).

3 Changes
=========

The grid and bump plan was written from the current in the Narthex-MEQ Slice Layout, sections 5
and 6, and reviewed before its first run (Narthex-MEQ Design Review, section 3). Two grids were
run, on the synthesis netlist of commit 84d22a3 and the routed tile's views.

* grid-1 (runs place-12 to eco-6): M8 and M9 filled with 1.92 um straps at 6 um pairs with 6 x 6
  cut arrays, M7 straps of their own over the SRAMs at 2.16 um joined to M8, and a checkerboard
  of bumps with VDD from (12.5, 11.5) um and VSS from (37.5, 36.5) um, each bump as points 2 um
  apart along the M9 straps of its rail under the pad.
* grid-2 (runs place-13 to eco-7, commit 6502317): the same straps with the SRAMs' M5 straps at
  1.08 um instead of 2.16 um, and the bump columns moved to VDD at x = 24 um, between the two
  register-file columns, and VSS at x = -1 and 49 um, 14 um outside them. The map repeats with
  the slice. The first trial of grid-2 also counted the next slice's VSS column on the east edge;
  without it (commit 277202d) the figures stayed the same, VDD 2.36% and VSS 2.16%.

4 After
=======

The IR check was run alone (signoff run --only ir, each under its own output folder) on the
routed layouts. The results are listed in the following table.

+-------------+------------------+--------------------------------+--------------------------------+
| Run         | Power            | VDD                            | VSS                            |
+=============+==================+================================+================================+
| signoff-4   | 0.303 W          | 7.06% (49.4 mV, bank 4)        | 19.36% (135 mV, bank 1)        |
+-------------+------------------+--------------------------------+--------------------------------+
| grid-1      | 0.310 W          | 2.61% (18.2 mV, bank 4)        | 3.07% (21.5 mV, bank 1)        |
+-------------+------------------+--------------------------------+--------------------------------+
| grid-2      | 0.310 W          | 2.36% (16.5 mV, SRAM clock     | 2.16% (15.1 mV, bank 1)        |
|             |                  | buffer east of bank 3)         |                                |
+-------------+------------------+--------------------------------+--------------------------------+

grid-1 confirmed the review's case G1. With the one VSS column at x = 37.5 um, the west register
files dropped 20 to 21.5 mV on VSS, and the east ones 17.6 to 18.2 mV on VDD, midway between the
VDD columns at 12.5 and 62.5 um. Away from the hub both rails stayed under 8 mV, and under 4 mV
over most of the tile row. In grid-2 every register file lies within 14 um of a column of each
rail, and the worst drop moved to the logic in the channel between the register files and the
snapshot SRAM. The global route of grid-2 exceeded the adjusted capacity on 944 gcell edges, all
with free tracks, as before the change, and detailed routing left no marker.

5 Not checked
=============

The drop was judged at one bump map. Six slices abutted on a chip-wide 50 um grid would see six
different bump offsets, and the map is therefore stated as one that repeats with the slice
(review case G2). Current density is not judged by the sign-off's IR check, and no check of the
project's own reads it.
