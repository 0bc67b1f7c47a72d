==================================
Run record: slice clock tree
==================================

1 Before
========

The slice's fourth whole sign-off run (signoff-4, layout eco-5, commit 3a0c33d) failed the clock
group in both modes.

::

    fail slew/func/TT: 135.06 ps (at most 60), u_gradient.hub_err_q[111]$_SDFF_PP0_/CLK; 168 of 11186 pins over
    fail port_skew/func/SS/clk: 0.061378 ns (at most 0.03635), u_window_store.hub_win_q[38]$_DFF_P_/CLK at 0.3821, mean 0.3207
    fail port_skew/func/TT/clk: 0.042986 ns (at most 0.03635), u_window_store.hub_win_q[38]$_DFF_P_/CLK at 0.2957, mean 0.2528

Flat timing of eco-5 read clk 272.5 to 422.6 ps after its pin at SS across both levels.

2 Diagnosis
===========

Of the 11,186 clock pins, 10,936 had 20 to 45 ps of slew at TT and 53 had up to 60 ps. The 168
pins over the limit, at 121 to 135 ps, were exactly the 24 registers on each of seven leaf nets
(clknet_leaf_207, 213, 244, 245, 252, 254 and 261). Each of these leaves also carried the clock
pins of one SRAM, which the tree stage had taken off the macro tree and joined after the tree to
the leaf of the nearest register. A register file's two clock pins load about 50 fF, against
about 17 fF for 24 register pins, so those leaves slowed to 141 ps at SS, and the registers on
them came late: hub_win_q[38] was one of them. The 422.6 ps of flat timing was the late arrival
at register file 4's rclk on such a leaf, and the 272.5 ps was the early-derated arrival at a
tile register, so the spread mixed the SRAM leaves with the 10% between early and late derates.
The SS to TT ratio of clock-pin slew over all pins of signoff-4 was 1.38 on average and 1.43 on
the slow pins.

3 Changes
=========

The tree was set from the limits in the Narthex-MEQ Slice Specification, section 12, in commit
6502317.

* Slew aim: the TT limit of 60 ps at every clock pin is 84 ps at SS at the measured ratio of 1.4,
  so the tree aims at 80 ps at SS (set_max_transition -clock_path).
* SRAM clocks: each SRAM's clock pins get a BUFx12f of their own on the input net of their
  nearest register's leaf buffer, so the SRAM is clocked one buffer below the same branch as the
  registers that it reads and writes, and no register leaf carries an SRAM. A first trial
  (grid-1) used a buffer of the leaf's size (BUFx4), which gave the register files' clock pins
  141 ps of slew at SS and 73 ps at TT, and came 37 ps after the registers' mean at SS.
* Unchanged: BUFx4, BUFx8 and BUFx12f SLVT buffers with a BUFx16f root at clk, clusters of 24
  sinks within 40 um, clock wires on M4 to M7, and the tiles balanced by the insertion delay of
  their timing views.

4 After
=======

The clock pin groups of the project's clock report (scripts/clock_report.tcl, at the ECO stage
and in flat timing) are given in the following table, as late arrivals at SS in ps.

+-------------------------+-------------------------------+-------------------------------+
| Group                   | eco-5 (flat)                  | eco-7 (flat)                  |
+=========================+===============================+===============================+
| top registers (11,105)  |                               | 318.8 to 381.7, mean 350.4    |
+-------------------------+-------------------------------+-------------------------------+
| tile registers (21,272) |                               | 320.6 to 343.9, mean 332.7    |
+-------------------------+-------------------------------+-------------------------------+
| SRAM clock pins (13)    | up to 422.6                   | 349.6 to 374.4, mean 363.7    |
+-------------------------+-------------------------------+-------------------------------+
| tile clk pins (8)       | 156.3 (earliest, flow)        | 188.2 to 203.2 (flow)         |
+-------------------------+-------------------------------+-------------------------------+
| all clk pins, early to  | 272.5 to 422.6                | 275.1 to 381.7                |
| late                    |                               |                               |
+-------------------------+-------------------------------+-------------------------------+

Sign-off's timing of grid-1 (signoff run --only clocks,slack) found every register clock pin at
20 to 40.5 ps of slew at TT. Only the five register files' rclk pins were over the limit, at
73 ps, with the leaf-sized buffer that eco-7 replaced. Every clk register arrived at SS between
306.3 and 340.3 ps, at most 19.2 ps from the mean of 321.1 ps, against 36.35 ps. The whole
sign-off run of the release layout (signoff-5, eco-7) passed all 16 clock items:

::

    slew/func/TT: 42.014 ps (at most 60), u_gradient.grad_q[886]$_SDFF_PP0_/CLK; 0 of 11186 pins over
    port_skew/func/SS/clk: 0.01688 ns (at most 0.03635), u_spine.coef_out_q[822]$_SDFF_PP0_/CLK at 0.3116, mean 0.3284
    port_skew/func/TT/clk: 0.015762 ns (at most 0.03635)
    port_skew/func/FF/clk: 0.016052 ns (at most 0.03635)

5 Not checked
=============

The clock report's group columns take a pin's latest late arrival and earliest early arrival over
the loaded corners. The flow loads SS and FF together, so its columns read SS late and FF early;
flat timing loads one corner at a time.
