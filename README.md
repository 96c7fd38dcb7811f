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

![Routed rockling_qrd, run top-31](doc/images/rockling_qrd.png)

The routed top of run top-31 (the release run of release 1.3): eight tiles
in a row over the strip of banks, the top's own cells in the strip's west
and middle. `make pictures` draws it, the tile (`doc/images/qrd_tile.png`)
and the ECO'd top (`doc/images/rockling_qrd_eco.png`, so far from run eco-11,
the ECO stage on a copy of top-31) from the final databases.

**Status (release 1.3 is the current release, commit 4dbae46).** Release 1.3
is built by one `make signoff` of 4dbae46 from an empty build folder on a
clean checkout (runs tile-26 and top-31): SIGNOFF PASS for `qrd_tile` and
`rockling_qrd` with `--record` and with `--release`, every own check and its
negative run passed, `make handoff` and its check passed
(`runs/reports/make_signoff_steps_1_3.txt`). It meets the three power goals of
release 1.3: tile 3.48 mW (goal 3.6), top 53.96 mW (goal 100), the top's own
cells 3.95 mW (goal 9.5), against 4.25, 110.2 and 10.63 mW in release 1.2.
Release 1.2 remains commit 5c564b7, unchanged.

**Release 1.4 (in preparation, not released).** Release 1.4 is release 1.3
with the norm floor (NORM_FLOOR at 0x28, which ends a selection once the best
remaining candidate's residual norm falls below it) made as a functional ECO
on release 1.3's routed top. Its specification, interface, RTL, model and
testbench patches (`eco/`), ECO stage (`flow/rockling_qrd_eco`), sign-off
configuration (`signoff/rockling_qrd_eco.toml`) and the release run's
`make signoff` are in place. The patched design passes its function run in
CI (bench, coverage 100% of lines and 99.1% of branches, mutants 28 of 30 and
16 of 20), and every locked run gives release 1.3's outputs cycle for cycle
with the floor at 0. The ECO stage ran on a copy of top-31 (run eco-11,
the stage of commit 887d07f, `runs/closure.rst`, Norm floor ECO): it routed
clean by itself in two detailed-route rounds (5.9 and 14.7 minutes at 8
threads), moved no kept net, and the flow's final figures read setup +6.6 ps
at SS and hold +6.3 ps at FF. Sign-off of that ECO'd top with every check
passed 30 checks and failed only `record`, because no `--record` run of
`rockling_qrd_eco` exists yet
(`runs/reports/rockling_qrd_eco_signoff_eco11.txt`): setup +6.6 ps, hold
+6.3 ps, power 61.56 mW (goal 100) and 4.10 mW in the own cells (goal 9.5),
612 cells added, 148 removed, 20 resized, 0 moved and 1,499 nets rerouted
against the ECO's goals of 700, 160, 100, 0 and 2,000. The own checks passed
on it (`runs/reports/own_checks_eco11.txt`; array skew 97.4 ps at SS, limit
100), except that the hold-buffer report's negative run found no floorplan
database of the ECO'd top; it now reads the base's and passes.
`check-tile-power-count` was not run there.

On top-32, the base top rebuilt from this tree's flow, whose own setup read
+2.9 ps, the stage routed clean in a second attempt (one kept leaf clock net
routed again) and ended at setup +4.7 ps and hold +5.8 ps (eco-15, the stage
of commit 1a53672, which this commit keeps). Sign-off of that top (`--only`,
all groups but lock, coverage, mutants and record) passed all 27 checks it
ran, with setup +4.68 ps and hold +5.81 ps, under the +5 ps that release 1.3
kept (`runs/reports/rockling_qrd_eco_signoff_eco15.txt`). Release 1.4's
release run has not been made, so no figure of release 1.4 is final.

Release 1.4's base is release 1.3's RTL and flow rebuilt by the same `make
signoff`, with one flow change: the top's tree hook takes the stream port
registers' clock pins in name order, so that the tree repeats (release 1.3's
run numbered four late clock buffers by memory address). The base is
therefore signed off in release 1.4's own run rather than taken as top-31.
The figures below are release 1.3's, except where a row names another run.

Release notes: `doc/release_notes.rst`; integration notes:
`doc/integration.rst`.

## Targets and results

Every figure comes from the release run of commit 4dbae46 by `make signoff`
from an empty build folder on a clean checkout (runs tile-26 and top-31).
"sign-off" is the `signoff` command on that run's build folder; report
excerpts are in `runs/reports/`, and the figures that its `--record` runs
wrote are in `runs/signoff.csv`. Release 1.2's figures are in
`doc/release_notes.rst`.

| target | limit | measured | from |
|---|---|---|---|
| one 8-of-32 selection, load included | at most 18,000 cycles | 10,831 cycles | sign-off, bench run `test=workload` |
| result bit-exact to the model | every beat | twelve bench runs pass at both levels | sign-off, bench |
| mutants caught | 26 of 30, 14 of 20 control | top 28 and 16, tile 26 and 19 | sign-off |
| coverage | 90% of lines and branches | top 100% and 99.0%, tile 100% and 100% | sign-off |
| tile timing at SS, TT, FF, func and shift, OCV and uncertainty | setup and hold met | setup +6.4 ps (SS), hold +11.9 ps (FF) | sign-off |
| top timing, the same | setup and hold met | setup +5.6 ps (SS), hold +6.3 ps (FF) | sign-off |
| equivalence, RTL comparison, gatesim, crossings, LVS | pass | pass at both levels | sign-off |
| routing and DRC | clean | 0 router markers, 0 deck markers at both levels | sign-off |
| clock skew, port skew, clock slew | 100 ps; 44.4 ps; 60 ps | tile 54.1, 27.3, 17.9 ps; top 76.1, 33.9, 52.8 ps | sign-off |
| slew and capacitance at every pin | 320 ps; 23.04 fF | 0 pins over at both levels (top worst 297.9 ps at SS) | sign-off |
| static IR drop | 1.0% a level (2% a rail) | tile 0.15%, top 0.27% | sign-off |
| tile power on the workload (release 1.3 goal) | at most 3.6 mW | 3.48 mW (clock 1.08, sequential 1.27, logic 1.12, leakage 0.08; release 1.2: 4.25) | sign-off, `runs/reports/power_release_1_3.txt` |
| top power on the workload (release 1.3 goal) | at most 100 mW | 53.96 mW (own cells 3.95; tiles 27.80, each at the tile's own workload figure; banks 22.21, of which 6.21 from their typical-only model and 16.0 the specification's 2.0 mW a bank, an estimate; release 1.2: 110.2). With every tile counted at the busiest position's 4.4066 mW (run tile-26 at u_tile1): 61.41 mW | sign-off, `make report-power`; the second figure sign-off `--only power` on top-31 |
| top's own cells on the workload (release 1.3 goal) | at most 9.5 mW | 3.95 mW (clock trees 2.23, free flops 0.55, gated flops 0.32, logic and gates 0.85; release 1.2: 10.63) | sign-off, `make report-power` |
| tile outline | at most 7,942 um2 (locked goal) | 7,919.4 um2 | sign-off |
| tile utilization | 60% | 59.8% | `check-channels` |
| plain channels between tiles | 10 um | 4.32 um | `check-channels` |
| chain and return pin offsets | 0 um | 0 um over 721 links | `check-pin-offsets` |
| insertion inside a tile | 350 ps | 314.6 ps alone, 287.6 ps in the top (SS) | `check-clock-tile`, `check-clock-top` |
| skew across the array | 100 ps | 98.6 ps at SS, 55.0 ps at FF | `check-clock-top` |
| root to any flop; root to tile pin | 595 ps; 245 ps | 506.9 ps; at most 219.6 ps at SS | `check-clock-top` |
| SLVT share | at most 32% | tile 19.2%, top 9.7% | `check-slvt` |
| scan shift through every chain | every chain | 2 tile chains and 4 top chains shift (3,795 and 6,816 flops) | `check-scan-tile`, `check-scan-top` |
| no control output unknown after reset | none | none | `check-four-state` |
| flat timing against the tile models | within 10 ps | 0 of 64,652 endpoints over 10 ps (func and shift, SS setup and FF hold; largest differences: registers 3.9 ps, ports 3.3 ps, tile pins 2.2 ps), with the nets across the tiles' edges read whole | `check-flat-timing` |
| global-route overflow before detailed routing | none | 0 | top-31, `5_1_grt.log` |
| size | tile about 24,000, top about 18,000 own cells | tile 30,186 synthesized and 32,064 placed; top 45,248 placed | sign-off |

## Open items

Release 1.3 leaves no target open, and `signoff/pending` is empty.

Open for release 1.4:

- Release 1.4's release run (`make signoff` from an empty build folder:
  tile, base top, ECO, three sign-offs with `--record` and `--release`, own
  checks and hand-off on the ECO'd top) has not been made. Release 1.3's took
  4 h 23 min; release 1.4's adds the ECO (35 minutes, or about 60 when the
  detailed route needs a second attempt, as in eco-15) and its two
  sign-offs beside the base's.
- The ECO stage has run only on copies of release 1.3's routed top (eco-1 to
  eco-12) and on top-32, the base top rebuilt from this tree's flow (eco-13
  to eco-15). Its results on the release run's own base are not yet known.
- The base's setup margin depends on its detailed route, which a rebuild
  does not repeat: top-32 has top-31's netlist and every cell's place, and
  its flow figures read setup +2.9 ps at SS (top-31: +5.6) and hold +5.8 ps
  at FF after the routed ECO. The worst path, `u_score.quad[19]` to
  `u_score.score[51]`, has every data cell at SLVT, and release 1.3's flow
  has no other lever there. The +5 ps that release 1.3 kept is at risk in
  release 1.4's base and, by inheritance, in its ECO'd top.
- The ECO'd top's setup at SS rests on the stage's setup step (capturing
  flops to a faster Vt): without it the same path read +3.17 ps after the
  ECO on top-31 (eco-9), with it +6.6 ps (eco-11); on top-32 it read +4.7 ps
  (eco-13, eco-15; +4.68 ps at sign-off). Three attempts are recorded (`runs/closure.rst`, Norm floor
  ECO): spacing kept from the tree's nets during the route, the capturing
  flops, and slower leaf buffers, which gained 8 ps but break the frozen
  clock tree and were taken out.
- The stage's setup repair before routing runs on the placement's estimate
  and puts back every base cell it resizes; in eco-11 the new compare into
  `u_score.partial_meets_floor` still read -102.5 ps at SS before the routed
  ECO's Vt swaps mended it.
- The bench check runs at most twelve runs, which release 1.3's locked runs
  fill, so the four floor runs are `[[extra_bench]]` runs of the ECO's
  configuration. Coverage and mutants run them and need them to pass, but the
  bench check and its record do not list them.
- The `[frozen]` table's exceptions name the base cells that the patch
  removes (`signoff/rockling_qrd_eco.frozen.toml`, written by
  `flow/rockling_qrd_eco/frozen_table.py`). `check-eco-frozen-table` fails if
  a rebuilt base gives other names.
- The routed ECO of the final steps is release 1.3's, whose trunk balance
  and port-register step may swap clock buffers. In the ECO'd top such a
  swap would fail the frozen clock tree; none was made in eco-11 or eco-15.
- `eco_setup.tcl` applies its swap list with the same lines as release 1.3's
  `eco_hold.tcl`, which stays as it is (duplicates D1).

Margins that release 1.3's release run leaves thin:

- Array skew 98.6 ps at SS against 100 ps, between the result unit's
  earliest clock pin and `u_tile4`'s flops (the tile's wider internal spread
  with its smaller tree buffers; 85.3 ps in release 1.2).
- Clock slew 52.8 ps at the top against 60 ps (release 1.2: 34.6 ps), at
  `u_ingest.round_valid`'s clock pin.
- Setup +5.6 ps and hold +6.3 ps at the top against the +5 ps that the power
  work keeps. Setup rests on the routed ECO's 24 swaps to a faster Vt: before
  them the top read -9.5 ps at SS.
- Port skew 33.9 ps at SS against 44.4 ps rests on the routed ECO's six
  clock drivers to a slower Vt. Before them `u_result.spare_valid` was
  45.9 ps ahead of the mean clock arrival (`runs/closure.rst`, Port
  registers after routing). The tree step delays only leaves that hold a
  stream port register more than 20 ps ahead of its estimate of the mean.
- The deep-gate rule in the top's tree step counts a setup change under
  0.1 ps as worse, and so keeps the ingest's sum gate in place. Allowing
  changes under 1 ps (trial top-27) left the norm update about 8 ps further
  short after global routing, so the strict rule stays
  (`runs/closure.rst`, Deep-gate rule).

Weaknesses that pass their checks:

- Release 1.3's record counts each tile at the start tile's figure
  (3.4755 mW). Measured at every position on the same tile (`make
  power-positions`), tiles 1 to 7 draw 4.37 to 4.41 mW, because the start
  tile rotates only the rows below each user's pivot row. Both tops'
  configurations now count every tile at 4.4066 mW (`check-tile-power-count`
  fails if a position draws more), which gives release 1.3's top 61.41 mW,
  still under the goal of 100 mW. The tile's own goal of 3.6 mW is defined on
  `u_tile0`, and the other positions are 0.77 to 0.81 mW over it
  (`runs/closure.rst`, Tile power by position).
- The top's rebuild did not repeat exactly. Top-29 and top-31 parted at the
  tree, where the tree hook numbered four late clock buffers by the pins'
  memory addresses, and their detailed routing then differed (setup before
  the routed ECO -12.4 and -9.5 ps). The hook now sorts the pins by name, and
  two trees from one placement came out byte-equal. Databases after global
  routing still differ in their bytes inside the pins' access data, with
  equal guides and figures, and detailed routing from one such database
  repeats exactly; routes from two of them were not compared
  (`runs/closure.rst`, Repeatability of the top's rebuild). Release 1.3's
  commit does not have the sorted hook, so a rebuild of 4dbae46 can still
  come out a few ps apart.
- The routed ECO's trunk balance and port-register step read each register's
  clock arrival through the clock-arrival procedures of the `signoff`
  command's SDC helper (`/opt/signoff/sdc.tcl`), beyond the two that its
  help documents (`mean_clock_arrival`, `at_mean_arrival`). A change to
  those procedures stops the ECO with an error. The port-register step
  takes the functional mode's port registers and judges them at SS and FF;
  TT and the shift mode are left to sign-off, which passes them.
- Flat timing before commit cf38995 read each net that crosses a tile's edge
  with only one part's parasitics (the top's, or one tile's), in every
  release so far; the agreement figures of releases 1.0 to 1.2 were taken so
  (`runs/closure.rst`, Flat timing across the tiles' edges).
- The trunk is not symmetric: before the final stage's Vt balance the west
  half's tile pins are about 15 ps later than the east half's
  (`runs/closure.rst`, Trunk spacing rule). The balance absorbs it with 4
  swaps, and the tile pins end at most 219.6 ps (top-31) against 245 ps.
- The global-route overflow over bank 1 (96 gcells in top-19 and top-20, three
  attempts recorded in `runs/closure.rst`) came out at zero in top-21,
  top-21a, top-22, top-29 and top-31, after the tile's views changed the top's placement. No
  change was aimed at it, so the margin is not known.
- The tile's overall mutant score, 26 of 30, sits exactly on its bar. The
  eleven survivors at both levels change no port under the pass schedule or
  the interface's handshakes, and keep a written argument each
  (`doc/verification.rst`, Mutants).
- In release 1.2's run the flat check read -0.5 ps of hold in shift mode at FF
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
- Release 1.1's top Liberty views count each output's inside wire twice.
  Anyone holding release 1.1's hand-off should take release 1.3's views.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification, interface, timing budgets, integration notes, release notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macro/` the bank model |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, unit tests of the tile and the top, generated cases |
| `flow/` | constraints by mode and the OpenROAD-flow-scripts configuration of each level; `flow/rockling_qrd_eco/` the norm floor's ECO stage |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `eco/` | the norm floor's RTL, model and testbench patches on release 1.3, applied to copies under `build/eco` |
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
- `signoff run --only lock,design,bench,coverage,mutants` at both levels and
  on the norm floor's patched design (`signoff/rockling_qrd_eco.toml`), and
  the cycle-by-cycle comparison of every locked run on release 1.3's RTL and
  the patched RTL with the floor at 0 (`make eco-trace`, with its negative
  target);
- the tile flow through placement, with its floorplan check and the check's
  negative test;
- `signoff run --early` on the placed tile and on the top's synthesized
  netlist (synthesized against views of the placed tile);
- the four-state reset simulation and the tile's scan shift simulation, each
  with its negative target.

The flow is run with `make tile-final`, `make tile-views` and
`make rockling_qrd-final`. The tile's flow is pinned at 6 threads and the
top's at 8, because results repeat only at a fixed thread count (the top's
global routing only in content, see the weaknesses above). The
project's own checks are the `check-*` targets of `scripts/checks.mk`.

`make signoff` (scripts/signoff.mk) rebuilds release 1.3 (tile and base
top) to GDS and applies the norm-floor ECO to the base top's routed database.
The `signoff` command runs on the tile, the base top and the ECO'd top, each
with `--record` (which writes runs/signoff.csv) and then with `--release`
(the release bar against that record, into build/signoff_release). Runs that
read different databases go side by side: the tile's sign-off and its power
at the other positions beside the base top's flow, and the base top's
sign-off beside the ECO stage, the ECO'd top's sign-off and the project's own
checks on the ECO'd top with their negative runs (four-state on the patched
RTL, scan shift at both levels, pin offsets, clock insertion and skew at both
levels, channels and tile utilization, SLVT share, flat timing and its report,
hold buffers, the tiles' counted power, the frozen table) and `make handoff`
from the ECO'd top. Each step's exit status lands in build/signoff/steps.txt.
The release run of 4dbae46 (release 1.3, before the ECO was added) took
4 hours 23 minutes from an empty build folder on this machine, every step
exiting 0 (`runs/reports/make_signoff_steps_1_3.txt`; release 1.2's run of
5c564b7 took 3 hours, `runs/reports/make_signoff_steps.txt`). It is not part
of CI.
