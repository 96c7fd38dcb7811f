# Rockling-QRD

Rockling-QRD is the incremental-QR user selector of a 64T64R massive-MIMO
baseband SoC. From 32 candidate channel columns of 64 antennas it picks up to
eight users greedily by weighted residual norm, orthogonalizes the remaining
candidates against each pick with a chain of complex CORDIC Givens rotations,
and streams the chosen indices and the upper triangle of R to the
precoder-weight unit. It is hardened on ASAP7 at 1.125 GHz as eight identical
rotation tiles (`qrd_tile`) in one row over a strip of eight 128x64 register-file
banks, under the top `rockling_qrd`.

![Routed qrd_tile, run tile-15 with its ECO](doc/images/qrd_tile.png)

The routed tile of run tile-15 with its ECO (91.6 x 90.7 um, 31,704 cells,
M2 to M6; chain and return pins on the west and east edges at identical
offsets, bank port and clock on the south edge).

![Routed rockling_qrd, run top-14](doc/images/rockling_qrd.png)

The routed top of run top-14 (780.2 x 138.2 um): eight tiles in a row over
the strip of eight banks, the top's own cells in the strip's west and middle,
the ingest landing registers in a column at the west edge. Both pictures are
drawn by `make pictures` from the final databases.

**The tile is signed off; the top is not.** The tile's whole sign-off run
says SIGNOFF PASS (layout of run tile-15 with its ECO, against the RTL of
commit 1b5e5cc, 27 checks). The top's whole sign-off run of top-14 (flow of
commit 1b5e5cc, run at d522c3d) passes every check but two: setup misses by
30.5 ps at SS inside the score unit, and 25 pins exceed the slew limit by up
to 107.7 ps (list in `signoff/pending`). The run also reported gatesim, IR,
clocks and record as failed only because their pending rows from top-13 were
still listed; those rows are now removed. RTL is frozen at the RTL of commit
f7d9216, with one later change to the tile's assertions (specification, RTL
freeze).

## Targets and results

Figures name the run that gave them; runs are recorded in `runs/` with their
commits. Bench figures are from commit f7d9216; the RTL has changed since only
in the tile's assertions, and top-14's whole run gave the same bench figures.

| target | limit | measured | run |
|---|---|---|---|
| one 8-of-32 selection, load included | at most 18,000 cycles | 10,831 cycles | bench run `test=workload` (`signoff run --only bench`) |
| result bit-exact to the model | every beat | 10 of 10 runs pass | `signoff run signoff/rockling_qrd.toml --only design,bench` |
| mutants caught, top | 26 of 30, 14 of 20 control | pass | top-14 whole sign-off run |
| mutants caught, tile | 26 of 30, 14 of 20 control | 26, 19 | tile-15 whole sign-off run |
| coverage | 90% of lines and branches | tile 100%, 100%; top 99.8%, 99.1% | tile-15 whole run; top `--only coverage`, commit f7d9216 |
| tile timing at SS, TT, FF, func and shift, OCV and uncertainty | setup and hold met | setup +16.5 ps (SS), hold +8.9 ps (FF) | tile-15 with ECO, whole sign-off run |
| tile RTL comparison, equivalence, gatesim, crossings | pass | pass | tile-15 with ECO, whole sign-off run against the RTL of 1b5e5cc |
| tile DRC, LVS, router violations | clean | 0 markers, pass, 0 | tile-15 with ECO, whole sign-off run |
| tile clock: insertion, skew, port skew, clock slew | 350 ps; 100 ps; 44.4 ps; 60 ps | 263.5 ps mean at SS; 41.0 ps; 17.7 ps; 26.9 ps | tile-15 with ECO, whole sign-off run |
| tile static IR drop | 1.0% | 0.34% | tile-15 with ECO, whole sign-off run |
| tile power on the workload | | 4.22 mW | tile-15 with ECO, whole sign-off run |
| tile utilization | 60% routed | 57.4% | tile-15 with ECO, whole sign-off run |
| tile size | about 24,000 cells planned | 30,070 synthesized, 31,704 placed | tile-15 |
| SLVT share | at most 32% | tile 20.4%, top 7.5% | tile-15 with ECO, top-14 (`make check-slvt`) |
| root to tile pin, top's trunk | 245 ps at SS | 214.1 to 236.3 ps | top-14, `make check-clock-top` |
| skew across the array | 100 ps | 120.8 ps at SS, 81.8 ps at FF (open) | top-14, `make check-clock-top` |
| root to any flop, insertion inside a tile | 595 ps; 350 ps | 552.8 ps; 298.3 ps at SS | top-14, `make check-clock-top` |
| top timing at SS, TT, FF | setup and hold met | setup -30.5 ps at SS in the score unit (75 endpoints, open); hold +3.9 ps at FF | top-14, whole sign-off run |
| top clock: port skew, clock slew | 44.4 ps; 60 ps | 20.1 ps; 38.6 ps | top-14, whole sign-off run |
| top slew | 320 ps at SS | 427.7 ps on 25 pins (open) | top-14, whole sign-off run |
| top RTL comparison, equivalence, gatesim, crossings, structure, LVS, routing, levels | pass | pass | top-14, whole sign-off run |
| top static IR drop | 1.0% | 0.61% | top-14, whole sign-off run |
| top DRC | clean | pass: no judged marker in the 222 of 1,106 windows the deck ran on | top-14, whole sign-off run |
| top size, own cells | about 40,000 corrected plan | 46,529 placed | top-14, whole sign-off run |
| chain and return pin offsets | 0 um | 0 um over 721 links | top-14 (`make check-pin-offsets`) |
| channels between tiles, tile utilization | 10 um; 60% | 4.32 um; 57.4% | top-14 and tile-15 (`make check-channels`) |
| scan chains | at most 3,000 flops; shift through every chain | tile 1,897 and 1,898, both shift; top's own chains 2,234, 2,234, 2,235, 113 shift, chains 0 to 15 enter the tiles | tile-15, top-14 (`make check-scan-tile check-scan-top`, final databases) |
| no control output unknown after reset | none | none | `make check-four-state` |
| flat timing against the tile models | within 10 ps | 3,303 of 32,326 endpoints differ by more than 10 ps or are missing (open); worst slack equal in both | top-14, `make check-flat-timing` |

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification, interface, timing budgets, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macro/` the bank model |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, unit tests of the tile and the top, generated cases |
| `flow/` | constraints by mode and the OpenROAD-flow-scripts configuration of each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks and pictures |
| `runs/` | table and records of the runs |

## Tools

The project needs the machine's `signoff` command (the sign-off tool; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys
(read_slang built in) at `$FLOW_HOME`, the ASAP7 kit at `$PDK_ROOT`, Verilator,
Icarus Verilog, Python 3.11 with numpy and pytest, and ImageMagick for
`make pictures`.

## Tests

The test command is `bash .ci/run`, which installs pytest and runs `make ci`:

- the model's tests and a check that the committed cases match the model;
- the tile and top unit tests;
- `signoff run --only lock,design,bench,coverage,mutants` at both levels;
- the tile flow through placement, with its floorplan check and the check's
  negative test;
- `signoff run --early` on the placed tile and on the top's synthesized
  netlist (synthesized against views of the placed tile);
- the four-state reset simulation and the tile's scan shift simulation, each
  with its negative target.

The flow is run with `make tile-final`, `make tile-views` and
`make rockling_qrd-final`. The tile's flow is pinned at 6 threads and the
top's at 8, because results repeat exactly only at a fixed thread count. The
project's own checks are the `check-*` targets of `scripts/checks.mk`.

`make signoff` (scripts/signoff.mk) builds both levels to GDS, runs the
`signoff` command on the tile and then on the top with `--record` (which
writes runs/signoff.csv), and then the project's own checks with their
negative runs: four-state, scan shift at both levels, pin offsets, clock tree
insertion and skew at both levels, channels and tile utilization, SLVT share,
and flat timing. Each step's exit status lands in build/signoff/steps.txt. It
takes about three hours on this machine and is not part of CI.

## Open items

The list stands in `signoff/pending`, each item with its figure and cause. In
short, for the top (run top-14):

- Setup misses by 30.5 ps at SS (75 endpoints) inside the score unit, on
  paths launched on one logic branch and captured early through the norm
  clock gate of the next. Slews exceed 320 ps on 25 pins, by up to 107.7 ps,
  because repair aimed at the limit itself. Top-15 (below) repairs with a
  setup margin of 30 ps and a slew margin of 20%.
- Skew across the array 120.8 ps at SS (limit 100): the score unit's gated
  norm leaves and the weight registers at 432 ps, against top registers at up
  to 552.8 ps and tile flops at up to 534.5 ps. Top-15 raises early leaves
  from 75 ps ahead of the tiles' latest flops, for up to six rounds.
- Flat timing differs from the timing with the tile's views at 3,303 of
  32,326 endpoints, mostly on paths from the tiles' outputs. The cause was in
  the views (the constraints' port loads folded into the arcs, 28.6 ps on
  `scan_out`); views are now written without loads, which top-15 uses.
- Global routing still ends with 171 gcells over capacity beside `u_bank1`
  (517 in top-13); detailed routing clears it.
- The tile's layout (tile-15) comes from the RTL before the change to its
  assertions; that change maps `u_control` to other gates in synthesis, and
  the RTL comparison of the routed tile with the current RTL passes. A tile
  rebuilt from the current RTL is top-15's.
- `make signoff` from an empty build folder runs as top-15 (commit ddf1a9f);
  until it ends, the figures above come from the same make targets run stage
  by stage.
- The outline goal stands in the tile's configuration; the locked limits do
  not carry it yet.
- Both levels are larger than planned; the specification records the sizes
  and reasons. The tile's overall mutant score is exactly at its bar.
