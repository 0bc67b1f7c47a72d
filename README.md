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

![Routed slice after the ECO, run eco-3](doc/figures/slice_route.png)

The tile is signed off. The slice is placed, routed with no router violation, streamed to GDS and
run through the sign-off command in full, which it does not pass yet: its routed setup and hold
slack are a few picoseconds short, its input ports have no buffers and the equivalence checks
cannot take the scan lock-up latches ahead of the tiles. Neither whole run of the slice reached its
last groups (the IR drop among them), see Status. The RTL is frozen at commit 84d22a3.

## Targets and measured results

The figures below come from the runs named in the last column (`runs/runs.csv`); the tile's
sign-off figures are from the whole run at commit f6cf528, repeated with the same figures at commit
491ac54 (`runs/signoff_meq_tile.txt`).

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
| Slice placed setup slack, SS | within -36 ps | -19.8 ps | slice place-6, b501a23 |
| Slice setup slack, SS, extracted | at least 0 | -2.0 ps (sign-off); -4.8 ps (flow) | signoff-2 and eco-3, 54b5ce1 |
| Slice hold slack, FF, extracted | at least 0 | -11.7 ps (sign-off); -8.6 ps (flow) | signoff-2 and eco-3, 54b5ce1 |
| Slice router markers | 0 | 0 | slice route-3 and eco-3, 54b5ce1 |
| Slice global route | no overflow | 2 gcell edges over their tracks after repair | slice groute-2, b501a23 |
| Channel between tiles | at most 10 um | 8.2 um (widest) | slice place-6, b501a23 |
| Slice SLVT share | at most 28% | 17.3% | slice eco-3, 54b5ce1 |
| Slice static IR drop | at most 2.5% | not measured: neither whole run reached its ir group | signoff-1 and signoff-2 |
| Slice DRC and LVS | clean | DRC and LVS pass | signoff-2, eco-3 at 9f1237b |
| Placed instances | about 310,000 | about 330,800 (8 x 26,433 + 119,371) | tile route-3, slice eco-3 |
| RTL coverage, lines and branches | at least 90% | 100% and 100% (569 lines, 201 branches) | slice coverage, 84d22a3 |
| Mutants caught (slice, tile) | 85% and 70% control | 30/30 and 20/20 (before the trunk register); 30/30 and 16/16 | mutant runs, c20b2b5 and 77b8d69 |

## Status

Closed: the specification, reference model and testbench; the RTL of both levels at 13 taps, frozen
at commit 84d22a3 (the specification, section 1.2); the tile through routing, GDS, hand-off views
and a passing whole sign-off run (rerun at commit 491ac54 with the same figures); the slice through
placement, clock tree, global and detailed routing with 0 router violations, a scripted ECO, the GDS
merge with the tile's GDS, and DRC, LVS, power, grid, crossings, gate simulation and mutants in
its whole sign-off runs; equivalence, scan shift and
four-state reset checks of both levels' routed netlists (`doc/netlist_checks.rst`). The slice's
first routed runs and its whole sign-off are recorded in `runs/slice_first_route.rst`.

Open, each listed in `signoff/pending` with its figure:

- The routed slice misses setup by 2.0 ps at SS (tile 7's symbol to the correlator) and hold by
  11.7 ps at FF on one scan chain hop in sign-off (signoff-2 on eco-3); the flow reads -4.8 ps and
  -8.6 ps. Sign-off read -23.0 ps of setup on eco-2, which was repaired on estimates.
- Both whole sign-off runs of the slice ended in their timing audit, the first killed by the
  out-of-memory killer after 88 minutes and the second by the session's stop after 80, so clocks,
  sdc, constrained, exceptions, ir, routing, levels and record have not reported for the slice
  (`runs/signoff_meq_slice_1.txt`, `runs/signoff_meq_slice_2.txt`).
- 528 input ports of the slice meet logic with no buffer, because its pin registers stand at the
  pins; the tile's flow buffers its ports before repair and the slice's does not yet.
- The clock slew reaches 0.328 ns at 17 clock pins of the window store's read registers against
  0.32 ns, and scan_en misses hold by 40.2 ps in scan_shift, which the flow does not repair.
- The sign-off's equivalence and RTL checks compare the tiles' scan_in pins, which the top's chains
  reach through lock-up latches; the configuration can exempt only ports, so these rows start with
  'tool:' and the project's own equivalence of the routed slice stands in.
- Flat timing across both levels (`make flat-timing` on eco-3 and the routed tile, each corner in a
  session of its own) reads setup -11.0 ps at SS (the same gradient path, and coef_in_data[463] to
  its pin register at -10.5 ps) and hold -10.7 ps at FF (the same scan chain hop), with clk arriving
  275.9 to 487.0 ps after the pin at SS across both levels.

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
5dab2f0 took 16.9 minutes on 15 cores and gave the routed figures of eco-3. The slice's layout
runs through an ECO stage after detailed routing (`make eco-slice`), and its GDS, picture and
sign-off read that stage's layout.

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
