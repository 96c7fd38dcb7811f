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

![Routed rockling_qrd, run top-29](doc/images/rockling_qrd.png)

The routed top of run top-29 (the release run of 83cc71d): eight tiles in a
row over the strip of banks, the top's own cells in the strip's west and
middle. `make pictures` draws it, and the tile (`doc/images/qrd_tile.png`),
from the final databases.

**Status (release 1.2 is the current release, commit 5c564b7; release 1.3 is
not made).** Release 1.2 is built by one `make signoff` of 5c564b7 from an
empty build folder on a clean checkout (runs tile-22 and top-22): SIGNOFF
PASS for `qrd_tile` and `rockling_qrd` with `--record` and with `--release`,
every own check and its negative run passed, `make handoff` and its check
passed (`runs/reports/make_signoff_steps.txt`).

Release 1.3 carries power goals: at most 3.6 mW for the tile and 100 mW for
the top on the workload, with at most 9.5 mW in the top's own cells (release
1.2: 4.25, 110.2 and 10.63 mW). One `make signoff` of commit 83cc71d from an
empty build folder on a clean checkout (runs tile-25 and top-29) meets all
three: tile 3.48 mW, top 53.96 mW, the top's own cells 3.95 mW. It gives
SIGNOFF PASS for `qrd_tile` with `--record` and with `--release`, and SIGNOFF
FAIL for `rockling_qrd` with `--record` on one item of 29 checks (its
`--release` run had not ended when this was written): port skew 46.0 ps at SS against 44.4 ps, at one register
(`u_result.spare_valid`, 46.0 ps ahead of the port registers' mean). Every
own check of that run, flat timing included, and `make handoff` pass. So
release 1.3 is not made; its figures below come from that run
(`runs/closure.rst`, Release run of 83cc71d).

Release notes: `doc/release_notes.rst`; integration notes (release 1.2, the
current release): `doc/integration.rst`.

## Targets and results

Every figure comes from the run of commit 83cc71d by `make signoff` from an
empty build folder on a clean checkout (runs tile-25 and top-29), which
release 1.3 would be but for the top's port skew. "sign-off" is the
`signoff` command on that run's build folder; report excerpts are in
`runs/reports/`, and the figures that its `--record` runs wrote are in
`runs/signoff.csv`. Release 1.2's figures are in `doc/release_notes.rst`.

| target | limit | measured | from |
|---|---|---|---|
| one 8-of-32 selection, load included | at most 18,000 cycles | 10,831 cycles | sign-off, bench run `test=workload` |
| result bit-exact to the model | every beat | twelve bench runs pass at both levels | sign-off, bench |
| mutants caught | 26 of 30, 14 of 20 control | top 28 and 16, tile 26 and 19 | sign-off |
| coverage | 90% of lines and branches | top 100% and 99.0%, tile 100% and 100% | sign-off |
| tile timing at SS, TT, FF, func and shift, OCV and uncertainty | setup and hold met | setup +6.4 ps (SS), hold +11.9 ps (FF) | sign-off |
| top timing, the same | setup and hold met | setup +6.0 ps (SS), hold +6.3 ps (FF) | sign-off |
| equivalence, RTL comparison, gatesim, crossings, LVS | pass | pass at both levels | sign-off |
| routing and DRC | clean | 0 router markers, 0 deck markers at both levels | sign-off |
| clock skew, port skew, clock slew | 100 ps; 44.4 ps; 60 ps | tile 54.1, 27.3, 17.9 ps; top 76.4, **46.0 (fails)**, 52.8 ps | sign-off |
| slew and capacitance at every pin | 320 ps; 23.04 fF | 0 pins over at both levels (top worst 297.9 ps at SS) | sign-off |
| static IR drop | 1.0% a level (2% a rail) | tile 0.15%, top 0.27% | sign-off |
| tile power on the workload (release 1.3 goal) | at most 3.6 mW | 3.48 mW (clock 1.08, sequential 1.27, logic 1.12, leakage 0.08; release 1.2: 4.25) | sign-off, `runs/reports/power_release_1_3.txt` |
| top power on the workload (release 1.3 goal) | at most 100 mW | 53.96 mW (own cells 3.95, banks 6.21, tiles 43.80; the banks from their typical-only model, an estimate; release 1.2: 110.2) | sign-off, `make report-power` |
| top's own cells on the workload (release 1.3 goal) | at most 9.5 mW | 3.95 mW (clock trees 2.23, free flops 0.55, gated flops 0.32, logic and gates 0.85; release 1.2: 10.63) | sign-off, `make report-power` |
| tile outline | at most 7,942 um2 (locked goal) | 7,919.4 um2 | sign-off |
| tile utilization | 60% | 59.8% | `check-channels` |
| plain channels between tiles | 10 um | 4.32 um | `check-channels` |
| chain and return pin offsets | 0 um | 0 um over 721 links | `check-pin-offsets` |
| insertion inside a tile | 350 ps | 314.6 ps alone, 287.6 ps in the top (SS) | `check-clock-tile`, `check-clock-top` |
| skew across the array | 100 ps | 98.9 ps at SS, 55.0 ps at FF | `check-clock-top` |
| root to any flop; root to tile pin | 595 ps; 245 ps | 506.9 ps; at most 219.6 ps at SS | `check-clock-top` |
| SLVT share | at most 32% | tile 19.2%, top 9.7% | `check-slvt` |
| scan shift through every chain | every chain | 2 tile chains and 4 top chains shift (3,795 and 6,816 flops) | `check-scan-tile`, `check-scan-top` |
| no control output unknown after reset | none | none | `check-four-state` |
| flat timing against the tile models | within 10 ps | 0 of 64,652 endpoints over 10 ps (func and shift, SS setup and FF hold; largest differences: registers 3.9 ps, ports 3.3 ps, tile pins 2.2 ps), with the nets across the tiles' edges read whole | `check-flat-timing` |
| global-route overflow before detailed routing | none | 0 | top-29, `5_1_grt.log` |
| size | tile about 24,000, top about 18,000 own cells | tile 30,186 synthesized and 32,064 placed; top 45,248 placed | sign-off |

## Open items

- Release 1.3 is not made: in the run of 83cc71d the top fails sign-off on
  port skew at SS, 46.0 ps against 44.4 ps, at `u_result.spare_valid` alone
  (1 of 259 port registers; 43.5 ps in trial top-26). No step of the flow
  balances the port registers' clocks after routing. A first such step in
  the routed ECO (trial top-29p, not kept) read the port registers' clocks
  differently from sign-off (`u_result.spare_valid` 24.4 ps ahead of its
  mean there, 46.0 ps at sign-off) and moved nothing. The next step is one
  that takes sign-off's set of port registers and reference, then one more
  whole `make signoff`.
- The integration notes and the hand-off stay release 1.2's until release 1.3
  is made; the run of 83cc71d wrote its hand-off views and passed
  `check-views` in its build folder.
- Margins that the run of 83cc71d leaves thin: array skew 98.9 ps at SS
  against 100 ps (the tile's wider internal spread with its smaller tree
  buffers), clock slew 52.8 ps at the top against 60 ps (release 1.2:
  34.6 ps), setup +6.0 ps and hold +6.3 ps against the +5 ps that the power
  work keeps. Setup there rests on the routed ECO's 21 swaps to a faster Vt:
  before them the top read -12.4 ps at `u_score.read_norm[20]`.
- The deep-gate rule in the top's tree step counts a setup change under
  0.1 ps as worse, and so keeps the ingest's sum gate in place. Allowing
  changes under 1 ps (trial top-27) left the norm update about 8 ps further
  short after global routing, so the strict rule stays
  (`runs/closure.rst`, Deep-gate rule).
- `signoff/pending` is empty: the top's port skew is not listed, since the
  release bar allows no open item.

Weaknesses that pass their checks:

- Flat timing before commit cf38995 read each net that crosses a tile's edge
  with only one part's parasitics (the top's, or one tile's), in every
  release so far; the agreement figures of releases 1.0 to 1.2 were taken so
  (`runs/closure.rst`, Flat timing across the tiles' edges).
- The array's earliest clock pin is the result unit's `u_result.fill_row[1]`
  at 408.0 ps and its latest `u_tile4`'s flops at 506.9 ps (flat, SS): 98.9 ps
  in top-29 (85.3 ps in top-22), against 100 ps.
- The trunk is not symmetric: before the final stage's Vt balance the west
  half's tile pins are about 15 ps later than the east half's
  (`runs/closure.rst`, Trunk spacing rule). The balance absorbs it with 4
  swaps, and the tile pins end at most 219.6 ps (top-29) against 245 ps.
- The global-route overflow over bank 1 (96 gcells in top-19 and top-20, three
  attempts recorded in `runs/closure.rst`) came out at zero in top-21,
  top-21a, top-22 and top-29, after the tile's views changed the top's placement. No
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

- the model's tests and a check that the committed cases match the model,
  and the unit tests of `scripts/stitch_spef.py` (parasitics of the nets
  across the tiles' edges for flat timing) and `scripts/power_compare.py`;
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
on this machine, every step exiting 0 (`runs/reports/make_signoff_steps.txt`);
the run of 83cc71d took about 4 hours, its top's sign-off steps exiting 1
(`runs/reports/own_checks_83cc71d.txt`). It is not part of CI.
