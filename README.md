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

![Routed rockling_qrd, run top-22](doc/images/rockling_qrd.png)

The routed top of run top-22 (release 1.2): eight tiles in a row over the
strip of banks, the top's own cells in the strip's west and middle. `make
pictures` draws it, and the tile (`doc/images/qrd_tile.png`), from the final
databases.

**Status (release 1.2 is the current release, commit 5c564b7; work towards
release 1.3 on main).** Release 1.2 is built by one `make signoff` of 5c564b7
from an empty build folder on a clean checkout (runs tile-22 and top-22):
SIGNOFF PASS for `qrd_tile` and `rockling_qrd` with `--record` and with
`--release`, every own check and its negative run passed, `make handoff` and
its check passed. Every step of that run exits 0
(`runs/reports/make_signoff_steps.txt`).

Release 1.3 carries power goals: at most 3.6 mW for the tile and 100 mW for
the top on the workload, with at most 9.5 mW in the top's own cells (release
1.2: 4.25, 110.2 and 10.63 mW). Main has clock gates on the banks' clocks and
on the register groups of both levels that idle outside their phase, a tile
tree without BUFx24, and a top tree step that lifts deep clock gates
(`runs/closure.rst`, Workload power). Release 1.3 is not made: no `make
signoff` of the current commit has run whole. The figures of this work come
from trial runs, named in the table below and in `runs/runs.csv`.

Release notes: `doc/release_notes.rst`; integration notes (release 1.2):
`doc/integration.rst`.

## Targets and results

Every figure comes from the release run of release 1.2 (commit 5c564b7, runs
tile-22 and top-22) unless the last column names a trial of the power work.
"sign-off" is the `signoff` command on that run's build folder; report
excerpts are in `runs/reports/`, and the recorded figures (release 1.2) in
`runs/signoff.csv`.

| target | limit | measured | from |
|---|---|---|---|
| one 8-of-32 selection, load included | at most 18,000 cycles | 10,831 cycles | sign-off, bench run `test=workload` |
| result bit-exact to the model | every beat | twelve bench runs pass at both levels | sign-off, bench |
| mutants caught | 26 of 30, 14 of 20 control | top 28 and 16, tile 26 and 19 | sign-off |
| coverage | 90% of lines and branches | top 100% and 99.4%, tile 100% and 100% | sign-off |
| tile timing at SS, TT, FF, func and shift, OCV and uncertainty | setup and hold met | setup +9.9 ps (SS), hold +8.1 ps (FF) | sign-off |
| top timing, the same | setup and hold met | setup +25.4 ps (SS), hold +7.1 ps (FF) | sign-off |
| equivalence, RTL comparison, gatesim, crossings, LVS | pass | pass at both levels | sign-off |
| routing and DRC | clean | 0 router markers, 0 deck markers at both levels | sign-off |
| clock skew, port skew, clock slew | 100 ps; 44.4 ps; 60 ps | tile 41.8, 29.2, 21.1 ps; top 79.8, 20.7, 34.6 ps | sign-off |
| static IR drop | 1.0% a level (2% a rail) | tile 0.32%, top 0.69% | sign-off |
| power on the workload | | tile 4.25 mW, top 110.2 mW (each bank 6.2 mW, an estimate from its typical-only model plus the specification's 2.0 mW) | sign-off |
| tile power on the workload (release 1.3 goal) | at most 3.6 mW | 3.48 mW (clock 1.08, sequential 1.27, logic 1.12, leakage 0.08) | trial tile-24 (commit 40f9689): SIGNOFF PASS with `--record`, setup +6.4 ps, hold +11.9 ps, clock skew 54.1 ps, IR 0.15% |
| top power on the workload (release 1.3 goal) | at most 100 mW | 53.96 mW (own cells 3.94, banks 6.21, tiles 43.80; the banks from their typical-only model, an estimate) | sign-off of trial top-26 with tile-24 (flow of 40bc3a1): goals pass; the run fails on slew at 5 pins and on the record |
| top's own cells on the workload (release 1.3 goal) | at most 9.5 mW | 3.94 mW (clock trees 2.23, free flops 0.55, gated flops 0.32, logic and gates 0.84) | the same run; `runs/reports/power_top26.txt` |
| tile outline | at most 7,942 um2 (locked goal) | 7,919.4 um2 | sign-off |
| tile utilization | 60% | 60.2% | `check-channels` |
| plain channels between tiles | 10 um | 4.32 um | `check-channels` |
| chain and return pin offsets | 0 um | 0 um over 721 links | `check-pin-offsets` |
| insertion inside a tile | 350 ps | 327.1 ps alone, 303.1 ps in the top (SS) | `check-clock-tile`, `check-clock-top` |
| skew across the array | 100 ps | 85.3 ps at SS, 61.1 ps at FF | `check-clock-top` |
| root to any flop; root to tile pin | 595 ps; 245 ps | 528.6 ps; 199.3 to 216.6 ps at SS (133.3 to 138.9 at FF) | `check-clock-top` |
| SLVT share | at most 32% | tile 20.7%, top 7.7% | `check-slvt` |
| scan shift through every chain | every chain | 2 tile chains and 20 top chains shift | `check-scan-tile`, `check-scan-top` |
| no control output unknown after reset | none | none | `check-four-state` |
| flat timing against the tile models | within 10 ps | 0 of 64,652 endpoints over 10 ps (func and shift, SS setup and FF hold; largest differences: registers 3.0 ps, ports 4.0 ps, tile pins 2.6 ps) | `check-flat-timing` |
| global-route overflow before detailed routing | none | 0 | top-22, `5_1_grt.log` |
| size | tile about 24,000, top about 18,000 own cells | tile 30,032 synthesized and 31,632 placed; top 44,799 placed | sign-off |

## Open items

- Release 1.3 is not made. Trial top-26 (with tile-24) meets the power goals
  but leaves the top open (`runs/closure.rst`, Top-26 routed and signed off
  by hand): slew over 320 ps at five pins after routing (pending), flat
  timing 15.6 ps apart at the tiles' `return_in_data[0]` (pending), setup
  +5.0 ps and hold +4.7 ps (the work keeps +5 ps), port skew 43.5 ps against
  44.4 ps, and array skew 94.4 ps against 100 ps. The hand-off views and
  `check-views` have not run on these trials.
- The tile meets its power goal in trial tile-24 (3.48 mW against 3.6 mW,
  SIGNOFF PASS). Of its own checks, `check-clock-tile` (insertion 314.6 ps
  and skew 47.5 ps at SS), `check-scan-tile` and `check-four-state` pass on
  it (`runs/reports/own_checks_tile24.txt`), and with top-26 pin offsets,
  channels, tile utilization (59.8%) and SLVT share (19.2%) pass
  (`runs/reports/own_checks_top26.txt`). Its sign-off clock skew rose from
  41.8 to 54.1 ps.
- `signoff/pending` lists the items that the trials leave failing.

Weaknesses that pass their checks:

- The array's earliest clock pins are the banks' read clocks, which the tree
  puts about 30 ps ahead of their tile's flops on purpose, and the latest the
  score unit's gated norm leaves. The array skew is 85.3 ps at SS in top-22
  (83.8 ps in top-20), against 100 ps.
- The trunk is not symmetric: before the final stage's Vt balance the west
  half's tile pins are about 15 ps later than the east half's
  (`runs/closure.rst`, Trunk spacing rule). The balance absorbs it with 4
  swaps, and the tile pins end at 199.3 to 216.6 ps against 245 ps.
- The global-route overflow over bank 1 (96 gcells in top-19 and top-20, three
  attempts recorded in `runs/closure.rst`) came out at zero in top-21,
  top-21a and top-22, after the tile's views changed the top's placement. No
  change was aimed at it, so the margin is not known.
- The tile's overall mutant score, 26 of 30, sits exactly on its bar. The
  eleven survivors at both levels change no port under the pass schedule or
  the interface's handshakes, and keep a written argument each
  (`doc/verification.rst`, Mutants).
- In the release run the flat check read -0.5 ps of hold in shift mode at FF
  at `u_ingest.land_data[127]`'s D pin (input `s_axis_tdata[127]`), where
  sign-off reads +7.1 ps. The check read the shift constraints with the case
  on the `scan_en` port, which left the registers behind clock gates out of
  the port budgets' mean clock arrival, so its reference came 7.2 ps early.
  Since commit 8c067f8 the check puts that case on the scan flops' SE pins
  while the constraints are read; on the release 1.2 databases it then
  passes with shift-mode hold at +7.1 ps flat and +7.2 ps on the views,
  largest differences registers 3.0 ps, ports 3.7 ps, tile pins 2.3 ps
  (`runs/closure.rst`, Shift-mode reference of the flat check). Release
  1.2's hand-off holds the flat timing report of the run; `make handoff` at
  the current commit writes it with the corrected reading.
- Release 1.1's top Liberty views count each output's inside wire twice
  (above). Anyone holding release 1.1's hand-off should take release 1.2's
  views.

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

`make signoff` (scripts/signoff.mk) builds both levels to GDS, then runs two
sequences side by side. One is the `signoff` command on the tile and then on
the top with `--record` (which writes runs/signoff.csv), then again with
`--release` (the release bar, which compares against that record, into
build/signoff_release). The other is the project's own checks with their
negative runs (four-state, scan shift at both levels, pin offsets, clock
insertion and skew at both levels, channels and tile utilization, SLVT share,
flat timing and its report, hold buffers), and last `make handoff`, which
writes the views of both levels and the flat timing report into
`build/handoff` with a manifest and checks them (`check-views`, with its
negative run). Each step's exit status lands in build/signoff/steps.txt. The
release run of 5c564b7 (release 1.2) took 3 hours from an empty build folder
on this machine, every step exiting 0 (`runs/reports/make_signoff_steps.txt`). It is not part of CI.
