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

![Routed slice of release 1.1, layout release-2 of sign-off run signoff-8: the ECO's 432 new cells (new flops in amber) over release 1.0's layout eco-8](doc/figures/slice_release.png)

Release 1.1 is signed off at both levels, by the whole run and by the release runs. It makes RELOAD_COUNT saturate at 255 and adds the read-only
register SATURATIONS at 0x0B, which counts the updates in which an accumulator part was clipped,
as a functional ECO on the routed slice of release 1.0 that moves no placed cell. The RTL and test
changes are the patch `eco/release-1.1.patch`, which the build applies to a copy of the frozen
sources, and the layout stage `flow/slice/release.tcl` adds 432 cells to release 1.0's layout eco-8
(layout release-2). The slice's sign-off configuration `signoff/meq_slice.toml` reads the ECO
layout, and its frozen table names the rebuilt eco-8 as the start. One
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout (run signoff-8) rebuilt release 1.0's
tile and slice from synthesis to GDS, checked that their DEFs have release 1.0's digests, made the
patched copy and the ECO layout, and gave SIGNOFF PASS for `meq_tile` (28 groups) and
`meq_slice` (31 groups, the frozen check among them), and every check of the
project's own passed. The release runs (`--release`) gave SIGNOFF PASS for the tile (29 groups) and the slice (32
groups). The
releases are described in `doc/release.rst`: release 1.1 first, and release 1.0, made from commit
37e9ce9, after it.

## Targets and measured results

The figures below come from sign-off run signoff-8 unless the last column names another run
(`runs/runs.csv`). signoff-8 is `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit
dbbcc78 with an empty build folder. The checkout was moved to commit d3e711c, which adds the list
of resized base cells and its check and changes no build input, after the slice's sign-off run had
started, so its closing checks ran that commit's make files. It exited 0 after 189 minutes on 15
cores, part of which it shared with a CI run and the release runs. Its excerpts are
`runs/signoff_meq_tile_8.txt`, `runs/signoff_meq_slice_8.txt` and `runs/checks_signoff_8.txt`, and
its figures are recorded in `runs/signoff.csv` (commit 898c2d5). The release runs are
`runs/signoff_meq_tile_release_1_1.txt` (at commit d3e711c) and
`runs/signoff_meq_slice_release_1_1.txt` (at commit 898c2d5, which holds the record), made on the
same build. Release 1.0's figures, from signoff-6, are in `doc/release.rst`,
section 2.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbols per clock | at least 8 | 8 | signoff-8, slice bench |
| Sample-to-symbol latency | at most 11 clocks | 6 | signoff-8, slice bench |
| Error-to-update latency | at most 9 clocks | 8 | signoff-8, slice bench |
| Tile setup slack, SS, extracted | at least 0 | +14.9 ps | signoff-8 |
| Tile hold slack, FF, extracted | at least 0 | +3.9 ps | signoff-8 |
| Tile static IR drop | at most 0.5% | 0.24% | signoff-8 |
| Tile die area | at most 5,300 um2 | 5,266 um2 (75.600 x 69.660 um) | signoff-8 |
| Tile starting utilization | 68% | 68% at floorplan, 73.1% routed | tile route-3, signoff-8 |
| Tile SLVT share | at most 28% | 6.8% | tile route-3 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (28 groups), and with --release (29 groups) | signoff-8; release run at d3e711c |
| Slice setup slack, SS, extracted | at least 0 | 0.000 ns at the lock-up latches | signoff-8 |
| Slice hold slack, FF, extracted | at least 0 | +11.5 ps in func and scan_shift | signoff-8 |
| Slice static IR drop | at most 2.5% | VDD 2.36% (16.5 mV), VSS 2.16% (15.1 mV) | signoff-8 |
| Slice clock-pin slew, TT | at most 60 ps | 47.3 ps, 0 of 11,308 pins over | signoff-8 |
| Slice port-register skew | within 36.35 ps of the mean | 15.9 ps at SS | signoff-8 |
| Slice DRC and LVS | clean | DRC and LVS pass | signoff-8 |
| Slice router markers | 0 | 0 (eco-8 and release-2) | signoff-8, routed checks |
| Slice die area, strip aspect | at most 122,000 um2, 5.0 to 7.0 | 121,573 um2, 5.55 | signoff-8 |
| Channel between tiles | at most 10 um | 8.2 um (widest) | signoff-8 floorplan check |
| Slice SLVT share | at most 28% | 10.6% of 106,852 logic cells | release-2 |
| Slice power, TT |  | 326.2 mW (tiles at 21.03 mW each; SRAMs estimated) | signoff-8 |
| Slice power, SS |  | 313.3 mW (tiles counted at their TT figure) | make power-ss on the build of signoff-8 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS (31 groups), and with --release (32 groups) | signoff-8; release run at 898c2d5 |
| Release 1.1 ECO: cells moved, removed | 0 and 0 | 0 moved, 0 removed; 432 added, 113 resized, 2,543 nets rerouted | signoff-8, frozen group |
| Flat timing across both levels | no negative slack | setup -0.0 ps at SS (lock-up latches), hold +8.9 ps at FF | signoff-8, release-2 |
| Tile views against flat timing, 20 boundary paths each way | within 2.5 ps | within 1.72 ps | signoff-8 |
| Chain hop between slices, 50 ps skew either way | no negative slack | setup +143.8 ps at SS, hold +50.2 ps at FF | signoff-8 |
| Placed instances | about 310,000 | about 330,300 (8 x 26,433 + 118,859 with taps) | release-2 |
| RTL coverage, lines and branches | at least 90% | 100% (595 of 595) and 100% (211 of 211) | signoff-8, slice coverage |
| Mutants caught (slice, tile) | 85% and 70% control | 100% and 100% at both levels | signoff-8, mutants groups |

## Status

Closed: the specification, reference model and testbenches, with the tile testbench as the tile's
design bench; the RTL of both levels, frozen for release 1.0 at commit 84d22a3, and release 1.1's
patch; both levels through placement, clock tree, routing, the slice's scripted ECO, GDS and
hand-off views; the supply grid and bump map of the slice designed from its current (Run record:
slice static IR drop), its clock tree with the SRAM clocks on buffers of their own (Run record:
slice clock tree), setup at SS closed by the tile error chain's repeaters and the ECO's measured
margin, and flat timing extracted from the routed databases (Run record: slice setup at SS and
flat timing). Release 1.0 was signed off in signoff-6 (commit 37e9ce9).

Release 1.1: the specification's change was reviewed before the RTL changed (Narthex-MEQ Design
Review, section 4, findings E1 to E9, each with its test). The patch, the model, its tests and the
twelve bench runs pass on the patched copy, with coverage at 100% of lines and branches and no
surviving mutant. The ECO layout release-2 rebuilds from committed files on a base whose DEFs have
release 1.0's digests (`make release-base`), adds 432 cells, moves and removes none, and resizes
113 base cells to a faster threshold in place (`eco/release-1.1.changes`, checked against the
layouts by `make eco-changes-check`). In signoff-8 both levels gave SIGNOFF PASS, the slice's
frozen check among them, and every project check passed: both floorplan checks and the seeded pin
fault, the routed checks of the base and ECO layouts, equivalence of the ECO layout with the
patched RTL's netlist and of that netlist with the patched RTL, scan shift through every chain,
four-state reset, flat timing with the boundary comparison of the tile's views and its seeded
fault, the chain hop between two slices with its seeded fault, and the base digests with their
seeded fault. The committed views (`views/`) equal those that signoff-8 built ([[rebuilt]]), and
the slice's LEF is release 1.0's but for its header. Finding G7 is closed: the power check counts
each SRAM at its Liberty power plus the specification's figure.

Open:

- The pin plan needs routing channels between slices and south of the row, since the register
  port, cfg_clk and the resets face the western neighbour and clk and scan lie among the symbol
  pins (Narthex-MEQ Slice Integration Notes, section 2.3). The chain hop across a 10 um channel is
  timed from the slice's views with 50 ps of skew either way, not from the two slices' netlists.
- The SRAMs have typical timing views only, which the constraints derate, and their power rests
  on Liberty and the specification's figures, so SRAM figures are estimates.
- UPDATES and SATURATIONS are read in two accesses at least 38 clk edges apart, so they are not a
  consistent pair (Narthex-MEQ Design Review, section 4, finding E3).
- Placed instances are about 330,300 against the planned 310,000, because of the band repeater
  chains and hold buffers.
- The slice's power at SS counts each tile at its TT figure (21.03 mW), as the power check takes
  the tile's recorded figure at every corner, so the SS figure is pessimistic by about 28 mW.

## Building and testing

The test command, which CI runs, is:

    make ci

It synthesizes both levels and release 1.1's patched copy of the slice, and then runs two groups
side by side. The first runs `signoff run ... --only lock,design,bench,coverage,mutants` on the
tile, and on the slice after the model's tests and every bench run on the patched copy
(`make release-bench`). The second lays out the tile through detailed routing, GDS and its hand-off
views, then the slice through detailed routing, the ECO stage (`make eco-slice`, layout eco-8) and
GDS on those views, and then release 1.1's ECO layout (`make release-slice`). On the layouts it
runs `signoff run --early` on each placed layout, the floorplan and scan target check
(`scripts/check_floorplan.py`) on the placed and routed layouts, the ECO layout among them, the
router marker and slack check of each routed layout (`scripts/check_routed.py`, which lets through
only the misses that `signoff/pending` lists), the equivalence of each level's synthesized and
routed netlists with the RTL, the base digests against release 1.0's (`make release-base`, with
its seeded fault), the list of resized base cells (`make eco-changes-check`, with its seeded
fault), and the equivalence of the ECO layout with the patched copy's netlist and of that netlist
with the patched RTL (`make release-equiv`). Every step runs even after a failure, except the
slice's layouts, which need the tile's views, and `make ci` fails at the end if any step did. A run
from a clean checkout at commit dbbcc78 with an empty HOME took 28.7 minutes on 15 cores and made
layouts eco-8 and release-2 with the figures of signoff-8, the ECO layout's DEF byte for byte. At
commit 898c2d5, which adds the list check, it passed in 32.7 minutes beside a sign-off run.

`make signoff` makes the full sign-off and is not run in CI. It brings both levels of release 1.0
up to date from synthesis to GDS (the tile to its views, the slice to its GDS, and the pictures of
both), writes the slice's bump points, makes release 1.1's copy, synthesis, bench and ECO layout,
builds the hand-off views (`make handoff`), runs `signoff run` in full on the tile and on the
slice's ECO layout (with `SIGNOFF_FLAGS=--record` to record their figures), and then runs the
floorplan checks of both levels with the slice's seeded pin fault
(`make check-floorplan-slice-fault`), `scripts/check_routed.py` on the tile, eco-8 and release-2,
`make netlist-checks`, `make flat-timing` with the boundary comparison of the tile's views and its
seeded fault (`make flat-timing-boundary-fault`), `make chain-hop` with its seeded fault
(`make chain-hop-fault`), the base digests and the list of resized base cells with their seeded
faults, and the netlist checks and flat timing on the ECO layout (`make release-checks`). It goes
on after a failure and fails at the end if anything failed. From a clean checkout it takes about
190 minutes on 15 cores, most of it the slice's sign-off. `--record` and `--release` cannot
be given together, so a release run is made on its own (`signoff run signoff/NAME.toml --release`).

`make handoff` writes the GDS, LEF, Liberty (SS and FF, and TT for the tile), netlists, SPEF and
SDC of both levels into `build/handoff/`, the slice's from the ECO layout, and checks each view
against the routed layout. `make handoff-commit-views` copies the LEF and Liberty views into
`views/`.

Other targets: `make cases` (bench vectors from the reference model), `make bench` and `make sim`
(all bench runs), `make route-tile`, `make views-tile`, `make place-slice`, `make gds-slice`,
`make netlist-checks` (equivalence, scan shift, four-state reset), `make release-checks` (the same
and flat timing on the ECO layout), `make figure-release` (the picture above), `make eco-changes`
(writes the list of resized base cells) and `make power-ss` (the slice's power at SS).

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF PASS counts
as signed off. Synthesis, layout, simulation and equivalence tools, their versions and which runs
each step are described in `tools/README.rst`. OpenROAD, Verilator, KLayout and Python 3 with NumPy
are also used.

## Contents

| Path | Contents |
|---|---|
| `rtl/`, `models/` | RTL of release 1.0, frozen (one module per file), and the SRAM and clock-gate simulation models |
| `eco/` | the release 1.1 patch of the RTL, model, testbench and bench runs, release 1.0's DEF digests and the list of base cells that the ECO resized |
| `model/`, `tests/cases/` | reference model, channel and case generator, generated bench vectors |
| `tb/` | slice testbench, tile testbench, scan shift and reset testbenches |
| `constraints/` | SDC of both levels, modes func and scan_shift, and the slice's layout mode |
| `flow/` | floorplan, pins, grid, placement, clock tree, routing and view scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks and CI make fragment |
| `doc/` | specification, interface, design review, layout, verification and netlist check documents, integration notes, release notes |
| `runs/` | run table, run records, sign-off excerpts and the recorded sign-off figures |
| `views/` | committed LEF and Liberty hand-off views of both levels (the slice's of release 1.1), with their notes |
| `tools/` | tool-specific make includes and the synthesis script |
