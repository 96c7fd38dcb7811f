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

![Routed rockling_qrd with the ECO of release 1.5, run eco-19](doc/images/rockling_qrd_eco.png)

The routed top of release 1.5 (run eco-19, the ECO on the base top of the
same release run): eight tiles in a row over the strip of banks, the top's
own cells in the strip's west and middle. `make pictures` draws it, the base
top (`doc/images/rockling_qrd.png`, run top-35) and the tile
(`doc/images/qrd_tile.png`, run tile-29) from the release run's final
databases.

**Status (release 1.5 is the current release, commit bcc3618).** Release 1.5
is release 1.4 with the reset-crossing fix: around core resets STATUS and
the configuration wait states now follow the specification (Resets, Core
reset alone and Both together). The fix is a second RTL patch of the same ECO
on release 1.3's routed top (`eco/rtl_reset.patch`, with its runs in
`eco/tb_reset.patch`), and the ECO stage now proves with Yosys every cone
that it keeps from the base (`flow/rockling_qrd_eco/README.rst`). Release 1.5
is built by one `make signoff` of bcc3618 from an empty build folder on a
clean checkout (runs tile-29, top-35 and eco-19), which rebuilds release 1.3
(the tile and the base top), applies the ECO to the base's routed database
and signs off all three: SIGNOFF PASS for `qrd_tile`, `rockling_qrd` and
`rockling_qrd_eco`, each with `--record` and with `--release`; every own
check on the ECO'd top and its negative run passed, and `make handoff` and
its check passed (`runs/reports/make_signoff_steps_1_5.txt`). The gate-level
runs of the ECO's own runs (`make check-gatesim-eco`, a step of `make
signoff` from commit d05c02a on) ran on the same build after the run and
passed 48 of 48. The hand-off views are the ECO'd top's.

Release 1.5's base and tile are release 1.4's: the same flow rebuilt
release 1.3's design, and every database of tile-29, top-35 and eco-19 from
synthesis to the final one is byte-equal to tile-28's, top-34's and eco-18's
(but the base's `5_1_grt.odb`, which differs in bytes as in earlier
rebuilds); tile-28 and top-34 printed tile-27's and top-33's figures
(`runs/closure.rst`, Release run of release 1.5).

Release 1.5 misses one bound that release 1.3 kept: setup at SS is
+4.60 ps in the ECO'd top and +2.88 ps in the base, against the +5 ps that
the power work keeps (release 1.3: +5.6 ps). Sign-off passes both, since its
bar is 0 ps. The base's own detailed route decides it (Open items).

Release 1.4 remains commit 17e8473, release 1.3 commit 4dbae46 and release
1.2 commit 5c564b7, unchanged. `make` still rebuilds release 1.3's design and
signs it off as the base.

Release notes: `doc/release_notes.rst`; integration notes:
`doc/integration.rst`.

## Targets and results

Every figure comes from the release run of commit bcc3618 by `make signoff`
from an empty build folder on a clean checkout: the tile of run tile-29, the
ECO'd top of run eco-19, and where a row says so the base top of run
top-35. "sign-off" is the `signoff` command on that run's build folder;
report excerpts are in `runs/reports/`, and the figures that its `--record`
runs wrote are in `runs/signoff.csv`. Earlier releases' figures and the
reasons each one moved are in `doc/release_notes.rst`.

| target | limit | measured | from |
|---|---|---|---|
| one 8-of-32 selection, load included | at most 18,000 cycles | 10,831 cycles | sign-off, bench run `test=workload` |
| result bit-exact to the model | every beat | twelve locked bench runs pass at all three levels; the ECO's six own runs (norm floor, reset crossings) pass in the ECO'd top's coverage and mutant runs and at gate level | sign-off, bench, coverage, mutants; `check-gatesim-eco` |
| mutants caught | 26 of 30, 14 of 20 control | ECO'd top 28 and 16, base top 28 and 16, tile 26 and 19 | sign-off |
| coverage | 90% of lines and branches | ECO'd top 100% and 99.1%, base top 100% and 99.0%, tile 100% and 100% | sign-off |
| tile timing at SS, TT, FF, func and shift, OCV and uncertainty | setup and hold met | setup +6.4 ps (SS), hold +11.9 ps (FF) | sign-off |
| top timing, the same | setup and hold met | ECO'd top: setup +4.60 ps (SS), hold +5.81 ps (FF); base top: +2.88 and +5.81 ps. Both under the +5 ps that the power work keeps (Open items) | sign-off |
| equivalence, RTL comparison, gatesim, crossings, LVS | pass | pass at all three levels; the ECO'd top against the patched RTL | sign-off |
| frozen base (ECO'd top against top-35) | ports, pins, pin order, outline, placement and clock tree kept but for the ECO's own cells | pass | sign-off, `frozen` |
| ECO size | at most 700 added, 215 removed (160 for the floor alone), 100 resized, 0 moved, 2,000 nets rerouted | 612, 171, 33, 0 and 1,599 | sign-off, `goals` |
| routing and DRC | clean | 0 router markers, 0 deck markers at all three levels | sign-off |
| clock skew, port skew, clock slew | 100 ps; 44.4 ps; 60 ps | tile 54.1, 27.3, 17.9 ps; ECO'd top 76.3, 30.0, 52.4 ps | sign-off |
| slew and capacitance at every pin | 320 ps; 23.04 fF | 0 pins over at all three levels (ECO'd top worst 299.2 ps at SS) | sign-off |
| static IR drop | 1.0% a level (2% a rail) | tile 0.15%, ECO'd top 0.28% | sign-off |
| tile power on the workload (release 1.3 goal) | at most 3.6 mW | 3.48 mW at `u_tile0`, the position that the goal names; 4.37 to 4.41 mW at `u_tile1` to `u_tile7` | sign-off; `make power-positions` |
| top power on the workload (release 1.3 goal) | at most 100 mW | 61.56 mW (own cells 4.10; tiles 35.25, each at the busiest position's 4.4066 mW; banks 22.21, of which 6.21 from their typical-only model and 16.0 the specification's 2.0 mW a bank, an estimate) | sign-off |
| top's own cells on the workload (release 1.3 goal) | at most 9.5 mW | 4.10 mW (clock trees 2.26, free flops 0.66, gated flops 0.32, logic and gates 0.85; the base top 3.94) | sign-off; `scripts/power_breakdown.py` on the ECO'd top |
| tile outline | at most 7,942 um2 (locked goal) | 7,919.4 um2 | sign-off |
| tile utilization | 60% | 59.8% | `check-channels` |
| plain channels between tiles | 10 um | 4.32 um | `check-channels` |
| chain and return pin offsets | 0 um | 0 um over 721 links | `check-pin-offsets` |
| insertion inside a tile | 350 ps | 314.6 ps alone, 287.7 ps in the top (SS) | `check-clock-tile`, `check-clock-top` |
| skew across the array | 100 ps | 97.2 ps at SS (`u_result.fill_row[1]` at 409.5 ps to `u_tile4`'s flops at 506.8 ps), 55.1 ps at FF | `check-clock-top` |
| root to any flop; root to tile pin | 595 ps; 245 ps | 506.8 ps; at most 219.4 ps at SS (`u_tile4`) | `check-clock-top` |
| SLVT share | at most 32% | tile 19.2%, ECO'd top 9.7% | `check-slvt` |
| scan shift through every chain | every chain | 2 tile chains and 4 top chains shift (3,795 and 6,917 flops) | `check-scan-tile`, `check-scan-top` |
| no control output unknown after reset | none | none, on the patched RTL | `check-four-state-eco` |
| flat timing against the tile models | within 10 ps | 0 of 65,472 endpoints over 10 ps (func and shift, SS setup and FF hold), with the nets across the tiles' edges read whole | `check-flat-timing` |
| global-route overflow before detailed routing | none | 0 in top-35; the ECO's incremental global route prints no overflow figure, and its detailed route ended clean | top-35 `5_1_grt.log` |
| size | tile about 24,000, top about 18,000 own cells | tile 30,186 synthesized and 32,064 placed; ECO'd top 45,689 placed (base 45,248) | sign-off |

## Open items

`signoff/pending` is empty. In release 1.5's release run every sign-off
check of the three levels passed.

Misses of release 1.5:

- Setup at SS misses the +5 ps that the power work keeps (release 1.3's
  bound): the ECO'd top reads +4.60 ps and the base top +2.88 ps in
  sign-off (release 1.3's top-31: +5.6 ps). Sign-off's bar is 0 ps and both
  pass it. The worst path, `u_score.quad[19]` to `u_score.score[51]`, has
  every data cell at SLVT already. The base's figure comes from its own
  detailed route, which differs from top-31's since the tree hook was
  sorted (the same netlist and places, other wires; before the routed ECO
  -14.9 ps against top-31's -9.5 ps), and release 1.3's flow has no further
  lever on that path. Three attempts on the ECO'd top are recorded
  (`runs/closure.rst`, Norm floor ECO): keeping the tree's spacing while the
  new nets are routed, the capturing flops of checks under 10 ps to a faster
  Vt (+1.92 to +4.68 ps on this base), and slower leaf buffers, which gained
  8 ps but broke the frozen clock tree and were taken out. Hold meets it:
  +5.81 ps at FF at both tops.

Weaknesses that pass their checks:

- Sign-off's `rtl` check of the tile proves 3,770 of its 3,831 registers
  against the RTL. 61 compare points, the first stage's registers of
  `u_rotation_cell.u_rotator_a` (`hold_q`, `x_q[0]`, `y_q[0]`) and of
  `u_vector_cell.u_givens` and `u_vector_cell.u_phase` (`hold_q`, and
  `x_q[0]`, `y_q[0]` of the phase unit), are left undecided by its SAT
  step and rest on 20,000 random cycles (sign-off's note; the same 61 in every
  tile excerpt in `runs/reports`, `qrd_tile_signoff_bcc3618.txt` the
  latest).
  `equiv` proves the final tile netlist against the synthesized one in full.

- The ECO stage proves each cone that it keeps from the base with Yosys's
  `equiv_simple`, a SAT proof of the combinational cone with registers as
  free inputs. It proves no sequential equivalence: registers that
  synthesis merged differently are paired by their words and the pairing
  is proved by induction from equal start states, and sign-off's `equiv`
  and `rtl` judge the result. A cone that Yosys leaves unproved is patched,
  which is always correct but adds cells.
- The ECO's `files.synth` is the patched netlist with 86 merged ingest
  registers renamed by the ECO stage to the base's names of the same merged
  groups (`1_2_yosys_named.v`). Sign-off's `equiv` compares the final
  netlist with that file; against the netlist as synthesized it found no
  partner for three of them in run eco-17. `rtl` compares with the RTL and
  needs no renaming.
- Gate-level simulation in sign-off runs the twelve locked runs only; the
  ECO's six own runs go through sign-off's compiled benches in `make
  check-gatesim-eco`, which reads sign-off's build folder and so runs only
  after the ECO's `--record` run.

- The ECO's detailed route needs a second attempt on this base: the first
  attempt's open round ends with markers on kept nets (10 markers and 3 kept
  nets in eco-18, among them a short of the kept leaf clock net
  `clknet_leaf_41_u_score.u_weight_gate.gated_clk` against a new flop), and
  the stage routes those nets again (four attempts are allowed). The held round does not see a new cell's own
  shapes against a kept wire.
- The stage's setup repair before routing runs on the placement's estimate
  and puts back every base cell it resizes; in eco-11 the new compare into
  `u_score.partial_meets_floor` still read -102.5 ps at SS before the routed
  ECO's Vt swaps mended it.
- The routed ECO of the final steps is release 1.3's, whose trunk balance
  and port-register step may swap clock buffers. In the ECO'd top such a
  swap would fail the frozen clock tree; none was made in eco-11 to
  eco-19.
- The bench check runs at most twelve runs, which release 1.3's locked runs
  fill, so the ECO's six own runs are `[[extra_bench]]` runs of its
  configuration. Coverage and mutants run them and need them to pass, but the
  bench check and its record do not list them.
- The `[frozen]` table's exceptions name the base cells that the patch
  removes (`signoff/rockling_qrd_eco.frozen.toml`, written by
  `flow/rockling_qrd_eco/frozen_table.py`). `check-eco-frozen-table` fails if
  a rebuilt base gives other names; it passed on top-32 to top-35.
- `eco_setup.tcl` applies its swap list with the same lines as release 1.3's
  `eco_hold.tcl`, which stays as it is (duplicates D1).
- Each tile counts at the busiest position's 4.4066 mW (`u_tile1`, measured
  on the same tile by `make power-positions`; `check-tile-power-count` fails
  if a position draws more). The tile's own goal of 3.6 mW is defined on
  `u_tile0`, the start tile, which rotates only the rows below each user's
  pivot row; tiles 1 to 7 draw 4.37 to 4.41 mW, 0.77 to 0.81 mW over it
  (`runs/closure.rst`, Tile power by position).
- Release 1.3's commit does not have the sorted tree hook, so a rebuild of
  4dbae46 can still come out a few ps apart from top-31. With the hook, top-32
  and top-33 came out byte-equal from placement to the final database, and
  eco-15 and eco-16 likewise (`runs/closure.rst`, Release run of 17e8473);
  top-34 and top-35 came out byte-equal to each other but for
  `5_1_grt.odb`, and eco-18 and eco-19 likewise in every database
  (`runs/closure.rst`, Release run of release 1.5).
- The routed ECO's trunk balance and port-register step read each register's
  clock arrival through the clock-arrival procedures of the `signoff`
  command's SDC helper (`/opt/signoff/sdc.tcl`), beyond the two that its
  help documents (`mean_clock_arrival`, `at_mean_arrival`). A change to
  those procedures stops the ECO with an error. The port-register step
  takes the functional mode's port registers and judges them at SS and FF;
  TT and the shift mode are left to sign-off, which passes them.

Margins that release 1.5's release run leaves thin:

- Array skew 97.2 ps at SS against 100 ps, between the result unit's
  earliest clock pin and `u_tile4`'s flops.
- Clock slew 52.4 ps at the top against 60 ps, at `u_ingest.round_valid`'s
  clock pin.
- Port skew 30.0 ps at SS against 44.4 ps; in the base top 33.7 ps after the
  routed ECO's six clock drivers to a slower Vt (`u_result.spare_valid`
  46.4 ps ahead of the mean clock arrival before them). In the ECO'd top the
  port-register step made no swap.
- The deep-gate rule in the top's tree step counts a setup change under
  0.1 ps as worse, and so keeps the ingest's sum gate in place. Allowing
  changes under 1 ps (trial top-27) left the norm update about 8 ps further
  short after global routing, so the strict rule stays
  (`runs/closure.rst`, Deep-gate rule).

Earlier records:

- Flat timing before commit cf38995 read each net that crosses a tile's edge
  with only one part's parasitics (the top's, or one tile's), in every
  release before 1.3; the agreement figures of releases 1.0 to 1.2 were
  taken so (`runs/closure.rst`, Flat timing across the tiles' edges).
- The trunk is not symmetric: before the final stage's Vt balance the west
  half's tile pins are about 15 ps later than the east half's
  (`runs/closure.rst`, Trunk spacing rule). The balance absorbs it with 4
  swaps, and the tile pins end at most 219.4 ps (eco-16) against 245 ps.
- The global-route overflow over bank 1 (96 gcells in top-19 and top-20, three
  attempts recorded in `runs/closure.rst`) came out at zero from top-21 on,
  top-35 included, after the tile's views changed the top's placement. No
  change was aimed at it, so the margin is not known.
- The tile's overall mutant score, 26 of 30, sits exactly on its bar. The
  eleven survivors at both levels change no port under the pass schedule or
  the interface's handshakes, and keep a written argument each
  (`doc/verification.rst`, Mutants).
- Release 1.2's flat check read -0.5 ps of hold in shift mode at FF where
  sign-off read +7.1 ps, from the case on `scan_en` while the constraints
  were read; since commit 8c067f8 the case is on the scan flops' SE pins
  (`runs/closure.rst`, Shift-mode reference of the flat check).
- Release 1.1's top Liberty views count each output's inside wire twice.
  Anyone holding release 1.1's hand-off should take a later release's views.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification, interface, timing budgets, integration notes, release notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macro/` the bank model |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, unit tests of the tile and the top, generated cases |
| `flow/` | constraints by mode and the OpenROAD-flow-scripts configuration of each level; `flow/rockling_qrd_eco/` the ECO stage |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `eco/` | the RTL, model and testbench patches of the norm floor and the reset-crossing fix on release 1.3, applied to copies under `build/eco` |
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
  across the tiles' edges for flat timing), `scripts/power_compare.py` and
  the ECO stage's cone proof (`tests/test_eco_prove.py`, with a cone that
  differs only on one rare input pattern);
- the tile and top unit tests;
- `signoff run --only lock,design,bench,coverage,mutants` at both levels and
  on the ECO's patched design (`signoff/rockling_qrd_eco.toml`, with the
  floor's and the reset-crossing fix's own runs), the cycle-by-cycle
  comparison of every locked run on release 1.3's RTL with the reset-crossing
  fix and on the whole patched RTL with the floor at 0 (`make eco-trace`,
  with its negative target), and the reset-crossing runs on release 1.4's
  RTL, where both must fail (`make eco-reset-negative`);
- the tile flow through placement, with its floorplan check and the check's
  negative test;
- `signoff run --early` on the placed tile and on the top's synthesized
  netlist (synthesized against views of the placed tile);
- the four-state reset simulation and the tile's scan shift simulation, each
  with its negative target.

The flow is run with `make tile-final`, `make tile-views` and
`make rockling_qrd-final`. The tile's flow is pinned at 6 threads and the
top's at 8, because results repeat only at a fixed thread count: the top's
databases after global routing differ in their bytes, but its routed and
final databases repeat exactly (top-32 and top-33, top-34 and top-35). The
project's own checks are the `check-*` targets of `scripts/checks.mk`.

`make signoff` (scripts/signoff.mk) rebuilds release 1.3 (tile and base
top) to GDS and applies the ECO (norm floor and reset-crossing fix) to the
base top's routed database.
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
from the ECO'd top. After the ECO'd top's `--record` run, `make
check-gatesim-eco` runs the ECO's own runs on the netlist benches that it
compiled. Each step is a make of its own at `-j 1`, and each step's exit
status lands in build/signoff/steps.txt. The release run of bcc3618
(release 1.5) took 5 hours 28 minutes from an empty build folder on this machine,
every step exiting 0 (`runs/reports/make_signoff_steps_1_5.txt`; release
1.4's run of 17e8473 took 3 hours 49 minutes). It is not part of CI.
