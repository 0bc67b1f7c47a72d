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

![Placed slice, first placement run](doc/figures/slice_placement.png)

The tile is signed off. The slice is not: it misses its placed timing budget, its south band is
congested and its first route did not converge (see Status).

## Targets and measured results

The figures below come from the runs named in the last column (`runs/runs.csv`); the tile's
sign-off figures are from the whole run at commit f6cf528 (`runs/signoff_meq_tile.txt`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Symbols per clock | at least 8 | 8.000 | bench workload, 44e1759 |
| Sample-to-symbol latency | at most 11 clocks | 6 | bench workload, 44e1759 |
| Error-to-update latency | at most 9 clocks | 8 (tiles 4 to 7), 7 (tiles 0 to 3) | bench workload, 44e1759 |
| Tile setup slack, SS, extracted | at least 0 | +14.9 ps | tile sign-off, f6cf528 |
| Tile hold slack, FF, extracted | at least 0 | +3.9 ps | tile sign-off, f6cf528 |
| Tile static IR drop | at most 0.5% | 0.25% | tile sign-off, f6cf528 |
| Tile starting utilization | 68% | 68% at floorplan, 73.1% routed | tile route-3, d4e2086 |
| Tile SLVT share | at most 28% | 6.8% | tile route-3, d4e2086 |
| Tile router markers | 0 | 0 | tile route-3, d4e2086 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS | tile sign-off, f6cf528 |
| Slice placed setup slack, SS | within -36 ps | -324 ps on the routed tile's views (-14.5 ps on provisional tile views) | slice place-5 and place-3 |
| Slice router markers | 0 | 300,111 (not converged) | slice route-1, 984a202 |
| Channel between tiles | at most 10 um | 8.4 um (widest) | slice place-3, 188e9af |
| Slice static IR drop | at most 2.5% | not run | |
| Placed instances | about 310,000 | about 309,200 (8 x 24,541 + 112,853) | place-1 of both levels |
| RTL coverage, lines and branches | at least 90% | 100% and 100% | slice coverage run, ea11595 |
| Mutants caught (slice, tile) | 85% and 70% control | 30/30 and 20/20 (before the trunk register); 30/30 and 16/16 | mutant runs, c20b2b5 and 77b8d69 |

## Status

Closed: the specification, reference model and testbench; the RTL of both levels at 13 taps; the
tile through routing, GDS, hand-off views and a passing whole sign-off run; equivalence, scan shift
and four-state reset checks of both levels' netlists (`doc/netlist_checks.rst`).

Open, each listed in `signoff/pending` with its figure:

- The slice misses placed timing: -324 ps at SS on the routed tile's views (run place-5). The trunk
  and the reset were registered again at mid-strip and per region (`runs/slice_trunk_register.rst`),
  which met the budget on the provisional tile views (-14.5 ps, place-3), but the real views, whose
  input pins carry the tile's port buffers, leave the coef_out column's local reset, the
  correlator's threshold test, trunk_v to the eastern tiles and the samples to tile 7 short.
- The slice's south band and hub are congested (155% horizontal use in the band at global route),
  and its first detailed route did not converge. The bands are to be resized from the congestion
  map (`runs/slice_first_place_route.rst`).
- No whole sign-off run of the slice has been made, so its drop, power, DRC and LVS are unmeasured.
- RTL freeze has not been declared.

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
views, and `make ci` fails at the end if any step did. A run from a clean checkout takes about N
minutes.

`make signoff` makes the full sign-off and is not run in CI. It brings both levels up to date from
synthesis to GDS (the tile to its views, the slice to its GDS, and the pictures of both), runs
`signoff run` in full on the tile and then on the slice, and then runs the floorplan check,
`scripts/check_routed.py` on both levels, `make netlist-checks` and `make flat-timing`. It also goes
on after a failure and fails at the end if anything failed.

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
| `constraints/` | SDC of both levels, modes func and scan_shift |
| `flow/` | floorplan, pins, grid, placement, clock tree, routing and view scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks and CI make fragment |
| `doc/` | specification, interface, design review, layout and verification documents |
| `runs/` | run table and run records |
| `tools/` | tool-specific make includes and the synthesis script |
