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

![Slice of release 1.2, layout spares-4 of sign-off run signoff-9: the 46 spare groups (flops in amber) and the decap (green) over release 1.1's layout release-2](doc/figures/slice_spares.png)

Release 1.2 was signed off at both levels, by the whole run and by the release runs. It adds spare
cells for metal-only fixes and decap in the free sites of both levels, as scripted stages on the
released routed databases that move no placed cell and change no function. `flow/tile/spares.tcl`
adds 4 spare groups (68 cells) to the routed tile of releases 1.0 and 1.1, and
`flow/slice/spares.tcl` adds 46 groups (798 cells) to release 1.1's slice release-2, whose GDS
merges the new tile. Every spare input is tied low and every output is open. Each level's
sign-off configuration of release 1.2 read its layout with spares, and its frozen table names the rebuilt base
as the start, whose DEF digests `make release-base` checks against the signed-off ones. One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
(run signoff-9) rebuilt releases 1.0 and 1.1 from synthesis, checked their DEF digests, made
release 1.2's stages on them, and gave SIGNOFF PASS for `meq_tile` (29 groups) and `meq_slice`
(31 groups), both frozen checks among them, and every check of the project's own passed. The
release runs (`--release`) gave SIGNOFF PASS for the tile (30 groups) and the slice (32 groups).
The releases are described in `doc/release.rst`: release 1.3 first, then release 1.2, release 1.1
(commit 898c2d5) and release 1.0 (commit 37e9ce9).

Release 1.3 fixes finding E3, which let a host see more clipped updates than updates, by giving
SATURATIONS a second field, the update counter one clk edge late, so that one read returns an exact
pair (Narthex-MEQ Slice Interface Specification, section 7.4). The change is made in metal alone on
release 1.2's slice by `flow/slice/pair.tcl` (`make pair-slice`), which rewires 63 spare cells of
the four spare groups nearest the register port, hangs the 16 taken flops on clk leaves and in scan
chains, and adds supply stacks at 343 rail starts east of the register files, where release 1.2's
worst static drop lay. It adds, removes, moves and resizes no cell, and V7 to M9 do not change.
One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit 28e60f7 (run signoff-10)
rebuilt releases 1.0, 1.1 and 1.2, checked their DEF digests, made release 1.3's ECO layout on
them and gave SIGNOFF PASS for `meq_tile` and `meq_slice`, the slice's frozen check among them. Of
the project's own checks, all passed but the flat timing of release 1.3's layouts, which reads
-34.4 ps of setup at SS on read data bit 19 through the flow's own extraction, where sign-off's
timing reads the path met; it stands in `signoff/pending`. The views in `views/` are release 1.3's,
and the slice's LEF is release 1.2's but for its header.

## Targets and measured results

The figures below come from sign-off run signoff-10 unless the last column names another run
(`runs/runs.csv`). signoff-10 is `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit
28e60f7 with an empty build folder, which took 90 minutes on 15 cores beside a CI run and exited 2
on the flat timing check named above. Its excerpts are `runs/signoff_meq_tile_10.txt`,
`runs/signoff_meq_slice_10.txt` and `runs/checks_signoff_10.txt`, and its figures are recorded in
`runs/signoff.csv`. The ECO stage's runs are described in the run record "Release 1.3 paired
counts" (`runs/release_pair.rst`). Release 1.2's figures, from signoff-9, release 1.1's, from
signoff-8, and release 1.0's, from signoff-6, are in `doc/release.rst`, sections 2 to 4.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbols per clock | at least 8 | 8 | signoff-10, slice bench |
| Sample-to-symbol latency | at most 11 clocks | 6 | signoff-10, slice bench |
| Error-to-update latency | at most 9 clocks | 8 | signoff-10, slice bench |
| Tile setup slack, SS, extracted | at least 0 | +14.9 ps | signoff-10 |
| Tile hold slack, FF, extracted | at least 0 | +3.9 ps | signoff-10 |
| Tile static IR drop | at most 0.5% | VDD 0.23%, VSS 0.24% | signoff-10 |
| Tile die area | at most 5,300 um2 | 5,266 um2 (75.600 x 69.660 um) | signoff-10 |
| Tile starting utilization | 68% | 68% at floorplan, 73.1% routed (73.3% with spares) | tile route-3, signoff-9 |
| Tile SLVT share | at most 28% | 6.8% | tile route-3 |
| Tile spares, decap | | 4 groups, 68 cells; 7,487 decap cells, 1,138 um2, 19.6 pF estimated | spares-3 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (28 groups; lock not applicable outside the project's folder), and with --release (30 groups) | signoff-10; release run |
| Slice setup slack, SS, extracted | at least 0 | 0.000 ns at the lock-up latches | signoff-10 |
| Slice hold slack, FF, extracted | at least 0 | +11.5 ps in func and scan_shift | signoff-10 |
| Slice static IR drop | at most 2.5% | VDD 2.25% (15.8 mV), VSS 2.16% (15.1 mV) | signoff-10 |
| Slice clock-pin slew, TT | at most 60 ps | 50.7 ps, 0 of 11,324 pins over | signoff-10 |
| Slice port-register skew | within 36.35 ps of the mean | 16.4 ps at SS | signoff-10 |
| Slice DRC and LVS | clean | DRC and LVS pass | signoff-10 |
| Slice router markers | 0 | 0 (eco-8, release-2, spares-4 and pair-21) | signoff-10, routed checks |
| Slice die area, strip aspect | at most 122,000 um2, 5.0 to 7.0 | 121,573 um2, 5.55 | signoff-10 |
| Channel between tiles | at most 10 um | 8.2 um (widest) | signoff-10 floorplan check |
| Slice SLVT share | at most 28% | 10.5% of 107,650 logic cells | spares-4 |
| Slice spares, decap | | 46 groups, 798 cells; 196,141 decap cells, 54,029 um2, 1,027 pF estimated | spares-4 |
| Slice power, TT |  | 326.3 mW (tiles at 21.03 mW each; SRAMs estimated) | signoff-10 |
| Slice power, SS |  | 313.4 mW (tiles counted at their TT figure) | make power-ss on the development build of pair-21 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS (30 groups; lock not applicable outside the project's folder, 32 groups with lock on the development build), and with --release (32 groups) | signoff-10; release run |
| Release 1.2: cells moved, removed | 0 and 0 | 0 and 0 at both levels; 68 and 798 added, none resized | signoff-9, frozen groups |
| Release 1.3: cells added, moved, removed, resized | 0 | 0, 0, 0, 0; V7 to M9 unchanged; 63 spares taken, 16 new clock sinks | signoff-10, frozen group |
| Flat timing across both levels | no negative slack | setup -34.4 ps at SS on read data bit 19 (sign-off reads it met), hold +9.4 ps at FF; release 1.2's: -0.0 and +8.8 ps | signoff-10, pair-21 |
| Tile views against flat timing, 20 boundary paths each way | within 2.5 ps | within 1.72 ps | signoff-9 |
| Chain hop between slices, 50 ps skew either way | no negative slack | setup +143.9 ps at SS, hold +50.1 ps at FF | signoff-10 |
| Placed instances | about 310,000 | about 331,700 (8 x 26,501 + 119,657 with taps) | spares-4 |
| RTL coverage, lines and branches | at least 90% | all four coverage items pass | signoff-10, slice coverage |
| Mutants caught (slice, tile) | 85% and 70% control | both mutant items pass at both levels | signoff-10, mutants groups |

## Status

Closed: the specification, reference model and testbenches, with the tile testbench as the tile's
design bench; the RTL of both levels, frozen for release 1.0 at commit 84d22a3, and release 1.1's
patch; both levels through placement, clock tree, routing, the slice's scripted ECO, GDS and
hand-off views; the supply grid and bump map of the slice designed from its current (Run record:
slice static IR drop), its clock tree with the SRAM clocks on buffers of their own (Run record:
slice clock tree), setup at SS closed by the tile error chain's repeaters and the ECO's measured
margin, and flat timing extracted from the routed databases (Run record: slice setup at SS and
flat timing). Release 1.0 was signed off in signoff-6 (commit 37e9ce9) and release 1.1 in
signoff-8 (commit 898c2d5).

Release 1.2: both levels carry spare groups on grids that bring every point of a served area
within 40 um of a group, and decap in every free site where it fits (Narthex-MEQ Tile Layout,
section 14, and Narthex-MEQ Slice Layout, section 12). The stages rebuild from committed files on
bases whose DEFs have the signed-off digests of releases 1.0 and 1.1, add spares and decap, move,
remove and resize no base cell, and route the tie nets alone. The floorplan check holds both
levels to the spare plan (mix, count, spacing and reach, every input tied, every output open) and
fails on a seeded open input and on a seeded missing group. In signoff-9 both levels gave SIGNOFF PASS, their frozen checks among them,
and every project check passed: the floorplan checks with the seeded pin fault and the spare
rules with their seeded faults, the routed checks of every layout, equivalence of both layouts
with spares with their netlists and of those with the RTL, scan shift through every chain,
four-state reset, flat timing with the boundary comparison of the tile's views and its seeded
fault, the chain hop between two slices with its seeded fault, and the base digests of releases
1.0 and 1.1 with their seeded faults. The committed views
(`views/`) equal those that signoff-9 built, the spare lists among them, and both LEFs are those of
release 1.1 but for their headers.

Open:

- The pin plan needs routing channels between slices and south of the row, since the register
  port, cfg_clk and the resets face the western neighbour and clk and scan lie among the symbol
  pins (Narthex-MEQ Slice Integration Notes, section 2.3). The chain hop across a 10 um channel is
  timed from the slice's views with 50 ps of skew either way, not from the two slices' netlists.
- The SRAMs have typical timing views only, which the constraints derate, and their power rests
  on Liberty and the specification's figures, so SRAM figures are estimates.
- The flat timing of release 1.3's layouts and the flow's own extraction read -34.4 ps of setup at
  SS on read data bit 19, through the farther spare groups' deselect, where sign-off's timing reads
  the slice met (0.000 ns at the lock-up latches). Both stand in `signoff/pending`. The terms of
  SATURATIONS' upper bits sit in spare groups up to 53 um from the read data flops, and the stage
  moved parts of about 490 neighbouring nets while routing its own 130 (`runs/release_pair.rst`).
- A host written for release 1.2 that took the whole SATURATIONS word as the count must mask bits
  15:0 from release 1.3.
- The control area keeps 18 free spare flops and 75 free gates, few of them near the register port
  and the update counter, so a further fix there would need the band groups.
- The decap's capacitance is an estimate from its gate area, and no dynamic drop analysis is run.
- Release 1.2's signed-off VDD drop of 2.49% is about 0.4 mV low. The analysis merges nodes within
  about 0.18 um on each layer, so the cells in the free sites change how the rails are modelled,
  which gives 2.36% with filler and 2.55% with empty sites at equal power; a model of the worst
  rail with every via cut as a node gives 2.55%. The worst node sits at the end of a 3.85 um rail
  stub with no via stack east of register file bank 4, which release 1.3's supply stacks remove
  (`runs/release_pair.rst`, section 4).
- The tile's timing views changed by up to 0.15 ps, and not by power alone, because the
  extraction counts the decap's M1 shapes beside the wires. Without decap they would differ from
  release 1.1's by at most 0.01 ps (`make spares-views-decap`, run views-decap-1).
- Placed instances are about 331,700 against the planned 310,000, because of the band repeater
  chains, hold buffers and spares.
- The slice's power and drop at SS count each tile at its TT figure (21.03 mW), as the power check
  takes the tile's recorded figure at every corner, so the SS figures are pessimistic.

## Building and testing

The test command, which CI runs, is:

    make ci

It synthesizes both levels and the patched copies of the slice of releases 1.1 and 1.3, and then
runs two groups side by side. The first runs `signoff run ... --only lock,design,bench,coverage,mutants`
on the tile, and on the slice after the model's tests and every bench run on release 1.3's patched
copy (`make pair-bench`). The second lays out the tile through detailed routing, GDS and its hand-off
views, then the tile's spare stage (`make spares-tile`) beside the slice's base layouts (detailed
routing, the ECO stage eco-8, GDS and release 1.1's ECO layout release-2, `make release-slice`),
then the slice's spare stage (`make spares-slice`), and then release 1.3's ECO (`make pair-slice`).
On the layouts it runs `signoff run --early`
on each placed layout, the floorplan and scan target check (`scripts/check_floorplan.py`) on the
placed and routed layouts, and with the spare rules and their seeded faults on both layouts with
spares (`make check-floorplan-spares`, `make check-floorplan-spares-fault`), the router marker and
slack check of each routed layout (`scripts/check_routed.py`, which lets through only the misses
that `signoff/pending` lists), the equivalence of release 1.0's slice with its RTL, the base
digests against those of releases 1.0 and 1.1 (`make release-base`, with its seeded faults), the
list of release 1.1's resized base cells (`make eco-changes-check`, with its seeded fault), and
the equivalence of both layouts with spares with their synthesized netlists and of those with the
RTL, the slice's with release 1.1's patched RTL (`make spares-equiv`), and on release 1.3's ECO
layout the floorplan check, the list of taken spares with its seeded fault (`make
pair-spares-check`, `make pair-spares-fault`) and its equivalence with release 1.3's patched RTL
(`make pair-equiv`). Every step runs even after a
failure, except the slice's layouts, which need the tile's views, and `make ci` fails at the end if
any step did. A run from a clean checkout at commit 323f1e3 with an empty HOME took 30.0 minutes
on 15 cores, beside a whole sign-off run of the slice, and made the layouts of release 1.2 with
the figures of signoff-9 and its two DEFs with spares byte for byte. At commit 257f91e, which
changes documents and run records only, it passed in 27.3 minutes with the machine to itself. At
commit a049829, whose tile spare stage differs by a list that nothing read, it passed in 28.3
minutes beside runs of sign-off's power and ir groups, and made both DEFs with spares byte for
byte as in signoff-9. At commit b974dcd, with release 1.3's stage, it passed in 35 minutes beside the slice's
release run, and made release 1.3's layout with the DEF of signoff-10 byte for byte.

`make signoff` makes the full sign-off and is not run in CI. It brings both levels of release 1.0
up to date from synthesis to GDS (the tile to its views, the slice to its GDS, and the pictures of
both), writes the slice's bump points, makes release 1.1's copy, synthesis, bench and ECO layout,
then release 1.2's spare stages and picture, release 1.3's copy, synthesis, bench and ECO layout,
builds the hand-off views (`make handoff`), runs
`signoff run` in full on both levels' layouts with spares (with `SIGNOFF_FLAGS=--record` to record
their figures), and then runs the floorplan checks of both levels with the slice's seeded pin
fault and the spare rules with their seeded faults, `scripts/check_routed.py` on every routed
layout, `make chain-hop` with its seeded fault, the base digests and the list of resized base
cells with their seeded faults, and `make spares-checks`: equivalence, scan shift, four-state
reset and flat timing with the boundary comparison of the tile's views and its seeded fault, on
release 1.2's layouts, and the same with the taken spares on release 1.3's. The netlist checks of the bases are not run again, because their DEFs equal
those that releases 1.0 and 1.1 were signed off on. It goes on after a failure and fails at the end
if anything failed. From a clean checkout it takes about 66 minutes on 15 cores (signoff-9), about half of it the slice's sign-off. `--record` and `--release` cannot be given together, so a release
run is made on its own (`signoff run signoff/NAME.toml --release`).

`make handoff` writes the GDS, LEF, Liberty (SS and FF, and TT for the tile), netlists, SPEF, SDC
and spare list of both levels into `build/handoff/`, from the tile with spares and release 1.3's
slice, and checks each view against the routed layout. The committed views stay release 1.2's
until release 1.3 is signed off. `make handoff-commit-views` copies the LEF and Liberty views and
the spare lists into `views/`.

Other targets: `make cases` (bench vectors from the reference model), `make bench` and `make sim`
(all bench runs), `make route-tile`, `make views-tile`, `make spares-tile`, `make place-slice`,
`make gds-slice`, `make release-slice`, `make spares-slice`, `make netlist-checks` (equivalence,
scan shift, four-state reset on release 1.0's layouts), `make release-checks` (the same and flat
timing on release 1.1's), `make spares-checks` (on release 1.2's), `make figure-spares` (the
picture above), `make eco-changes` (writes the list of release 1.1's resized base cells) and
`make power-ss` (each level's power at SS).

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF PASS counts
as signed off. Synthesis, layout, simulation and equivalence tools, their versions and which runs
each step are described in `tools/README.rst`. OpenROAD, Verilator, KLayout and Python 3 with NumPy
are also used.

## Contents

| Path | Contents |
|---|---|
| `rtl/`, `models/` | RTL of release 1.0, frozen (one module per file), and the SRAM and clock-gate simulation models |
| `eco/` | the release 1.1 and 1.3 patches of the RTL, model, testbench and bench runs, the DEF digests of releases 1.0, 1.1 and 1.2, the list of base cells that release 1.1's ECO resized, and the spares that release 1.3's ECO took |
| `model/`, `tests/cases/` | reference model, channel and case generator, generated bench vectors |
| `tb/` | slice testbench, tile testbench, scan shift and reset testbenches |
| `constraints/` | SDC of both levels, modes func and scan_shift, and the slice's layout mode |
| `flow/` | floorplan, pins, grid, placement, clock tree, routing, ECO, spare and view scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks and CI make fragment |
| `doc/` | specification, interface, design review, layout, verification and netlist check documents, integration notes, release notes |
| `runs/` | run table, run records, sign-off excerpts and the recorded sign-off figures |
| `views/` | committed LEF and Liberty hand-off views and spare lists of both levels of release 1.2, with their notes |
| `tools/` | tool-specific make includes and the synthesis script |
