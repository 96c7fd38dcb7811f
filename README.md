# Rockling-QRD

Rockling-QRD is the incremental-QR user selector of a 64T64R massive-MIMO
baseband SoC. From 32 candidate channel columns of 64 antennas it picks up to
eight users greedily by weighted residual norm, orthogonalizes the remaining
candidates against each pick with a chain of complex CORDIC Givens rotations,
and streams the chosen indices and the upper triangle of R to the
precoder-weight unit. It is hardened on ASAP7 at 1.125 GHz as eight identical
rotation tiles (`qrd_tile`) in one row over a strip of eight 128x64 register-file
banks, under the top `rockling_qrd`.

![Routed qrd_tile, run tile-16 with its ECO](doc/images/qrd_tile.png)

The routed tile of run tile-16 with its ECO (91.6 x 90.7 um, 31,558 cells,
M2 to M6; chain and return pins on the west and east edges at identical
offsets, bank port and clock on the south edge).

![Routed rockling_qrd, run top-15](doc/images/rockling_qrd.png)

The routed top of run top-15 (780.2 x 138.2 um): eight tiles in a row over
the strip of eight banks, the top's own cells in the strip's west and middle,
the ingest landing registers in a column at the west edge. Both pictures are
drawn by `make pictures` from the final databases.

**The tile is signed off; the top is not.** One `make signoff` from an empty
build folder (commit 3788e64; runs tile-16 and top-15) built both levels to
GDS and ran the sign-off command and the project's own checks. The tile's
whole run says SIGNOFF PASS (27 checks). The top's passes 25 checks and
misses hold by 3.3 ps at FF on five endpoints and one M4 spacing conflict
between VSS and a signal net, which the routing and DRC checks both report
(list in `signoff/pending`). Of the own checks only flat timing misses. RTL is
frozen at the RTL of commit f7d9216, with one later change to the tile's
assertions (specification, RTL freeze).

## Targets and results

Figures name the run that gave them; runs are recorded in `runs/` with their
commits. "make signoff" is the run of commit 3788e64 (tile-16, top-15), whose
report excerpts stand in `runs/reports/`.

| target | limit | measured | run |
|---|---|---|---|
| one 8-of-32 selection, load included | at most 18,000 cycles | 10,831 cycles | make signoff, bench run `test=workload` |
| result bit-exact to the model | every beat | every run passes | make signoff, bench at both levels |
| mutants caught | 26 of 30, 14 of 20 control | pass at both levels | make signoff |
| coverage | 90% of lines and branches | pass at both levels | make signoff |
| tile timing at SS, TT, FF, func and shift, OCV and uncertainty | setup and hold met | setup +3.1 ps (SS), hold +8.9 ps (FF) | make signoff, tile-16 with its ECO |
| tile RTL comparison, equivalence, gatesim, crossings, DRC, LVS | pass | pass; 0 router markers | make signoff, tile-16 |
| tile clock: insertion, skew, port skew, clock slew | 350 ps; 100 ps; 44.4 ps; 60 ps | 247.2 ps mean at SS; 50.9 ps; 28.9 ps; 26.3 ps | make signoff, tile-16 |
| tile insertion and skew, own check | 350 ps; 100 ps | 302.8 ps; 53.7 ps at SS | make signoff, `check-clock-tile` |
| tile static IR drop | 1.0% | 0.26% | make signoff, tile-16 |
| tile power on the workload | | 4.21 mW | make signoff, tile-16 |
| tile utilization | 60% routed | 57.3% | make signoff, tile-16 |
| tile size | about 24,000 cells planned | 30,032 synthesized, 31,558 placed | tile-16 |
| top timing at SS, TT, FF, func and shift | setup and hold met | setup +21.0 ps (SS); hold -3.3 ps at FF on 5 endpoints (open) | make signoff, top-15 |
| top clock: port skew, clock slew | 44.4 ps; 60 ps | 43.7 ps; 31.7 ps | make signoff, top-15 |
| top slew, capacitance, fanout | Liberty limits (320 ps slew at SS) | pass | make signoff, top-15 |
| top RTL comparison, equivalence, gatesim, crossings, structure, LVS, levels | pass | pass | make signoff, top-15 |
| top routing and DRC | clean | one M4 spacing conflict, 2 markers in each check (open) | make signoff, top-15 |
| top static IR drop | 1.0% | 0.58% | make signoff, top-15 |
| top size, own cells | about 40,000 corrected plan | 46,556 placed | top-15 |
| root to tile pin, top's trunk | 245 ps at SS | 198.6 to 238.6 ps | make signoff, `check-clock-top` |
| skew across the array | 100 ps | 99.2 ps at SS, 91.4 ps at FF | make signoff, `check-clock-top` |
| root to any flop, insertion inside a tile | 595 ps; 350 ps | 519.9 ps; 281.4 ps at SS | make signoff, `check-clock-top` |
| SLVT share | at most 32% | tile 20.7%, top 7.6% | make signoff, `check-slvt` |
| chain and return pin offsets | 0 um | 0 um over 721 links | make signoff, `check-pin-offsets` |
| channels between tiles | 10 um | 4.32 um | make signoff, `check-channels` |
| scan chains | at most 3,000 flops; shift through every chain | tile 1,897 and 1,898, both shift; top's own chains 2,234, 2,234, 2,235, 113 shift, chains 0 to 15 enter the tiles | make signoff, `check-scan-tile check-scan-top` |
| no control output unknown after reset | none | none | make signoff, `check-four-state` |
| flat timing against the tile models | within 10 ps | 1,892 of 32,326 endpoints differ by more than 10 ps or are missing (open); worst slacks equal | make signoff, `check-flat-timing` |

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
and flat timing. Each step's exit status lands in build/signoff/steps.txt. Run
from an empty build folder it took 2 hours 40 minutes on this machine (commit
3788e64, statuses in `runs/reports/make_signoff_steps.txt`), and it is not
part of CI.

## Open items

The list stands in `signoff/pending`, each item with its figure and cause. In
short, for the top (run top-15 of `make signoff`):

- Hold misses by 3.3 ps at FF on five endpoints (8.1 ps in all); repair after
  global routing stopped 6.2 ps inside its 15 ps margin in the flow's
  estimate.
- One M4 spacing and end-of-line conflict between VSS and net7918 at
  (232.012, 11.898) um, reported by the routing check and by the deck, though
  the router's last pass counted no violation. A scripted ECO stage on the
  routed top (hold buffers, a reroute of the net) is the next step.
- Flat timing differs from the timing with the tile's views at 1,892 of
  32,326 endpoints. Ports now agree within 16.8 ps and registers within
  7.3 ps, after the views were written without the constraints' port loads;
  tile input pins differ by up to 160.7 ps (`u_tile4/scan_in[1]`), not yet
  diagnosed.
- Port skew passes at 43.7 ps against 44.4 ps, with little margin.
- Global routing ends with 38 gcells over capacity beside the banks (171 in
  top-14, 517 in top-13); detailed routing clears it.
- The run reported electrical as failed only because its pending row from
  top-14 was still listed; no slew is over the limit, and the row is removed.
- The outline goal stands in the tile's configuration; the locked limits do
  not carry it yet.
- Both levels are larger than planned; the specification records the sizes
  and reasons.
