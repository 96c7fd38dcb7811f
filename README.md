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

**Not signed off.** The tile is routed with a GDS, and its whole sign-off run
fails on a few items listed below. The top is placed with scan. The top's
clock tree, routing and sign-off are open.

## Targets and results

Figures name the run that gave them; runs are recorded in `runs/` with their
commits. Bench figures are from commit f7d9216.

| target | limit | measured | run |
|---|---|---|---|
| one 8-of-32 selection, load included | at most 18,000 cycles | 10,831 cycles | bench run `test=workload` (`signoff run --only bench`) |
| result bit-exact to the model | every beat | 10 of 10 runs pass | `signoff run signoff/rockling_qrd.toml --only design,bench` |
| mutants caught, top | 26 of 30, 14 of 20 control | 28, 16 | `--only mutants` on commit f7d9216, clean checkout |
| mutants caught, tile | 26 of 30, 14 of 20 control | 26, 19 | as above |
| tile placed timing at SS, scan, OCV and uncertainty in | WNS no worse than about -44 ps | +11.1 ps | tile-05-ci |
| tile routed, sign-off timing | setup and hold met at SS, TT, FF | hold +3.8 ps at FF; setup -224.3 ps at SS on scan_in to the first SI, 11 landing registers -14.6 ps | tile-10, whole sign-off run |
| tile DRC, LVS, router violations | clean | 0 markers, pass, 0 | tile-10, whole sign-off run |
| tile insertion delay, skew | at most 350 ps; array 100 ps | 274.5 ps, 67.2 ps at SS | tile-10 |
| tile power on the workload | | 4.09 mW | tile-10, whole sign-off run |
| coverage | 90% of lines and branches | tile 100%, 100%; top 99.8%, 99.1% | `--only coverage` at each level, commit f7d9216 |
| top placed timing at SS | WNS no worse than about -44 ps | +18.4 ps | top-08 |
| tile size | about 24,000 cells planned | 30,364 synthesized, 28,896 placed | tile-05-ci |
| top size, own cells | about 18,000 planned | 40,941 placed | top-08 |
| tile utilization | 60% routed | 57.7% routed | tile-10 |
| SLVT share | at most 32% | tile 19.3%, top 6.0% | tile-10, top-08 |
| chain and return pin offsets | 0 um | 0 um over 103 pairs on the tile, 721 links at the top | tile views, top-08 (`make check-pin-offsets`) |
| channels between tiles | at most 10 um | 4.32 um, no cells | top-08 (`make check-channels`) |
| scan chains | at most 3,000 flops | tile 1,897 and 1,898; top 2,234, 2,234, 2,235, 113 | tile-05-ci, top-08 (`make check-scan-tile check-scan-top`) |
| no control output unknown after reset | none | none | `make check-four-state` |
| skew across the array, root to flop | 100 ps; 595 ps | open, the top has no tree yet | |
| static IR drop | 1.0% per level | open (tile-10 had two cells on no supply net) | |
| flat timing against the tile models | within 10 ps | open | |
| top DRC, LVS, antennas | clean | open | |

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
`make rockling_qrd-place`. The tile's flow is pinned at 6 threads and the
top's at 3, because results repeat exactly only at a fixed thread count. The
project's own checks are the `check-*` targets of `scripts/checks.mk`.

## Open items

The list stands in `signoff/pending`, each item with its figure. In short:

- The tile's whole sign-off run (tile-10) fails on setup from `scan_in` to the
  first SI (under a 650 ps budget since cut to 450 ps), on 11 landing
  registers by up to 14.6 ps, on the landing registers' clock slew (153.8 ps
  at TT against 60) and port skew (45.5 ps against 44.4), on two delay cells
  with floating supplies (fixed in the flow since) and on the RTL comparison
  (not yet diagnosed). Its gatesim failure (checks of the top's RTL firing
  before reset) is fixed: gatesim passes on tile-10's synthesized and final
  netlists from every start (`signoff run --only gatesim`, commit f7d9216).
- The top's clock tree, routing, GDS, IR drop, DRC and LVS. Its untuned trunk
  takes about 400 ps to a tile pin against 245 ps.
- Flat timing, skew across the array and root-to-flop insertion, which need
  the routed top. The scripts exist and fail clearly without them.
- RTL freeze.
- Both levels are larger than planned (tile about 27% over at 12
  micro-rotations, top about twice its estimate); the specification records
  the sizes and reasons.
- The tile's overall mutant score is exactly at its bar.
