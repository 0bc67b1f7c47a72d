=====================================
Run record: slice timing closure
=====================================

1 Run
=====

The second whole sign-off run of the slice (signoff-2, on eco-3) left four kinds of miss. Hold
failed by 40.2 ps at SS in scan_shift on scan_en, which the layout never timed because func holds
it at 0. 528 input ports met logic without a buffer. 17 clock pins of the window store's read
registers had 328 ps of slew against the 320 ps limit, and extracted setup and hold missed by
2.0 ps and 11.7 ps. The fixes below were tried in the runs place-7 to eco-5 of runs.csv, on the
synthesis netlist of commit 84d22a3 and the routed tile's views. The layout that they led to is
eco-5, made by the scripts of commit 3a0c33d.

2 scan_en in the layout
=======================

The constraints now have a layout mode in which func is timed with scan_en free, with an input
delay of 0 to 100 ps, so that repair sees the scan_en tree's hold. The first trial (place-7) gave
scan_en one input delay on clk, and the flow then timed it into the cfg_clk registers of chain 16
as a path between the clocks.

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_reg_port.cmd_wdata_q[11]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by cfg_clk)
    -643.7   slack (VIOLATED)

scan_en now has an input delay on each clock, and the paths from one clock's delay to the other
clock's registers are left out, because in scan_shift both clocks run in step and every register
takes scan_en on its own clock. This holds in the layout mode alone, and sign-off's modes keep
their own constraints. With scan_en free in placement as well (place-8), its net of 11,000 loads
led timing-driven placement, and the clock tree stage read -89.4 ps in the gradient engine against
-47.6 ps in cts-2. Placement therefore times func with scan_en held, and the layout mode starts at
the clock tree.

3 Port buffers
==============

buffer_ports puts a BUFx2 at every switching input, 1,427 in place-10. scan_en is held during
placement, and port buffering and repair_design leave a net under case analysis alone, so its
case analysis is lifted for those two steps and set again before timing repair. Outputs
leave their pin registers directly, as sign-off asks only for input buffers. Buffers on the outputs
as well (place-9) gave -60.4 ps after placement's global route. With inputs alone the placement
read -9.7 ps before its global route, against -11.5 ps for place-6, and -75.8 ps after the repair
on that global route, against -19.8 ps. The scripts of place-6 were run again in the new build
(place-6r) and gave place-6's figures exactly, so the difference comes from the new cells and the
repair on the global route, not from the build.

4 Repair at global route
========================

groute-3 showed that repair_design on global-route parasitics had become the largest loss. It
inserted 17,580 buffers in 16,841 nets, most of them over the tiles and none over a slew or load
limit, and setup went from -119.1 to -564.2 ps before repair_timing won most of it back. The
router's messages on this are kept in the tools notes.

The same clock tree routed without repair_design (groute-4) read -50.4 ps against -149.2 ps, and
no net broke a limit. repair_design now runs at placement alone.

5 Hold on a scan hop
====================

groute-4 also showed why the hold miss of signoff-2 survived every repair. The hop from
u_error_collect.coll_q[56] to the SI pin of u_feed.ws2_q[187] starts on a repeater-chain net,
which is dont_touch, so repair_timing passed it by.

::

    0.5  198.3 ^ u_error_collect.coll_q[56]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
   36.8  235.1 v u_error_collect.coll_q[56]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    6.0  241.2 v u_feed.ws2_q[187]$_DFF_P_/SI (SDFHx3_ASAP7_75t_L)
        -25.0   slack (VIOLATED)

The ECO now pads such hops. Each SI pin that misses the hold margin gets one BUFx2 for each 10 ps
that it lacks, at most four, with the chain net released for the insertion alone.

6 Clock slew and the ECO
========================

The clock tree aims at a lower slew than the limit's, so that the window store's read registers
keep under the 320 ps limit once routed. The ECO runs two rounds, each on its own extraction, with
5 ps of setup and 12 ps of hold margin, because sign-off read hold 3 ps worse than the ECO on
eco-3. The first round added 2,104 hold buffers and 3 scan hold pads and routed 4,078 nets again,
the second 172 hold buffers and 361 nets. The figures of the stages are given in the following
table (slack in ps, hold at FF).

+---------------------------+-------------+----------+------------+-----------+----------------+
| Stage                     | Before      | Setup SS | TNS SS     | Hold FF   | Router markers |
+===========================+=============+==========+============+===========+================+
| Placement, on its global  | place-6     | -19.8    | -367.7     |           |                |
| route                     |             |          |            |           |                |
+---------------------------+-------------+----------+------------+-----------+----------------+
| Placement, on its global  | place-10    | -75.8    | -20,629.8  |           |                |
| route                     |             |          |            |           |                |
+---------------------------+-------------+----------+------------+-----------+----------------+
| Clock tree                | cts-2       | -47.6    | -2,034.6   | -39.0     |                |
+---------------------------+-------------+----------+------------+-----------+----------------+
| Clock tree                | cts-3       | -0.0     | 0.0        | 5.4       |                |
+---------------------------+-------------+----------+------------+-----------+----------------+
| Global route              | groute-2    | -66.8    | -14,057.5  | -36.4     |                |
+---------------------------+-------------+----------+------------+-----------+----------------+
| Global route              | groute-5    | -94.2    | -6,133.0   | 2.7       |                |
+---------------------------+-------------+----------+------------+-----------+----------------+
| Detailed route, extracted | route-3     | -47.1    | -3,720.2   | -8.6      | 0              |
+---------------------------+-------------+----------+------------+-----------+----------------+
| Detailed route, extracted | route-4     | -16.7    | -96.8      | 0.9       | 0              |
+---------------------------+-------------+----------+------------+-----------+----------------+
| ECO, extracted            | eco-3       | -4.8     | -24.0      | -8.6      | 0              |
+---------------------------+-------------+----------+------------+-----------+----------------+
| ECO, extracted            | eco-4       | -0.0     | 0.0        | 6.3       | 0              |
+---------------------------+-------------+----------+------------+-----------+----------------+

The setup slack of cts-3 and eco-4 rounds to zero with no negative total.

7 First window stage
====================

groute-5 left its worst paths in the feed's window select, from u_feed.ws_sel_q through 15
repeaters to ws1_q, and flat timing on eco-4 still read -10.5 ps there. The first window stage
stood beside the hub (x of 190 to 253 um), so the sample words of the far positions crossed the
whole strip in one clock and the second stage carried them only a few um. ws1_q and ws_sel_q are
now seeded as a block of 84 rows in the north band at the trunk register's x, so that each stage
spans about half the strip. On the same scripts otherwise this took global route from -94.2 to
-45.0 ps (groute-d). The flow then replaced two options that OpenROAD's commands lack: scan_en's
case analysis is lifted around port buffering and repair_design, and the tree's slew aim is set
by set_max_transition -clock_path. Those runs are given in the following table (slack in ps, hold
at FF).

+---------------------------+-------------+----------+------------+-----------+----------------+
| Stage                     | Run         | Setup SS | TNS SS     | Hold FF   | Router markers |
+===========================+=============+==========+============+===========+================+
| Placement, on its global  | place-11    | -45.6    | -1,774.7   |           |                |
| route                     |             |          |            |           |                |
+---------------------------+-------------+----------+------------+-----------+----------------+
| Clock tree                | cts-4       | -0.0     | 0.0        | 5.9       |                |
+---------------------------+-------------+----------+------------+-----------+----------------+
| Global route              | groute-6    | -72.6    | -9,311.6   | 7.0       |                |
+---------------------------+-------------+----------+------------+-----------+----------------+
| Detailed route, extracted | route-5     | -31.6    | -511.8     | 7.1       | 0              |
+---------------------------+-------------+----------+------------+-----------+----------------+
| ECO, extracted            | eco-5       | -0.0     | 0.0        | 13.2      | 0              |
+---------------------------+-------------+----------+------------+-----------+----------------+

groute-6 left every gcell edge within its tracks. Its worst paths ran from the spine to tile 3 and
from the window store's write pointer to the register files, and the ECO closed them. eco-5 holds
104,810 logic cells, 12.5% of them SLVT, and 12,007 tap cells.

8 Sign-off
==========

The third whole run (signoff-3, on eco-4) passed every group up to power, equivalence and RTL
comparison included, once the configuration held the tiles' scan_in pins at 0 in functional mode.
It was stopped after 57 minutes so that the whole run could be given to eco-5
(``runs/signoff_meq_slice_3.txt``). The fourth run (signoff-4, on eco-5) is excerpted in ``runs/signoff_meq_slice_4.txt``. It read
the configuration of commit e3159fb and the pending list as committed at 33a8be3, and took
2 hours. It is the first whole run of the slice to reach its verdict: SIGNOFF FAIL, with 25 groups
passed. Its electrical limits and its hold in both modes pass (+12.3 ps at FF), and four groups
fail on the design.

::

    fail setup/func/SS: -0.000749 ns (at least 0), u_tile7/err[1] to u_error_collect.coll_q[113]$_DFF_P_/D
    fail drop/VDD: 7.0589 % (at most 2.5), 49.4 mV at u_window_store.u_bank4.u_sram (35.284, 74.4)
    fail drop/VSS: 19.356 % (at most 2.5), 135 mV at u_window_store.u_bank1.u_sram (12.82, 74.4)
    fail slew/func/TT: 135.06 ps (at most 60), u_gradient.hub_err_q[111]$_SDFF_PP0_/CLK; 168 of 11186 pins over
    fail port_skew/func/SS/clk: 0.061378 ns (at most 0.03635), u_window_store.hub_win_q[38]$_DFF_P_/CLK at 0.3821, mean 0.3207
    error run: runs/signoff.csv has no row for meq_slice: run once with --record, and commit it

The setup miss runs from tile 7's error output through seven repeaters of the tile error chain,
whose nets are dont_touch, so the ECO could not resize them. The next fix is to let the ECO size
chain repeaters on paths that miss.

The IR drop was measured for the first time. With 0.303 W in the slice, VSS drops 114 to 135 mV
along the hub's west end, whose nearest VSS bump is 38 um away, and 15 to 20 mV over most of the
strip; VDD drops 34 to 49 mV at the register files and up to 20 mV elsewhere. Both are over the
2.5% share of the top (17.5 mV) in places well away from the hub, so the M8 and M9 straps (1.6 um)
and the hub's supply have to be designed again; the run did not test a fix.

The clocks group reported for the first time. The limit on clock-pin slew at TT is 60 ps, and the
tree, which aims at 200 ps at SS, leaves 168 pins over it; the next tree must aim at that limit.
One port register of the window store (hub_win_q[38]) is clocked 61.4 ps after the port
registers' mean at SS, against 36.35 ps. No whole run of the slice has been made with --record, so
runs/signoff.csv has no row for it. The pending rows of the port buffers, the clock slew and hold,
which no longer failed, also counted as failures in this run and were removed after it.
