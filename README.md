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

![Routed slice after the ECO, release run signoff-5 (layout eco-7)](doc/figures/slice_route.png)

The tile is signed off: its whole sign-off run from a clean checkout and its release run both give
SIGNOFF PASS. The slice is not signed off. Its whole sign-off run from a clean checkout
(signoff-5, `make signoff SIGNOFF_FLAGS=--record`, layout eco-7) passed 28 groups, the static IR
drop (VDD 2.36%, VSS 2.16% against 2.5%), the clock tree (42.0 ps of clock-pin slew at TT against
60 ps) and hold among them, and failed only setup at SS: four endpoints of the settings chain to
tile 7 miss by up to 14.0 ps. The ECO's setup margin was raised to cover the measured spread
between the flow and sign-off, and on that layout (eco-8) sign-off's slack group passes
(+6.7 ps), but no whole run has been made on eco-8 yet. The RTL is frozen at commit 84d22a3.

## Targets and measured results

The figures below come from the runs named in the last column (`runs/runs.csv`). The release run
is `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit d79d6e5, which built both
levels from synthesis in 159 minutes; the checkout was brought to commit 6ad0671, which changed
no layout input, before the sign-off runs began, and the slice run read the pending list of that
commit. Its excerpts are `runs/signoff_meq_tile.txt` and `runs/signoff_meq_slice_5.txt`, and its
figures are recorded in `runs/signoff.csv`. The tile's release run is `runs/signoff_meq_tile_release.txt`
(commit 277202d).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Symbols per clock | at least 8 | 8 | release run, slice bench |
| Sample-to-symbol latency | at most 11 clocks | 6 | release run, slice bench |
| Error-to-update latency | at most 9 clocks | 8 (tiles 4 to 7), 7 (tiles 0 to 3) | release run, slice bench |
| Tile setup slack, SS, extracted | at least 0 | +14.9 ps | tile release run, 6ad0671 |
| Tile hold slack, FF, extracted | at least 0 | +3.9 ps | tile release run, 6ad0671 |
| Tile static IR drop | at most 0.5% | 0.24% | tile release run, 6ad0671 |
| Tile die area | at most 5,300 um2 | 5,266 um2 (75.600 x 69.660 um) | tile release run, 6ad0671 |
| Tile starting utilization | 68% | 68% at floorplan, 73.1% routed | tile route-3, d4e2086 |
| Tile SLVT share | at most 28% | 6.8% | tile route-3, d4e2086 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (27 groups), and with --release (29 groups) | tile release run 6ad0671, --release 277202d |
| Slice setup slack, SS, extracted | at least 0 | -14.0 ps, 4 endpoints (fails); +6.7 ps on eco-8 (slack group alone) | signoff-5 on eco-7, 6ad0671; eco-8, 6ce5491 |
| Slice hold slack, FF, extracted | at least 0 | +11.5 ps in func and scan_shift | signoff-5, 6ad0671 |
| Slice static IR drop | at most 2.5% | VDD 2.36% (16.5 mV), VSS 2.16% (15.1 mV) | signoff-5, 6ad0671 |
| Slice clock-pin slew, TT | at most 60 ps | 42.0 ps, 0 of 11,186 pins over | signoff-5, 6ad0671 |
| Slice port-register skew | within 36.35 ps of the mean | 16.9 ps at SS | signoff-5, 6ad0671 |
| Slice DRC and LVS | clean | DRC and LVS pass | signoff-5, 6ad0671 |
| Slice router markers | 0 | 0 | slice route-7 and eco-7 (release run) |
| Slice die area, strip aspect | at most 122,000 um2, 5.0 to 7.0 | 121,573 um2, 5.55 | signoff-5, 6ad0671 |
| Channel between tiles | at most 10 um | 8.2 um (widest) | release run floorplan check |
| Slice SLVT share | at most 28% | 10.0% of 106,408 logic cells (eco-7), 10.6% (eco-8) | slice eco-7 and eco-8 |
| Slice power, TT | | 325.7 mW (tiles at 21.0 mW each; SRAMs estimated) | signoff-5, 6ad0671 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack only, 28 groups passed | signoff-5, 6ad0671 |
| Flat timing across both levels | no negative slack | setup 0.0 ps at SS (lock-up latches), hold +8.9 ps at FF | release run, eco-7 |
| Placed instances | about 310,000 | about 329,900 (8 x 26,433 + 118,415 with taps) | release run, eco-7 |
| RTL coverage, lines and branches | at least 90% | 100% and 100% (569 lines, 201 branches) | release run, slice coverage |
| Mutants caught (slice, tile) | 85% and 70% control | 30/30 and 20/20; 30/30 and 16/16 on the tile testbench | release run, mutants groups |

## Status

Closed: the specification, reference model and testbenches, with the tile testbench as the tile's
design bench and the gradient engine's reset survivor caught; the RTL of both levels, frozen at
commit 84d22a3; the tile through routing, GDS, hand-off views and a passing whole sign-off and
release run; the slice through placement, clock tree, routing, a scripted ECO and GDS, with the
supply grid and bump map redesigned from the current (IR drop from 7.06% and 19.36% to 2.36% and
2.16%, Run record: slice static IR drop), the SRAM clocks hung on buffers of their own (no clock
pin over the slew limit, Run record: slice clock tree), the tile error chain strengthened and flat
timing extracting from the routed databases (Run record: slice setup at SS and flat timing). The
floorplan check holds every slice pin against the specification's pin table. In the release run
every project check passed: both floorplan checks and the seeded pin fault, the routed checks,
equivalence of both levels' synthesized and routed netlists, scan shift through every chain,
four-state reset and flat timing. `make handoff` builds and checks the hand-off views of both
levels, and the committed LEF and Liberty views (`views/`) are compared by sign-off
([[rebuilt]]); the tile's release run passed that comparison.

Open:

- The slice's whole sign-off run on eco-7 failed setup at SS by 14.0 ps on four endpoints of the
  settings chain from the register file to tile 7, where the flow read +5.8 ps. The ECO's setup
  margin is now 25 ps (commit 6ce5491), and sign-off's slack and electrical groups pass on the
  resulting layout eco-8, but eco-8 has not had a whole sign-off run, so the slice is not signed
  off. The next step is `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of the last
  commit, then `signoff run signoff/meq_slice.toml --release`.
- The slice's release run (`--release`) was started on eco-7 and stopped when its slack group
  failed as in the whole run. Release 1.0 is therefore not made, and its release notes are not
  written.
- The slice's sign-off run counted the bump model of commit d79d6e5, which also counted the next
  slice's VSS column on the east edge. The model without it (commit 277202d) gave the same drop in
  an IR run alone on the same layout.
- The pin plan needs routing channels between slices and south of the row, since the register
  port, cfg_clk and the resets face the western neighbour and clk and scan lie among the symbol
  pins (Narthex-MEQ Slice Integration Notes, section 2.3). No run times the chain's hop across
  such a channel.
- The SRAMs have typical timing views only, which the constraints derate, and their power rests
  on Liberty and the specification's figures, so SRAM figures are estimates.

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
the RTL. Every step runs even after a failure, except the slice's layout, which needs the tile's
views, and `make ci` fails at the end if any step did. A run from a clean checkout at commit
9dfbfa5 took 21.4 minutes on 15 cores and made the slice's layout eco-8 (the same DEF as the
ECO rerun on the release run's routed layout). The slice's layout
runs through an ECO stage after detailed routing (`make eco-slice`), and its GDS, picture and
sign-off read that stage's layout.

`make signoff` makes the full sign-off and is not run in CI. It brings both levels up to date from
synthesis to GDS (the tile to its views, the slice to its GDS, and the pictures of both), writes
the slice's bump points, builds the hand-off views (`make handoff`), runs `signoff run` in full on
the tile and then on the slice (with `SIGNOFF_FLAGS=--record` to record their figures), and then
runs the floorplan checks of both levels with the slice's seeded pin fault
(`make check-floorplan-slice-fault`), `scripts/check_routed.py` on both levels,
`make netlist-checks` and `make flat-timing`. It also goes on after a failure and fails at the end
if anything failed. From a clean checkout it took 159 minutes, most of it the slice's sign-off.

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
| `rtl/`, `models/` | RTL (one module per file) and the SRAM and clock-gate simulation models |
| `model/`, `tests/cases/` | reference model, channel and case generator, generated bench vectors |
| `tb/` | slice testbench, tile testbench, scan shift and reset testbenches |
| `constraints/` | SDC of both levels, modes func and scan_shift, and the slice's layout mode |
| `flow/` | floorplan, pins, grid, placement, clock tree, routing and view scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks and CI make fragment |
| `doc/` | specification, interface, design review, layout and verification documents |
| `runs/` | run table, run records, sign-off excerpts and the recorded sign-off figures |
| `views/` | committed LEF and Liberty hand-off views of both levels, with their notes |
| `tools/` | tool-specific make includes and the synthesis script |
