# Narthex-MEQ

Narthex-MEQ is the dual-polarization blind MIMO equalizer slice of a coherent 100G DP-QPSK receive
DSP, built as a hard macro in ASAP7 at 1.375 GHz (727 ps). Each clock it takes 20 complex samples per
polarization from the CD compensator, equalizes four symbol positions in both polarizations with
T/2-spaced 13-tap butterfly FIRs, adapts the coefficients by the constant-modulus algorithm in the
master slice and passes them on a chain to the other slices, and sends 8 symbols to carrier
recovery. It is hardened in two levels: eight identical tiles (`meq_tile`, one per symbol position
and output polarization) and the slice top (`meq_slice`) with the sample feed, the window store on
six 64x64 register files, the gradient engine, the accumulators with gear-shift, singularity
detection, the snapshot store on a 256x64 SRAM, the coefficient spine and the register port.

![Routed slice after the ECO, layout eco-8 of sign-off run signoff-6](doc/figures/slice_route.png)

Both levels are signed off. One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout built
the tile and the slice from synthesis to GDS and their hand-off views, and gave SIGNOFF PASS for
`meq_tile` (28 groups) and `meq_slice` (30 groups, layout eco-8), and every check of the project's
own passed in the same run. The release runs (`--release`) on the commit that holds that run's
record gave SIGNOFF PASS for the tile (29 groups) and the slice (31 groups), and make release 1.0
(`doc/release.rst`). The RTL is frozen at commit 84d22a3.

Release 1.1 (`doc/release_1_1.rst`) makes RELOAD_COUNT saturate at 255 and adds the read-only
register SATURATIONS at 0x0B, which counts the updates in which an accumulator was clipped. It is a
functional ECO on the routed slice of release 1.0 that moves no placed cell: the RTL and test
changes are the patch `eco/release-1.1.patch`, which the build applies to a copy of the sources,
and the layout stage `flow/slice/release.tcl` adds 432 cells to layout eco-8 (layout release-1).
Its own sign-off configuration, `signoff/meq_slice_eco.toml`, holds the slice's limits, a frozen
layout and its own goals. Release 1.1 is not signed off yet: its whole sign-off run signoff-7
passed every group but clocks, whose clock-pin slew at TT reads 88.8 ps against 60 ps at 101
pins of the leaves that took the new flops. The miss stands in `signoff/pending`, and release 1.0
stays the signed-off hand-off.

## Targets and measured results

The figures below come from sign-off run signoff-6 unless the last column names another run
(`runs/runs.csv`). signoff-6 is `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit
0af6277, which built both levels from synthesis. The make's sign-off runs stopped at once, because
the command was also given `--release`, which it does not take with `--record`. The same make was
then run again with `--record` alone at commit 74a20b9, which changed no layout input; it found every
stage up to date and ran both sign-off runs and the project's checks (25 and 127 minutes). Its
excerpts are `runs/signoff_meq_tile.txt`, `runs/signoff_meq_slice_6.txt` and
`runs/checks_signoff_6.txt`, and its figures are recorded in `runs/signoff.csv` (commit 37e9ce9).
The release runs are `runs/signoff_meq_tile_release.txt` and `runs/signoff_meq_slice_release.txt`
(commit 37e9ce9).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbols per clock | at least 8 | 8 | signoff-6, slice bench |
| Sample-to-symbol latency | at most 11 clocks | 6 | signoff-6, slice bench |
| Error-to-update latency | at most 9 clocks | 8 (tiles 4 to 7), 7 (tiles 0 to 3) | signoff-6, slice bench |
| Tile setup slack, SS, extracted | at least 0 | +14.9 ps | signoff-6 |
| Tile hold slack, FF, extracted | at least 0 | +3.9 ps | signoff-6 |
| Tile static IR drop | at most 0.5% | 0.24% | signoff-6 |
| Tile die area | at most 5,300 um2 | 5,266 um2 (75.600 x 69.660 um) | signoff-6 |
| Tile starting utilization | 68% | 68% at floorplan, 73.1% routed | tile route-3, floorplan check of signoff-6 |
| Tile SLVT share | at most 28% | 6.8% | tile route-3 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (28 groups), and with --release (29 groups) | signoff-6; release run at 37e9ce9 |
| Slice setup slack, SS, extracted | at least 0 | 0.000 ns at the lock-up latches, +6.7 ps at registers | signoff-6 |
| Slice hold slack, FF, extracted | at least 0 | +11.5 ps in func and scan_shift | signoff-6 |
| Slice static IR drop | at most 2.5% | VDD 2.36% (16.5 mV), VSS 2.16% (15.1 mV) | signoff-6 |
| Slice clock-pin slew, TT | at most 60 ps | 42.9 ps, 0 of 11,186 pins over | signoff-6 |
| Slice port-register skew | within 36.35 ps of the mean | 15.5 ps at SS | signoff-6 |
| Slice DRC and LVS | clean | DRC and LVS pass | signoff-6 |
| Slice router markers | 0 | 0 | signoff-6 |
| Slice die area, strip aspect | at most 122,000 um2, 5.0 to 7.0 | 121,573 um2, 5.55 | signoff-6 |
| Channel between tiles | at most 10 um | 8.2 um (widest) | signoff-6 floorplan check |
| Slice SLVT share | at most 28% | 10.6% of 106,420 logic cells | slice eco-8 |
| Slice power, TT | | 325.9 mW (tiles at 21.0 mW each; SRAMs estimated) | signoff-6 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS (30 groups), and with --release (31 groups) | signoff-6; release run at 37e9ce9 |
| Flat timing across both levels | no negative slack | setup 0.0 ps at SS (lock-up latches), hold +8.9 ps at FF | signoff-6 |
| Chain hop between slices, 50 ps skew either way | no negative slack | setup +144.7 ps at SS, hold +50.4 ps at FF | signoff-6 |
| Placed instances | about 310,000 | about 329,900 (8 x 26,433 + 118,427 with taps) | eco-8 |
| RTL coverage, lines and branches | at least 90% | 100% and 100% | signoff-6, slice coverage |
| Mutants caught (slice, tile) | 85% and 70% control | 100% and 100% at both levels | signoff-6, mutants groups |
| Release 1.1: cells moved or removed by the ECO | 0 | 0 moved, 0 removed, 436 added (432 and 4 hold pads), 535 resized | signoff-7, frozen group |
| Release 1.1: slice setup slack, SS, extracted | at least 0 | 0.000 ns at the lock-up latches | signoff-7 |
| Release 1.1: slice hold slack, FF, extracted | at least 0 | +6.8 ps | signoff-7 |
| Release 1.1: slice static IR drop | at most 2.5% | 2.36% (16.5 mV), worst rail | signoff-7 |
| Release 1.1: sign-off | SIGNOFF PASS | not signed off: every group but clocks passed (slew 88.8 ps at TT against 60 ps) | signoff-7 |
| Release 1.1: flat timing | no negative slack | setup -0.0 ps at SS (lock-up latches), hold +2.0 ps at FF | make release-checks on release-1 |

## Status

Closed: the specification, reference model and testbenches, with the tile testbench as the tile's
design bench; the RTL of both levels, frozen at commit 84d22a3; both levels through placement,
clock tree, routing, the slice's scripted ECO, GDS and hand-off views; the supply grid and bump map
of the slice designed from its current (Run record: slice static IR drop), its clock tree with the
SRAM clocks on buffers of their own (Run record: slice clock tree), setup at SS closed by the tile
error chain's repeaters and the ECO's measured margin, and flat timing extracted from the routed
databases (Run record: slice setup at SS and flat timing). In signoff-6 both levels gave SIGNOFF
PASS, and every project check passed: both floorplan checks and the seeded pin fault, the routed
checks, equivalence of both levels' synthesized and routed netlists, scan shift through every
chain, four-state reset, flat timing, and the chain hop between two slices with its seeded fault.
`make handoff` builds and checks the hand-off views of both levels, and sign-off compared the
committed LEF and Liberty views (`views/`) with those just built ([[rebuilt]]) and found them
equal. Release 1.0 is described in `doc/release.rst`.

Release 1.1: the specification's change was reviewed before the RTL changed (Narthex-MEQ Design
Review, section 4, findings E1 to E9, each with its test). The patch, the model, its tests and the
saturations and count_limits runs pass on the patched copy, with no surviving mutant. The ECO
layout release-1 adds 432 cells and moves none, routes with no router marker, is proved equal to
the patched RTL's synthesized netlist and that netlist to the RTL, and passes scan shift through
every chain, four-state reset and flat timing (setup -0.0 ps at SS, hold +2.0 ps at FF). In its
whole sign-off run signoff-7 every group passed except clocks.

Open:

- Release 1.1 misses the clock-pin slew limit at TT (88.8 ps against 60 ps at 101 pins, signoff-7,
  `signoff/pending`). The ECO put up to four new flops on each of the nearest ungated clock leaves,
  and the flow's own timing does not check slew at TT. The fix is a clock buffer of their own for
  the new flops, or one new flop to a leaf, and then a whole sign-off run of the ECO again.
- The pin plan needs routing channels between slices and south of the row, since the register
  port, cfg_clk and the resets face the western neighbour and clk and scan lie among the symbol
  pins (Narthex-MEQ Slice Integration Notes, section 2.3). The chain hop across a 10 um channel is
  timed from the slice's views with 50 ps of skew either way, not from the two slices' netlists.
- The SRAMs have typical timing views only, which the constraints derate, and their power rests
  on Liberty and the specification's figures, so SRAM figures are estimates.
- Placed instances are about 329,900 against the planned 310,000, because of the band repeater
  chains and hold buffers.

## Building and testing

The test command, which CI runs, is:

    make ci

It synthesizes both levels and then runs two groups side by side. The first runs
`signoff run ... --only lock,design,bench,coverage,mutants` on both levels. The second lays out the
tile through detailed routing, GDS and its hand-off views, and then the slice through detailed
routing and GDS on those views. On the layouts it runs `signoff run --early` on each placed layout,
the floorplan and scan target check (`scripts/check_floorplan.py`), the router marker and slack
check of each routed level (`scripts/check_routed.py`, which lets through only the misses that
`signoff/pending` lists) and the equivalence of each level's synthesized and routed netlists with
the RTL. For release 1.1 it also applies the patch to a copy of the sources, synthesizes the copy,
runs the model's tests and every bench run on it (`make release-bench`) and the same sign-off
function checks with `signoff/meq_slice_eco.toml`, makes the ECO layout (`make release-slice`),
checks its router markers and slack, and proves it equal to the copy's synthesized netlist and
that netlist equal to the patched RTL (`make release-equiv`). Every step runs even after a
failure, except the slice's layout, which needs the tile's views, and `make ci` fails at the end
if any step did. A run from a clean checkout at commit 4932d93 with an empty HOME took 37.1
minutes on 15 cores, made layout eco-8 with the figures of signoff-6 (no router marker, setup
-0.0 ps at SS, hold +12.0 ps at FF) and the ECO layout release-1 (no router marker, setup -0.0 ps
at SS, hold +6.4 ps at FF). The slice's layout runs through an ECO stage after detailed routing
(`make eco-slice`), and its GDS, picture and sign-off read that stage's layout.

`make signoff` makes the full sign-off and is not run in CI. It brings both levels up to date from
synthesis to GDS (the tile to its views, the slice to its GDS, and the pictures of both), writes
the slice's bump points, makes release 1.1's copy, synthesis, bench and ECO layout, builds the
hand-off views (`make handoff`), runs `signoff run` in full on the tile, the slice and the slice's
release 1.1 ECO (with `SIGNOFF_FLAGS=--record` to record their figures), and then
runs the floorplan checks of both levels with the slice's seeded pin fault
(`make check-floorplan-slice-fault`), `scripts/check_routed.py` on both levels,
`make netlist-checks`, `make flat-timing`, and `make chain-hop` with its seeded fault
(`make chain-hop-fault`), and the same netlist checks and flat timing on the ECO layout
(`make release-checks`). It also goes on after a failure and fails at the end if anything failed.
From a clean checkout it takes about 150 minutes on 15 cores, most of it the slice's sign-off.
`--record` and `--release` cannot be given together, so a release run is made on its own
(`signoff run signoff/NAME.toml --release`) once the record is committed.

`make handoff` writes the GDS, LEF, Liberty (SS and FF, and TT for the tile), netlists, SPEF and
SDC of both levels into `build/handoff/`, and checks each view against the routed layout.
`make handoff-commit-views` copies the LEF and Liberty views into `views/`.

Other targets: `make cases` (bench vectors from the reference model), `make bench` and `make sim`
(all bench runs), `make route-tile`, `make views-tile`, `make place-slice`, `make gds-slice`,
`make netlist-checks` (equivalence, scan shift, four-state reset).

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF PASS counts
as signed off. Synthesis, layout, simulation and equivalence tools, their versions and which runs
each step are described in `tools/README.rst`. OpenROAD, Verilator, KLayout and Python 3 with NumPy
are also used.

## Contents

| Path | Contents |
|---|---|
| `rtl/`, `models/` | RTL of release 1.0, frozen (one module per file), and the SRAM and clock-gate simulation models |
| `eco/` | the release 1.1 patch of the RTL, model, testbench and bench runs |
| `model/`, `tests/cases/` | reference model, channel and case generator, generated bench vectors |
| `tb/` | slice testbench, tile testbench, scan shift and reset testbenches |
| `constraints/` | SDC of both levels, modes func and scan_shift, and the slice's layout mode |
| `flow/` | floorplan, pins, grid, placement, clock tree, routing and view scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks and CI make fragment |
| `doc/` | specification, interface, design review, layout, verification and netlist check documents, integration notes, release notes |
| `runs/` | run table, run records, sign-off excerpts and the recorded sign-off figures |
| `views/` | committed LEF and Liberty hand-off views of both levels, and of the slice's release 1.1 (`views/meq_slice_eco/`), with their notes |
| `tools/` | tool-specific make includes and the synthesis script |
