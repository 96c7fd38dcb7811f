# Rockling-QRD

Rockling-QRD is the incremental-QR user selector of a 64T64R massive-MIMO
baseband SoC. From 32 candidate channel columns of 64 antennas it picks up to
eight users greedily by weighted residual norm, orthogonalizes the remaining
candidates against each pick with a chain of complex CORDIC Givens rotations,
and streams the chosen indices and the upper triangle of R to the
precoder-weight unit. It is hardened on ASAP7 at 1.125 GHz as eight identical
rotation tiles (`qrd_tile`) in one row over a strip of eight 128x64 register-file
banks, under the top `rockling_qrd`.

![Routed qrd_tile, run tile-10](doc/images/qrd_tile.png)

The picture is the routed tile of run tile-10 (91.6 x 90.7 um, 32,000 cells,
M2 to M6; chain and return pins on the west and east edges at identical
offsets, bank port and clock on the south edge). It is drawn by
`make pictures`.

**Not signed off.** The tile's whole sign-off run is OPEN only on `record`
(no row in runs/signoff.csv yet): every other check passes (run tile-15 with
its ECO, commit d43445e). The top is being taken to GDS for the first time;
its figures below are open until its whole run. RTL is frozen at the RTL of
commit f7d9216 (specification, RTL freeze).

## Targets and results

Figures name the run that gave them; runs are recorded in `runs/` with their
commits. Bench figures are from commit f7d9216 (RTL unchanged since).

| target | limit | measured | run |
|---|---|---|---|
| one 8-of-32 selection, load included | at most 18,000 cycles | 10,831 cycles | bench run `test=workload` (`signoff run --only bench`) |
| result bit-exact to the model | every beat | 10 of 10 runs pass | `signoff run signoff/rockling_qrd.toml --only design,bench` |
| mutants caught, top | 26 of 30, 14 of 20 control | 28, 16 | `--only mutants` on commit f7d9216, clean checkout |
| mutants caught, tile | 26 of 30, 14 of 20 control | 26, 19 | tile-15 whole sign-off run |
| coverage | 90% of lines and branches | tile 100%, 100%; top 99.8%, 99.1% | tile-15 whole run; top `--only coverage`, commit f7d9216 |
| tile timing at SS, TT, FF, func and shift, OCV and uncertainty | setup and hold met | setup +16.5 ps (SS), hold +8.9 ps (FF) | tile-15 with ECO, whole sign-off run |
| tile RTL comparison, equivalence, gatesim, crossings | pass | pass | tile-15 with ECO, whole sign-off run |
| tile DRC, LVS, router violations | clean | 0 markers, pass, 0 | tile-15 with ECO, whole sign-off run |
| tile clock: insertion, skew, port skew, clock slew | 350 ps; 100 ps; 44.4 ps; 60 ps | 263.5 ps mean at SS; 41.0 ps; 17.7 ps; 26.9 ps | tile-15 with ECO, whole sign-off run |
| tile static IR drop | 1.0% | 0.34% | tile-15 with ECO, whole sign-off run |
| tile power on the workload | | 4.22 mW | tile-15 with ECO, whole sign-off run |
| tile utilization | 60% routed | 57.4% | tile-15 with ECO, whole sign-off run |
| tile size | about 24,000 cells planned | 30,070 synthesized, 31,704 placed | tile-15 |
| SLVT share | at most 32% | tile 20.3% (before the ECO's 26 cells) | tile-15 (`make tile-final`) |
| root to tile pin, top's trunk | 245 ps at SS | 224.6 to 231.3 ps (flow's estimate at the clock tree) | top-13 clock tree step |
| top placed timing at SS | WNS no worse than about -44 ps | +18.4 ps | top-08 |
| top size, own cells | about 18,000 planned | 40,941 placed | top-08 |
| chain and return pin offsets | 0 um | 0 um over 103 pairs on the tile, 721 links at the top | tile views, top-08 (`make check-pin-offsets`) |
| channels between tiles | at most 10 um | 4.32 um, no cells | top-08 (`make check-channels`) |
| scan chains | at most 3,000 flops | tile 1,897 and 1,898; top 2,234, 2,234, 2,235, 113 | tile-15 (`make check-scan-tile SCAN_STAGE=6_final`), top-08 |
| no control output unknown after reset | none | none | `make check-four-state` |
| top timing, DRC, LVS, antennas, IR | as above | open: no routed top yet | |
| skew across the array, root to flop | 100 ps; 595 ps | open: needs the routed top | |
| flat timing against the tile models | within 10 ps | open: needs the routed top | |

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

The list stands in `signoff/pending`, each item with its figure. In short:

- The tile is OPEN only on `record`: runs/signoff.csv gets its row from the
  first `make signoff` run that is kept.
- The top: its first routed database is under way (top-13). Global routing
  ends with about 500 gcells over capacity by one or two horizontal tracks
  beside `u_bank1`, where the score unit's logic straddles a bank (a bank
  blocks M1 to M4, so only M6 crosses it); the flow now lets detailed routing
  take that on. Its whole sign-off run, IR, DRC, LVS and antennas are open.
- Flat timing, skew across the array and root-to-flop insertion need the
  routed top; the scripts exist and fail clearly without it.
- `make signoff` has not yet been run whole from an empty build folder.
- The outline goal stands in the tile's configuration; the locked limits do
  not carry it yet.
- Both levels are larger than planned (tile about 27% over at 12
  micro-rotations, top about twice its estimate); the specification records
  the sizes and reasons.
- The tile's overall mutant score is exactly at its bar.
- The tile's assertions are gated by its own reset pin only and may fire
  before reset in a gate-level simulation of the top.
