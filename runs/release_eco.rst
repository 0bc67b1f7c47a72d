==============================================
Release 1.1 functional ECO on the routed slice
==============================================

1 Approach
==========

Release 1.1 adds the saturation counter (SATURATIONS at 0x0B) and makes RELOAD_COUNT saturate
(Narthex-MEQ Slice Specification, sections 1.3, 5.1 and 6). It is made on the routed slice of
release 1.0 (eco-8) and moves no placed cell. No tool computes a functional patch, so the stage
derives one from the routed database itself. The routed netlist is written out, and the overflow
signal of each accumulator part's saturating add is found among the nets of that part's adder by
bit-parallel simulation of their cones against the arithmetic (flow/slice/release_edits.py). Of the
104 parts, 73 have a net that carries the overflow or its complement, 23 carry the positive and
the negative overflow on two nets, and 8 carry one of them and the carry into the sign bit, from
which the other is formed with one gate. The clip flags tap these nets, and the strobes, the
counter, the RELOAD_COUNT limit and the read path at 0x0B are built from register outputs. New
registers take the names that synthesis gives the patched RTL, so that equivalence pairs them.

The stage (flow/slice/release.tcl) places the new cells with every other cell locked, routes the
changed nets incrementally, pads new hold paths, swaps cells of slowed accumulator paths to a faster
threshold of the same footprint, and fills.

2 Runs
======

The ECO stage was run five times on eco-8 before it was made a stage of the build. The runs are
listed in the following table, with the flow's extracted figures.

+-------+-----------------------------------------------+-------+----------+---------+---------+
| Run   | Change                                        | Cells | Setup SS | Hold FF | Markers |
|       |                                               | added | (ps)     | (ps)    |         |
+=======+===============================================+=======+==========+=========+=========+
| A     | Clip flags per tap, ripple-carry counter, the | 294   | -574.3   | -19.9   | 0       |
|       | clock of the nearest update counter flop      |       |          |         |         |
+-------+-----------------------------------------------+-------+----------+---------+---------+
| B     | Prefix carries, at most three new flops on a  | 301   | -138.0   | +8.8    | 0       |
|       | clock leaf, hold pads on new scan hops        |       |          |         |         |
+-------+-----------------------------------------------+-------+----------+---------+---------+
| C     | Clip flags per part, placed at the tapped     | 428   | -169.6   | +3.9    | 0       |
|       | driver                                        |       |          |         |         |
+-------+-----------------------------------------------+-------+----------+---------+---------+
| D     | Inverting OR tree, count selected in the last | 432   | -0.0     | +4.8    | 0       |
|       | gate, threshold swaps below 25 ps anywhere    |       |          |         |         |
+-------+-----------------------------------------------+-------+----------+---------+---------+
| E     | Threshold swaps only on accumulator endpoints | 432   | -0.0     | +3.5    | 0       |
|       | below 12 ps                                   |       |          |         |         |
+-------+-----------------------------------------------+-------+----------+---------+---------+

In run A the count rippled through 16 AND gates after the clip flags (-574.3 ps), and 44 new flops
on one clock leaf drove its slew to 165 ps. In run B the counter still missed by 138 ps, the
per-tap clip flags by up to 94 ps, and accumulator paths by up to 51 ps, because each tap hung a
wire of tens of micrometres on the overflow net in the middle of the accumulate-and-saturate path.
Run C gave every part its own flag at the tapped driver, which left the flags with slack and the
accumulators at -20.3 ps at worst (u_accumulators.acc_y_q[152]). The counter paths then ran through
twelve gates from a flag to the count (-169.6 ps): the OR of 52 flags in non-inverting gates, the
strobe, the limit and the hold at zero in series. Run D formed the OR in alternating NAND3 and NOR3
levels, joined the strobes in one AO22, formed the count plus one from the count alone, and let the
strobe select in the last gate. It swapped 2,254 cells on every path below 25 ps, most of them on
paths that the ECO had not touched. Run E took only paths that end in the accumulators, below a
margin of 12 ps, which covers the 6.7 ps that sign-off read above the flow at these registers at
release 1.0. It swapped 620 cells (612, 8 and 0 in three rounds) and closed with the lock-up
latches at 0.0 ps, as at release 1.0.

The first sign-off run of the ECO configuration found 16 registers whose next state differed from
the patched RTL's synthesized netlist, u_reg_port.core_rdata_q[0] to [15]. The read path at 0x0B
took the count's inverted output after the counter had been rebuilt with a true output beside each
flop, so a read of SATURATIONS returned the complement. A simulation of the cone of
core_rdata_q[0] with the address held at 0x0B in half of 2,048 random states gave 72 wrong values
on the layout and none on the synthesized netlist. The read gate now takes the flop's QN, and the
stage was run again (582 threshold swaps in one round, 4 hold pads, setup -0.0 ps SS, hold +6.4 ps
FF in the flow).

The figures of the stage as the build ran it and of the sign-off run are given in the release
notes (Narthex-MEQ Release 1.1, sections 2 and 3) and in runs.csv.

3 Not checked by the flow
=========================

The flow's figures do not judge the frozen layout, equivalence or the SLVT share. Those rest on
the sign-off run of the ECO configuration and the netlist checks, named in the release notes.
