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

![Routed slice after the ECO, run eco-5](doc/figures/slice_route.png)

The tile is signed off. The slice is placed, routed with no router violation, streamed to GDS and
run through the sign-off command in full (signoff-4 on the layout eco-5), which it does not pass:
its static IR drop is far over the limit at the west end of the hub (VDD 7.1%, VSS 19.4% against
2.5%), 168 clock pins are over the 60 ps clock slew limit at TT, one port register is clocked
25 ps outside the port skew limit, and one path misses setup by 0.75 ps at SS. 25 groups passed,
hold, the electrical limits, DRC, LVS and equivalence among them. See Status. The RTL is frozen at
commit 84d22a3.

## Targets and measured results

The figures below come from the runs named in the last column (`runs/runs.csv`). The tile's
sign-off figures are from the whole run at commit f6cf528, repeated with the same figures at
commits 491ac54 and fb90048 (`runs/signoff_meq_tile.txt`). The slice's come from the layout eco-5,
made by the scripts of commit 3a0c33d, and its whole sign-off run signoff-4
(`runs/signoff_meq_slice_4.txt`).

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
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS | tile sign-off, f6cf528 and fb90048 |
| Slice placed setup slack, SS | within -36 ps | -23.8 ps after repair, -45.6 ps on its global route | slice place-11, 3a0c33d |
| Slice setup slack, SS, extracted | at least 0 | -0.75 ps, 1 endpoint (sign-off); -0.0 ps (flow) | signoff-4 and eco-5, 3a0c33d |
| Slice hold slack, FF, extracted | at least 0 | +12.3 ps in func and scan_shift (sign-off); +13.2 ps (flow) | signoff-4 and eco-5, 3a0c33d |
| Slice router markers | 0 | 0 | slice route-5 and eco-5, 3a0c33d |
| Slice global route | no overflow | every gcell edge within its tracks after repair | slice groute-6, 3a0c33d |
| Channel between tiles | at most 10 um | 8.2 um (widest) | slice place-6, b501a23 |
| Slice SLVT share | at most 28% | 12.5% of 104,810 logic cells | slice eco-5, 3a0c33d |
| Slice static IR drop | at most 2.5% | VDD 7.06%, VSS 19.36% (fails) | signoff-4, 3a0c33d |
| Slice DRC and LVS | clean | DRC and LVS pass | signoff-4, 3a0c33d |
| Slice clock-pin slew, TT | at most 60 ps | 135.1 ps, 168 of 11,186 pins over (fails) | signoff-4, 3a0c33d |
| Slice sign-off | SIGNOFF PASS | SIGNOFF FAIL: ir, slack, clocks, record, and stale pending rows | signoff-4, 3a0c33d |
| Placed instances | about 310,000 | about 328,300 (8 x 26,433 + 116,817 with taps) | tile route-3, slice eco-5 |
| RTL coverage, lines and branches | at least 90% | 100% and 100% (569 lines, 201 branches) | slice coverage, 84d22a3 |
| Mutants caught (slice, tile) | 85% and 70% control | 30/30 and 20/20 (before the trunk register); 30/30 and 16/16 | mutant runs, c20b2b5 and 77b8d69 |

## Status

Closed: the specification, reference model and testbench; the RTL of both levels at 13 taps, frozen
at commit 84d22a3 (the specification, section 1.2); the tile through routing, GDS, hand-off views
and a passing whole sign-off run (rerun at commits 491ac54 and fb90048 with the same figures); the
slice through placement, clock tree, global and detailed routing with 0 router violations, a
scripted two-round ECO and the GDS merge with the tile's GDS. In the slice's whole sign-off run
signoff-4, 25 groups passed: equivalence and RTL comparison (with the tiles' scan_in pins held at 0
in functional mode), DRC, LVS, grid, power, routing, electrical limits with the input port buffers,
hold in both modes at every corner, crossings, constraints, exceptions, levels, gate simulation
and mutants. Equivalence, scan shift and four-state reset checks of both levels' routed netlists pass
(`doc/netlist_checks.rst`). The slice's routed runs and sign-off are recorded in
`runs/slice_first_route.rst` and `runs/slice_closure.rst`.

Open, each listed in `signoff/pending` with its figure:

- Static IR drop of the slice: VDD 7.06% (49.4 mV at register-file SRAM 4) and VSS 19.36% (135 mV
  at register-file SRAM 1) against 2.5%. The drop is worst at the hub's west end, which is 38 um
  from the nearest VSS bump, through M8 and M9 straps of 1.6 um. Away from the hub it is 15 to
  20 mV, also over the limit in places. The grid's upper straps and the hub's supply need
  redesign; this was the review's finding R4, and it was first measured in signoff-4.
- Clock tree of the slice: 168 of 11,186 clock pins exceed the 60 ps clock-pin slew limit at TT
  (worst 135.1 ps at u_gradient.hub_err_q[111]), because the tree aims at 200 ps at SS, and
  u_window_store.hub_win_q[38] is clocked 61.4 ps after the port registers' mean at SS against
  36.35 ps. The clocks group reported for the first time in signoff-4.
- Setup at SS misses by 0.75 ps on one endpoint, from u_tile7/err[1] along the tile error chain to
  u_error_collect.coll_q[113]. The chain's repeaters are on dont_touch nets, which the ECO does
  not resize.
- Flat timing across both levels (`make flat-timing` on eco-5) reads setup -3.7 ps at SS on four
  paths from the spine into tile 3, where the top's flow sees only the tile's timing view; hold is
  +8.6 ps at FF, and clk arrives 272.5 to 422.6 ps after its pin at SS across both levels.
- runs/signoff.csv has no row for the slice, because no whole run has been made with --record.
- The stale pending rows that signoff-4 found (port buffers, clock slew and hold, now met) were
  removed after the run, so its verdict counts them as failures too.
- `flow/tile/detail_place.tcl` still uses an option of the layout tool that OpenROAD's
  repair_design lacks (see `tools/README.rst`).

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
3bb257c took 21.0 minutes on 15 cores and gave the routed figures of eco-5. The slice's layout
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
| `constraints/` | SDC of both levels, modes func and scan_shift, and the slice's layout mode |
| `flow/` | floorplan, pins, grid, placement, clock tree, routing and view scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks and CI make fragment |
| `doc/` | specification, interface, design review, layout and verification documents |
| `runs/` | run table and run records |
| `tools/` | tool-specific make includes and the synthesis script |
