# Rockling-QRD

Rockling-QRD is the incremental-QR user selector of a 64T64R massive-MIMO
baseband SoC. From 32 candidate channel columns of 64 antennas it picks up to
eight users greedily by weighted residual norm, orthogonalizes the remaining
candidates against each pick with a chain of complex CORDIC Givens rotations,
and streams the chosen indices and the upper triangle of R to the
precoder-weight unit. It is hardened on ASAP7 at 1.125 GHz as eight identical
rotation tiles (`qrd_tile`) in one row over a strip of eight 128x64 register-file
banks, under the top `rockling_qrd`.

![Placed qrd_tile, run tile-05](doc/images/qrd_tile.png)

The picture is the placed tile of run tile-05 (91.6 x 90.7 um, 29,000 cells;
chain and return pins on the west and east edges, bank port and clock on the
south edge). It is drawn by `make pictures`.

**Not signed off.** The design is through placement at both levels. Clock
trees, routing, GDS and the full sign-off runs are open.

## Targets and results

Figures come from commit c450136 and the runs named in the table; the
runs are recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| one 8-of-32 selection, load included | at most 18,000 cycles | 10,823 cycles | testbench run `test=workload` (`signoff run --only bench`) |
| result bit-exact to the model | every beat | 10 of 10 runs pass | `signoff run signoff/rockling_qrd.toml --only design,bench` |
| tile placed timing at SS, scan, OCV and uncertainty in | WNS no worse than about -44 ps | +28.4 ps | tile-05 |
| tile size | about 24,000 cells planned | 30,364 synthesized, 28,999 placed | tile-05 |
| tile utilization | 60% routed | 53.1% placed | tile-05 |
| SLVT share, tile | at most 32% | 20.6% placed | tile-05 |
| chain and return pin offsets | 0 um | 0 um over 103 pairs (placement check) | tile-05 |
| scan chains of the tile | two, at most 3,000 flops | 1,897 and 1,898 | tile-05 |
| top placed timing at SS | WNS no worse than about -44 ps | open | |
| top size | about 18,000 cells of its own | about 32,600 synthesized | constraint scratch run |
| skew across the array, insertion | 100 ps; 350 ps in a tile, 595 ps root to flop | open, no clock tree yet | |
| static IR drop | 1.0% per level | open | |
| channels between tiles | at most 10 um | open | |
| flat timing against the tile models | within 10 ps | open | |
| DRC, LVS, antennas | clean | open | |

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
- `signoff run --only lock,design,bench,mutants` at both levels;
- the tile flow through placement, with its floorplan check and the check's
  negative test;
- `signoff run --early` on the placed tile and on the top's synthesized
  netlist.

The flow is run with `make tile-place`, `make tile-views` and
`make rockling_qrd-place` (`NUM_CORES` defaults to 4; runs repeat exactly at a
fixed thread count).

## Open items

The list stands in `signoff/pending`. In short:

- Clock trees, routing, GDS, IR drop, DRC and LVS at both levels.
- The project's own scripts for flat timing, skew and insertion, channel
  widths, scan shift and the four-state reset simulation.
- Coverage in CI and RTL freeze.
- Both levels are larger than planned (tile about 27% over at 12
  micro-rotations, top about 80% over); the specification records the sizes
  and reasons.
