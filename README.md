# Rockling-QRD

Rockling-QRD is the incremental-QR user selector of a 64T64R massive-MIMO
baseband SoC. From 32 candidate channel columns of 64 antennas it picks up to
eight users greedily by weighted residual norm, orthogonalizes the remaining
candidates against each pick with a chain of complex CORDIC Givens rotations,
and streams the chosen indices and the upper triangle of R to the
precoder-weight unit. It is hardened on ASAP7 at 1.125 GHz as eight identical
rotation tiles (`qrd_tile`, 89.424 x 88.56 um) in one row over a strip of
eight 128x64 register-file banks, under the top `rockling_qrd`
(762.9 x 136.1 um).

![Routed rockling_qrd, run top-19](doc/images/rockling_qrd.png)

The routed top of run top-19: eight tiles in a row over the strip of banks,
the top's own cells in the strip's west and middle. `make pictures` draws it,
and the tile (`doc/images/qrd_tile.png`), from the final databases.

**Status (release 1.0, commit 971c2af).** One `make signoff` from an empty
build folder on a clean checkout of 971c2af (runs tile-19 and top-19) gives
SIGNOFF PASS for `qrd_tile` and for `rockling_qrd`, with the locked outline
goal met, and every own check passes but flat timing. The run's own version
of that check left the registers behind clock gates untimed in shift mode (544
endpoints timed in one design only); the check of commit 47eedc5, run again on
the same databases, passes (64,652 endpoints within 10 ps in func and shift
mode). `signoff run --release` on the same databases (commit 8eed40c) gives
SIGNOFF PASS at both levels too (`runs/reports/*_release.txt`). Because the
run's own flat timing check failed, the closing criterion (every own check
passing in the same run) is met only by the check run again; a fresh
`make signoff` at the current commit is what would show it in one run. The
one open item is the global-route overflow over bank 1 before detailed
routing (below). Commits after 971c2af change only the flat timing check, the
hand-off manifest, documents and records. Release notes:
`doc/release_notes.rst`; integration notes: `doc/integration.rst`.

## Targets and results

Every figure comes from the `make signoff` of 971c2af (tile-19, top-19)
unless the last column says otherwise. "sign-off" is the `signoff` command of
that run; report excerpts are in `runs/reports/`, and the recorded figures in
`runs/signoff.csv`.

| target | limit | measured | from |
|---|---|---|---|
| one 8-of-32 selection, load included | at most 18,000 cycles | 10,831 cycles | sign-off, bench run `test=workload` |
| result bit-exact to the model | every beat | twelve bench runs pass at both levels | sign-off, bench |
| mutants caught | 26 of 30, 14 of 20 control | top 28 and 16, tile 26 and 19 | sign-off |
| coverage | 90% of lines and branches | top 100% and 99.4%, tile 100% and 100% | sign-off |
| tile timing at SS, TT, FF, func and shift, OCV and uncertainty | setup and hold met | setup +9.9 ps (SS), hold +8.1 ps (FF) | sign-off |
| top timing, the same | setup and hold met | setup +26.2 ps (SS), hold +3.2 ps (FF) | sign-off |
| equivalence, RTL comparison, gatesim, crossings, LVS | pass | pass at both levels | sign-off |
| routing and DRC | clean | 0 router markers, 0 deck markers at both levels | sign-off |
| clock skew, port skew, clock slew | 100 ps; 44.4 ps; 60 ps | tile 41.8, 29.2, 21.1 ps; top 92.8, 29.5, 50.5 ps | sign-off |
| static IR drop | 1.0% a level (2% a rail) | tile 0.32%, top 0.59% | sign-off |
| power on the workload | | tile 4.25 mW, top 110.2 mW (each bank 6.2 mW, an estimate from its typical-only model plus the specification's 2.0 mW) | sign-off |
| tile outline | at most 7,942 um2 (locked goal) | 7,919.4 um2 | sign-off |
| tile utilization | 60% | 60.2% | `check-channels` |
| plain channels between tiles | 10 um | 4.32 um | `check-channels` |
| chain and return pin offsets | 0 um | 0 um over 721 links | `check-pin-offsets` |
| insertion inside a tile | 350 ps | 327.1 ps alone, 303.1 ps in the top (SS) | `check-clock-tile`, `check-clock-top` |
| skew across the array | 100 ps | 99.7 ps at SS, 65.9 ps at FF | `check-clock-top` |
| root to any flop; root to tile pin | 595 ps; 245 ps | 539.8 ps; 211.5 to 218.5 ps at SS (140.6 to 149.4 at FF) | `check-clock-top` |
| SLVT share | at most 32% | tile 20.7%, top 7.7% | `check-slvt` |
| scan shift through every chain | every chain | 2 tile chains and 20 top chains shift | `check-scan-tile`, `check-scan-top` |
| no control output unknown after reset | none | none | `check-four-state` |
| flat timing against the tile models | within 10 ps | 0 of 64,652 endpoints over 10 ps (func and shift, SS setup and FF hold; largest differences: registers 2.6 ps, ports 6.7 ps, tile pins 4.0 ps) | `check-flat-timing` of 47eedc5 on the release databases |
| global-route overflow before detailed routing | none | 96 (M6 90, M4 5, M5 1) over bank 1, routed clean | top-19, `5_1_grt.log` |
| size | tile about 24,000, top about 18,000 own cells | tile 30,032 synthesized and 31,632 placed; top 44,826 placed | sign-off |

## Open items

`signoff/pending` holds each open item with its figure and cause:

- Global-route overflow before detailed routing: 96 overflowing gcells in
  the release run's first global route (M6 90, M4 5, M5 1), all over bank 1,
  where horizontal wires can cross the bank only on M6. Detailed routing left
  no marker. Three attempts are recorded in `runs/closure.rst`; the last (a
  taller band of rows above the banks) reached zero overflow at global
  routing but cost the ingest landing hold margin, and was not taken through
  a full run.

Weaknesses that pass their checks:

- The array skew passes with 0.3 ps to spare at SS in the flat check (92.8 ps
  in sign-off's own measure), which every later reroute can move; the latest
  registers are the score unit's, on a logic branch of the trunk, not the
  tiles'.
- In shift mode the flat check reads -0.8 ps of hold at FF at the ingest
  landing registers' D pins, in both designs. With SE held at 1 those pins
  capture nothing, but the cell's hold check has no condition and is still
  timed; sign-off gives +3.2 ps for hold in shift mode. Not investigated
  further.
- The tile's views still take `write_timing_model`'s clock-to-output tables,
  which leave out the wire load on each output's net inside the tile (8.2 fF
  on `chain_out_cmd_pivot[0]`, at most 3.8 fF elsewhere). The top's views
  measure these arcs by load instead. The tile's own error has not been
  measured; in the top, flat timing bounds it (every endpoint within 10 ps,
  tile pins within 4.0 ps, release run of 971c2af).

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification, interface, timing budgets, integration notes, release notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macro/` the bank model |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, unit tests of the tile and the top, generated cases |
| `flow/` | constraints by mode and the OpenROAD-flow-scripts configuration of each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks, the hand-off and pictures |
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
writes runs/signoff.csv), then again with `--release` (the release bar, which
compares against that record, into build/signoff_release), then the project's
own checks with their negative runs (four-state,
scan shift at both levels, pin offsets, clock insertion and skew at both
levels, channels and tile utilization, SLVT share, flat timing and its report,
hold buffers), and last `make handoff`, which writes the views of both levels
and the flat timing report into `build/handoff` with a manifest and checks
them (`check-views`, with its negative run). Each step's exit status lands in
build/signoff/steps.txt. From an empty build folder the run of 971c2af took
2 hours 41 minutes on this machine (statuses in `runs/reports/make_signoff_steps.txt`);
it is not part of CI.
