===========================
Narthex-MEQ Slice Layout
===========================

1 Design
========

The slice (meq_slice) is a strip with the hub at its west end, one row of the eight hardened tiles
between a north and a south band, and a narrow column at its east end. Samples enter at the north
edge and are registered over the tile row, symbols leave at the south edge under their tiles, and
the coefficient chain crosses the strip from the west edge to the east edge. The hub holds the
seven SRAMs and the adaptation logic. The spine trunk runs from the spine source register in the
hub along the south band to tiles 0 to 3 and to the trunk register (trunk_q) at mid-strip, which
feeds tiles 4 to 7 and the coef_out registers in the east column.

Signals use M1 to M7. M8 and M9 carry the supply alone. The tiles own M1 to M6 over their area, so
horizontal buses run in the bands and vertical top wires cross the tiles on M7.

.. figure:: figures/slice_placement.png

   Placed slice of the first placement run, north at the top. The hub with its SRAM columns
   is at the west end.

2 Outline
=========

2.1 Strip height and tile row
-----------------------------

The strip height follows from the tile and the two bands. The tile row is placed on the south band,
and every tile stands in R0 with its window pins facing north. The sizes are given in the following
table (all in um).

+--------------------------+---------------------------------------+---------------+
| Quantity                 | Rule                                  | Value         |
+==========================+=======================================+===============+
| South band               | 34.0, up to whole rows                | 34.020        |
+--------------------------+---------------------------------------+---------------+
| Tile                     | tile LEF                              | 75.600 x      |
|                          |                                       | 69.660        |
+--------------------------+---------------------------------------+---------------+
| North band               | 28.0, the strip rounded up to rows    | 28.080        |
+--------------------------+---------------------------------------+---------------+
| Strip height             | south band + tile + north band        | 131.760       |
+--------------------------+---------------------------------------+---------------+
| Tile pitch               | tile + 8.0 channel, on a 0.432 step   | 83.376 to     |
|                          |                                       | 83.808        |
+--------------------------+---------------------------------------+---------------+
| Tile row end             | hub + 7 pitches + tile                | 783.216       |
+--------------------------+---------------------------------------+---------------+
| East column              | 10.0, up to the 0.432 step            | 10.368        |
+--------------------------+---------------------------------------+---------------+
| Strip width              | row end + east column                 | 793.584       |
+--------------------------+---------------------------------------+---------------+

The 0.432 um step is a whole number of sites (8 x 0.054 um) and of M5 tracks (9 x 0.048 um), so
every tile keeps its pins on the top's tracks.

2.2 Hub width
-------------

The hub is sized from its SRAMs and the cell area of its units. Each flop counts at the size of its
scan twin, which replaces it after the floorplan, and each gate counts with the unit that most of
its fan-out belongs to. The derivation is given in the following table.

+-----------------------------------+--------------------------------------------+--------------+
| Quantity                          | Rule                                       | Value        |
+===================================+============================================+==============+
| Six fakeregfile_64x64             | 6 x (8.36 + 4) x (28.0 + 4), 2 um halos    | 2,373 um²    |
+-----------------------------------+--------------------------------------------+--------------+
| One fakeram_256x64                | (16.72 + 4) x (42.0 + 4)                   | 953 um²      |
+-----------------------------------+--------------------------------------------+--------------+
| Hub logic                         | gradient, accumulators, spine, snapshot,   | 7,669 um²    |
|                                   | window store, register port and file, top  |              |
+-----------------------------------+--------------------------------------------+--------------+
| Hub area at 60% utilization       | 3,326 + 7,669 / 0.60                       | 16,108 um²   |
+-----------------------------------+--------------------------------------------+--------------+
| Hub width                         | area / 131.760, up to the 0.432 step       | 122.256 um   |
+-----------------------------------+--------------------------------------------+--------------+
| Least width                       | SRAM columns with channels, + 24 um logic  | 85.9 um      |
+-----------------------------------+--------------------------------------------+--------------+

The cell areas of the units are listed in the following table (from the synthesis netlist).

+--------------------+---------+------------+--------------------+
| Unit               | Cells   | Area um²   | Region             |
+====================+=========+============+====================+
| u_gradient         | 29,619  | 3,927.1    | hub                |
+--------------------+---------+------------+--------------------+
| u_accumulators     | 14,368  | 2,035.9    | hub                |
+--------------------+---------+------------+--------------------+
| u_spine            | 6,958   | 1,076.9    | hub                |
+--------------------+---------+------------+--------------------+
| u_snapshot         | 1,559   | 241.8      | hub                |
+--------------------+---------+------------+--------------------+
| u_window_store     | 780     | 184.9      | hub                |
+--------------------+---------+------------+--------------------+
| u_singularity      | 8,039   | 1,202.0    | south band         |
+--------------------+---------+------------+--------------------+
| u_feed             | 3,452   | 663.9      | north band         |
+--------------------+---------+------------+--------------------+
| coef_out registers | 2,504   | 414.0      | east column        |
+--------------------+---------+------------+--------------------+
| Other units        | 2,771   | 324.1      | hub and south band |
+--------------------+---------+------------+--------------------+
| Total              | 70,050  | 10,066.6   |                    |
+--------------------+---------+------------+--------------------+

The bands are far emptier than the hub (north 3.6%, south 5.9%, east column 30.3%). Their height
is set by the routing tracks that the window fan-out and the trunk need, not by cells.

3 Floorplan
===========

The six two-port SRAMs stand as two columns of three in the hub, with the single-port snapshot
SRAM east of them. All are mirrored (MY) so that their pin edges face east towards the gradient
engine and the accumulators. The hub logic is held in an exclusive region during global placement,
and the correlator under tiles 2 to 5. Both regions are removed before repair, so that repair
buffers can stand anywhere. Tap cells are placed every 25 um in every row, with 2 um halos round
the SRAMs.

Several registers are placed by the script before global placement and stay fixed through the
later stages, because their place follows from the data flow. They are listed in the following
table.

+-----------------------------+------------------------------------------+--------------------------------------+
| Registers                   | Place                                    | Reason                               |
+=============================+==========================================+======================================+
| u_feed.smp_q, smp_vq        | top three rows, under their north pin,   | the input budget leaves no room for  |
|                             | with the synchronous reset gate beside   | a wire across the strip              |
+-----------------------------+------------------------------------------+--------------------------------------+
| u_symbol_out.sym_q          | bottom row, over their south pin         | output budget                        |
+-----------------------------+------------------------------------------+--------------------------------------+
| u_spine.coef_out_q          | east column, at the height of their pin  | output budget                        |
+-----------------------------+------------------------------------------+--------------------------------------+
| u_reset_sync                | mid-strip, middle of the south band      | its fan-out spans half the strip     |
|                             |                                          | each way                             |
+-----------------------------+------------------------------------------+--------------------------------------+

The synchronized core reset reaches about 8,000 gates. The buffers that synthesis put on it are
removed, and its loads are grouped by place: each 24 x 16 um bin with four or more loads gets a
buffer at its centre, and the bins of each 98 um column share a second buffer.

4 Pins
======

The pin placement is given in the Narthex-MEQ Slice Specification, section 11.3. The chain pins of
both sides sit at the same heights on every third M4 or M6 track, so abutted slices join with
straight wires. clk is at the centre of the south edge.

5 Power grid
============

The grid runs from the M1 and M2 rails to M9. M5 and M6 run at twice the stock pitch, so that the
bands keep their M4 and M6 tracks for the trunk and the window fan-out. The straps are given in the
following table (in um).

+-------+------------+---------+---------+--------+-------------------------------------+
| Layer | Width      | Spacing | Pitch   | Offset | Connection                          |
+=======+============+=========+=========+========+=====================================+
| M1    | 0.018      |         | 0.54    | 0      | rails                               |
+-------+------------+---------+---------+--------+-------------------------------------+
| M2    | 0.018      |         | 0.54    | 0      | rails                               |
+-------+------------+---------+---------+--------+-------------------------------------+
| M5    | 0.120      | 0.072   | 4.32    | 1.50   | to M2                               |
+-------+------------+---------+---------+--------+-------------------------------------+
| M6    | 0.288      | 0.096   | 8.64    | 1.504  | to M5                               |
+-------+------------+---------+---------+--------+-------------------------------------+
| M7    | 0.544      | 0.544   | 10.80   | 2.00   | to M6 (cut pitch 0.078), tile pins  |
+-------+------------+---------+---------+--------+-------------------------------------+
| M8    | 1.600      | 1.600   | 21.60   | 4.00   | to M7                               |
+-------+------------+---------+---------+--------+-------------------------------------+
| M9    | 1.600      | 1.600   | 10.80   | 4.00   | to M8 (cut pitch 0.114), bumps      |
+-------+------------+---------+---------+--------+-------------------------------------+

The tiles' M6 supply pins are joined from the M7 straps. The SRAMs' M4 supply pins get M5 and M6
straps of their own at half the core pitch.

6 Bump model
============

The slice is fed from the chip's bumps on a 50 um grid for each rail, VDD from (25, 13) um and VSS
from (50, 38) um. Each bump is a 16 um pad, and it is modelled as the points on the M9 straps under
the pad at a 6 um step. The points are generated from the floorplan DEF into
signoff/meq_slice.bumps.toml.

7 Scan chains
=============

Every flop except the four synchronizer flops is swapped for its scan twin after the floorplan,
and the chains are stitched by place after the first global placement. The clk flops are cut into
sixteen chains in strips along the die, each taken south to north and north to south in columns
of 4 um, and chain i ends in a low-transparent lock-up latch ahead of tile i/2's scan input. The
chains are listed in the following table.

+-----------+---------------------------+--------------------+--------------------------+
| Chains    | Flops                     | Top flops          | Ends in                  |
+===========+===========================+====================+==========================+
| 0 to 15   | clk flops, by place       | 634 to 637 each    | lock-up latch, then the  |
|           |                           |                    | tile chain i mod 2       |
+-----------+---------------------------+--------------------+--------------------------+
| 16        | cfg_clk flops             | 79                 | scan_out[16]             |
+-----------+---------------------------+--------------------+--------------------------+

No chain ends on the first stage of a synchronizer.

8 Clocks
========

clk enters at the centre of the south edge. The tree builder takes its root there and balances the
eight tile clk pins, by the insertion delay that the tile's timing views state, against the top's
register trees. The tree uses SLVT buffers (BUFx4, BUFx8 and BUFx12f, with a BUFx16f root), with
sink clusters of at most 24 registers and 40 um, and its wires are estimated on M5.

The SRAM clock pins are taken off their nets before the tree is built, because the tree builder
would otherwise put them on the macro tree with the tiles and clock them ahead of the registers
that exchange data with them. After the tree each pin is joined to the leaf net of the nearest
register that shared its clock. The cfg_clk tree stays in the hub with the register port.

After the tree the constraints are read again with the tree marked as built, so that the port
budgets count from the registers' mean clock arrival. Setup and hold are then repaired with SS for
setup and FF for hold, with 5 ps of hold margin. scripts/clock_report.tcl reports the insertion
delay and skew of each clock at each corner.

9 Measured figures
==================

The figures below come from the first complete pass on the netlist without the trunk register,
with the routed tile's views. The clock-tree and global-route stages time SS for setup and FF for
hold, and the placement SS alone. The results of each stage are given in the following table.

+---------------------+-----------+-------------+---------+-----------+---------+---------+-------+
| Stage               | Setup SS  | TNS SS      | Hold SS | Setup FF  | Hold FF | Cells   | Util. |
|                     | ps        | ns          | ps      | ps        | ps      |         |       |
+=====================+===========+=============+=========+===========+=========+=========+=======+
| Placement           | -136.6    | -126.1      | 2.0     |           |         | 112,450 | 56%   |
+---------------------+-----------+-------------+---------+-----------+---------+---------+-------+
| Clock tree          | -132.2    | -104.7      | 13.0    | 101.6     | 0.7     | 110,584 | 55%   |
+---------------------+-----------+-------------+---------+-----------+---------+---------+-------+
| Global route        | -766.3    | -1,796.6    | 12.0    | -278.5    | 0.6     | 144,333 | 59%   |
+---------------------+-----------+-------------+---------+-----------+---------+---------+-------+

The detailed route left 300,111 markers (shorts and end-of-line keep-outs on M4 to M6, nine in
ten of them in the south band), 202 wiring faults and no antenna violation. Extraction refuses a
layout with shorts, so the routed design has no extracted timing.

The spine trunk is the worst group, and it is listed in the following table (slack in ps).

+--------------------------+------------+------------+--------------+
| Path group               | Placement  | Clock tree | Global route |
+==========================+============+============+==============+
| Spine to coef_out        | -136.6     | -113.7     | -766.3       |
+--------------------------+------------+------------+--------------+
| Spine to tile coef       | -125.9     | -110.7     | -689.0       |
+--------------------------+------------+------------+--------------+
| Reset synchronizer       | -118.0     | -132.2     | -658.3       |
+--------------------------+------------+------------+--------------+
| Sample pins to smp_q     | 353.9      | 183.4      | 26.9         |
+--------------------------+------------+------------+--------------+

At global route the trunk still runs on M4 to M7, but the south band is used at up to 155% of its
adjusted horizontal capacity, and 3,200 gcell edges have no free track. The nets detour, and setup
repair on the global routes added about 34,000 buffers without gain. The measured clock tree is
given in the following table (in ps).

+----------+--------+-----------------------+-------------------+-------------------+
| Clock    | Corner | Insertion delay       | Register skew,    | Register skew,    |
|          |        |                       | setup             | hold              |
+==========+========+=======================+===================+===================+
| clk      | SS     | 163.5 to 405.2        | 201.6             | 174.4             |
+----------+--------+-----------------------+-------------------+-------------------+
| clk      | FF     | 113.2 to 265.8        | 139.4             | 124.1             |
+----------+--------+-----------------------+-------------------+-------------------+
| cfg_clk  | SS     | 119.8 to 140.8        | 26.3              | 12.5              |
+----------+--------+-----------------------+-------------------+-------------------+
| cfg_clk  | FF     | 85.2 to 99.2          | 25.1              | 11.2              |
+----------+--------+-----------------------+-------------------+-------------------+

The earliest clk arrival is at the tile clk pins and the latest at the window store's read clocks.
With the tile's own tree (128 to 172 ps at SS, from its timing view) the tile registers are clocked
at 279 ps and the spread over all clk registers is 126 ps. The tree builder spends the rest of the
skew on timing, because no skew limit is set.

The trunk register and the local reset registers took the placed worst slack to -14.5 ps on the
next netlist, as given in the run record "Run record: slice trunk and reset registers". The bands
have not yet been resized for the congestion, so that netlist has not been routed.
