Release notes
=============

Release 1.5
-----------

Release 1.5 is release 1.4 with the reset-crossing fix, made in the same ECO
on release 1.3's routed top. It is commit bcc3618, built by one ``make
signoff`` from an empty build folder on a clean checkout (runs tile-29,
top-35 and eco-19, 5 hours 28 minutes on this machine), SIGNOFF PASS for all
three levels with ``--record`` and with ``--release``. Every own check on
the ECO'd top and its negative run passed, and ``make handoff`` and its
check passed (``runs/reports/make_signoff_steps_1_5.txt``). ``make
check-gatesim-eco``, a step of ``make signoff`` from commit d05c02a on, ran
on the same build after the run and passed 48 of 48 runs
(``runs/reports/gatesim_eco_eco19.txt``). Every database of the three
levels is byte-equal to the layout runs tile-28, top-34 and eco-18 that
preceded it (``runs/closure.rst``, Release run of release 1.5).

- After a core reset that cuts a configuration transfer, STATUS reads
  CORE_IN_RESET with CONFIG_BUSY clear from the first read that shows the
  reset, and a write to CONTROL, USERS or NORM_FLOOR then completes without
  a wait state (release 1.4: 0x3 for one fab_clk cycle and a wait state).
- After a fab reset that ends inside a core reset, the fab side sees the
  core in reset from the first served access and raises no configuration
  request until the core leaves reset (release 1.4: two cycles with the core
  taken as running). The core side's copy of the fab level has the same
  fix.
- The ECO stage proves each cone that it keeps from the base with Yosys and
  patches every cone that it cannot prove; its first run with the fix
  (eco-17) kept the base's load of ``u_ahb_regs.config_users[0..3]`` on
  random patterns alone and failed ``equiv`` and ``rtl``. The ECO's
  ``files.synth`` carries the base's names for the registers that synthesis
  merged under other names.
- The ECO added 612 cells, removed 171, resized 33, moved none and routed
  1,599 nets again. The goal on removed cells is 215, derived again for the
  two patches (specification, ECO size goals).
- Setup at SS is +4.60 ps in the ECO'd top and +2.88 ps in the base, still
  under the +5 ps kept by the power work. The other figures of the ECO'd top
  are release 1.4's within rounding: 61.56 mW (own cells 4.10), hold
  +5.81 ps, clock skew 76.3 ps, port skew 30.0 ps, clock slew 52.4 ps, IR
  0.28%, array skew 97.2 ps at SS and 55.1 ps at FF, SLVT 9.7%, 45,689 cells
  placed. The tile and the base top are release 1.4's.

Release 1.4
-----------

Release 1.4 is release 1.3 with the norm floor, a late functional change
made as an ECO on release 1.3's routed top. It is commit 17e8473, built by one
``make signoff`` from an empty build folder on a clean checkout (runs
tile-27, top-33 and eco-16, 3 hours 49 minutes on this machine): the run rebuilds
release 1.3's tile and top (the base), applies the ECO to the base's routed
database, and signs off all three with ``--record`` and with ``--release``,
SIGNOFF PASS each time. Every own check on the ECO'd top and its negative
run passed, and ``make handoff`` and its check passed
(``runs/reports/make_signoff_steps_1_4.txt``). The hand-off views are the
ECO'd top's; the tile's are release 1.3's.

The release misses one bound that release 1.3 kept: setup at SS is +4.68 ps
in the ECO'd top and +2.88 ps in the base, against the +5 ps kept by the
power work (release 1.3: +5.6 ps). Sign-off's bar is 0 ps.

- NORM_FLOOR (AHB-Lite 0x28, RW, reset 0) ends a selection once the best
  remaining candidate's residual norm falls below it, with a result of the
  users added so far (interface, AHB-Lite registers and Result stream). At
  its reset value every output equals release 1.3's in every cycle: every
  locked run gives release 1.3's outputs cycle by cycle (``make
  eco-trace``).
- The ECO (specification, Norm floor ECO) added 612 cells, removed 148,
  resized 21, moved none and routed 1,503 nets again (goals 700, 160, 100, 0
  and 2,000), and sign-off's ``frozen`` check holds the ECO'd top to the
  base's ports, pins, pin order, outline, placement and clock tree, with the
  ECO's own cells excepted.
- Both tops now count every tile at 4.4066 mW, the busiest position of the
  tile (``u_tile1``, measured by ``make power-positions`` on the same GDS),
  instead of the start tile's 3.4755 mW.
- Release 1.4's base is release 1.3's design rebuilt with the top's tree
  hook taking the stream port registers' clock pins in name order, so that
  the rebuild repeats (top-32 and top-33 are byte-equal).
- ``make signoff`` runs each flow and check step as a make of its own at
  ``-j 1``; its first run for this release, of 6fbe85a, stopped in the
  layouts step where the ECO's synthesis and the base's flow ran side by side
  (``runs/closure.rst``, Release run of 17e8473).

.. list-table:: Figures of release 1.4 against release 1.3
   :header-rows: 1

   * - figure
     - ``rockling_qrd`` 1.3 (top-31)
     - base 1.4 (top-33)
     - ECO'd top 1.4 (eco-16)
   * - power on the workload (goal 100 mW)
     - 53.96 mW
     - 61.40 mW
     - 61.56 mW
   * - the top's own cells (goal 9.5 mW); banks; tiles
     - 3.95; 22.21; 27.80 mW
     - 3.94; 22.21; 35.25 mW
     - 4.10; 22.21; 35.25 mW
   * - setup at SS, hold at FF
     - +5.6, +6.3 ps
     - +2.88, +5.81 ps
     - +4.68, +5.81 ps
   * - clock skew, port skew, clock slew
     - 76.1, 33.9, 52.8 ps
     - 77.0, 33.7, 52.4 ps
     - 75.0, 29.9, 52.4 ps
   * - static IR drop
     - 0.27%
     - 0.27%
     - 0.28%
   * - array skew at SS and FF; root to tile pin at SS
     - 98.6, 55.0 ps; 200.9 to 219.6 ps
     - not run
     - 97.2, 55.1 ps; 200.9 to 219.4 ps
   * - SLVT share
     - 9.7%
     - not run
     - 9.7%
   * - cells placed; scan flops at the top
     - 45,248; 6,816
     - 45,248; 6,816
     - 45,712; 6,917
   * - flat timing, largest difference (registers, ports, tile pins)
     - 3.9, 3.3, 2.2 ps
     - not run
     - 4.5, 5.4, 4.1 ps

The tile's figures are release 1.3's (tile-27 has tile-26's views, netlist
and LEF): 3.48 mW, setup +6.4 ps, hold +11.9 ps, clock skew 54.1 ps.

Why the figures move:

- Power: the tiles' share rose from 27.80 to 35.25 mW because each tile now
  counts at 4.4066 mW (busiest position) instead of 3.4755 mW (the start
  tile). Counted so, release 1.3's top drew 61.41 mW; the base draws 61.40 mW
  and the ECO'd top 61.56 mW. The own cells rose from 3.94 to 4.10 mW with
  the floor's 101 flops and its logic (free-running clock tree +0.040 mW, the floor's copy in ``u_core_crossing`` +0.045, ``u_ingest`` +0.046 and ``u_ahb_regs`` +0.020 mW, by ``scripts/power_breakdown.py`` on both tops). The banks are unchanged.
- Setup: the base's worst path (``u_score.quad[19]`` to
  ``u_score.score[51]``, every data cell at SLVT) read -9.5 ps before the
  routed ECO in top-31 and -14.9 ps in top-33, whose tree numbers four late
  clock buffers by name; detailed routing takes the nets in that order and
  laid other wires. The routed ECO's 21 swaps then ended at +2.9 ps instead
  of +5.6. In the ECO'd top the stage's setup step gave the path's
  capturing flop and three more a faster Vt (+1.92 to +4.68 ps).
- Hold at FF (+6.3 to +5.81 ps), clock skew, port skew and clock slew, and
  the array skew follow the base's route: the base reads hold +5.81 ps,
  clock skew 77.0 ps and port skew 33.7 ps. In the ECO'd top the port
  registers' mean clock arrival includes the floor's new flops, and the
  earliest port register (``u_result.spare_valid``) lies 29.9 ps ahead of it.
  The array skew fell from 98.6 to 97.2 ps at SS: the earliest register,
  ``u_result.fill_row[1]``, is clocked at 409.5 ps instead of 408.3 ps,
  against ``u_tile4``'s flops at 506.8 ps. On top-31 the ECO alone gave
  97.4 ps (eco-11); the base's own array skew was not measured in this run.
- IR drop: the ECO's cells add current in the strip (0.270 to 0.281%).
- Cells and scan flops: 612 cells added and 148 removed; the 101 new flops
  join the top's chains.
- Flat timing's largest differences moved within the 10 ps; the cause was not
  traced.

Changes since release 1.3:

- The norm floor: the RTL, model and testbench patches in ``eco/``, the new
  test inputs in ``tests/cases/``, the ECO stage ``flow/rockling_qrd_eco``,
  the sign-off configuration ``signoff/rockling_qrd_eco.toml`` with its
  ``[frozen]`` table and size goals, and the own checks run on the ECO'd top
  (``check-four-state-eco``, ``check-eco-frozen-table``).
- The top's tree hook sorts the stream port registers' clock pins by name
  (``runs/closure.rst``, Repeatability of the top's rebuild).
- ``make power-positions`` and ``check-tile-power-count``: the tile's
  workload power at every position, and both tops' count of it.
- ``make signoff`` signs off the tile, the base top and the ECO'd top, and
  runs side by side the steps that read different databases.

Release 1.3
-----------

Release 1.3 is commit 4dbae46, built by one ``make signoff`` from an empty
build folder on a clean checkout (runs tile-26 and top-31): SIGNOFF PASS for
``qrd_tile`` and ``rockling_qrd`` with ``--record`` and with ``--release``,
every own check and its negative run passed, and ``make handoff`` and its
check passed (``runs/reports/make_signoff_steps_1_3.txt``, 4 hours 23
minutes on this machine). It carries the power
goals of this release, and meets them: the tile draws 3.48 mW on the
workload (goal 3.6 mW), the top 53.96 mW (goal 100 mW) and the top's own cells
3.95 mW (goal 9.5 mW). The function at the ports is that of release 1.2.

The first whole run for this release, of commit 83cc71d (runs tile-25 and
top-29), met the same goals but failed the top's sign-off on port skew
alone: ``u_result.spare_valid`` 46.0 ps ahead of the mean clock arrival at SS
against 44.4 ps. The routed ECO's port-register step (commit 4dbae46) closed
it. The release run's tile (tile-26) has tile-25's views and netlist. Its
top (top-31) has top-29's netlist and places after the tree, with four late
clock buffers numbered differently, and its detailed routing came out
slightly different (``runs/closure.rst``, Repeatability of the top's
rebuild). The routed ECO therefore needed 24 setup swaps instead of 21
(``runs/closure.rst``, Port registers after routing, and Release run of
4dbae46).

.. list-table:: Figures of release 1.3 against release 1.2
   :header-rows: 1

   * - figure
     - ``qrd_tile`` 1.2
     - ``qrd_tile`` 1.3
     - ``rockling_qrd`` 1.2
     - ``rockling_qrd`` 1.3
   * - power on the workload (goals 3.6 and 100 mW)
     - 4.25 mW
     - 3.48 mW
     - 110.2 mW
     - 53.96 mW
   * - the top's own cells (goal 9.5 mW); banks; tiles
     -
     -
     - 10.63; 65.57; 33.98 mW
     - 3.95; 22.21; 27.80 mW
   * - setup at SS, hold at FF
     - +9.9, +8.1 ps
     - +6.4, +11.9 ps
     - +25.4, +7.1 ps
     - +5.6, +6.3 ps
   * - clock skew, port skew, clock slew
     - 41.8, 29.2, 21.1 ps
     - 54.1, 27.3, 17.9 ps
     - 79.8, 20.7, 34.6 ps
     - 76.1, 33.9, 52.8 ps
   * - static IR drop
     - 0.32%
     - 0.15%
     - 0.69%
     - 0.27%
   * - array skew at SS and FF; root to tile pin at SS
     -
     -
     - 85.3, 61.1 ps; 199.3 to 216.6 ps
     - 98.6, 55.0 ps; 200.9 to 219.6 ps
   * - SLVT share
     - 20.7%
     - 19.2%
     - 7.7%
     - 9.7%
   * - cells placed
     - 31,632
     - 32,064
     - 44,799
     - 45,248

Why the figures move:

- Power: the tile's free-running tree fell from 1.15 to 0.59 mW with BUFx4,
  BUFx8 and BUFx12f in place of BUFx24, and its free flops from 0.54 to
  0.38 mW behind the write-back and direction gates. At the top the banks
  fell from 49.6 to 6.2 mW on their model with their read and write clocks
  gated (each bank also carries the specification's 2.0 mW, 16.0 mW in all),
  the top's clock trees from 5.75 to 2.23 mW and its free flops from 4.00 to
  0.55 mW behind 13 gates, and the tiles, each counted at the tile's own
  workload figure, from 33.98 to 27.80 mW (``runs/closure.rst``, Workload
  power, and the table by unit and the split of the blocks' power in Release
  run of 4dbae46). The records of release 1.2 named the banks' 16.0 mW as
  part of the tiles' power (49.97 mW).
- Tile timing and skew: the smaller tree buffers spread the tile's clock
  wider (sign-off clock skew 41.8 to 54.1 ps, the tile view's tree 211.2 to
  273.9 ps); the final ECO now leaves clock buffers alone.
- Top setup: the gated groups sit at different depths of the tree, and the
  norm update needs its capture after its launch; the routed ECO closes
  setup with 24 cells to a faster Vt (-9.5 to +5.6 ps).
- Port skew, array skew and the top's clock slew: the extremes are
  ``u_sequencer.state[2]`` (33.9 ps ahead of the mean clock arrival, after the
  port-register step), ``u_result.fill_row[1]`` against ``u_tile4``'s flops
  (98.6 ps) and ``u_ingest.round_valid``'s clock pin (52.8 ps). The tree's
  leaves were not traced further for this record.
- SLVT share at the top: the banks' ICGx5 gates and the ECO's swaps.
- Static IR drop fell with the power, in the tile from 0.32 to 0.15% and at
  the top from 0.69 to 0.27%. It fell further than the power did, and that
  was not traced.
- Cells placed: the clock gates of the power work (4 in the tile, 13 group
  gates and 16 bank gates at the top), the tile's new tree, and at the top
  the buffers that split long wires after global routing (218 in top-28).
  The rest of the change was not broken down.

Changes since release 1.2:

- Workload power (``runs/closure.rst``, Workload power): clock gates on each
  bank's read and write clock, on 13 register groups of the top and on 4 of
  the tile, and a tile tree from BUFx4, BUFx8 and BUFx12f in place of BUFx24
  (commits fc50411 and 40f9689). The function at the ports is unchanged: the
  locked testbench passes at both levels, and every output of its twelve runs
  equals release 1.2's in every cycle. Each bank's clock gates are ICGx5 in
  SLVT. The tile's final ECO leaves clock buffers alone and its repair keeps
  a 20% slew margin (commit 094459e).
- The top's tree step lifts deep clock gates up their branch's tree, unless
  that makes setup into their registers negative and worse (commits 49241ac,
  40bc3a1 and 83cc71d).
- The top's repair after global routing splits every wire over 120 um; trial
  top-26 had routed five such wires over the slew limit (commit 14a77fb).
- The routed ECO at the top takes hold paths under 8 ps to a slower Vt, and
  then gives setup paths under 10 ps a faster Vt where hold keeps 8 ps
  (commit 14a77fb).
- The routed ECO at the top ends with a port-register step: a port register
  more than 36.4 ps ahead of the mean clock arrival of all the top's
  registers (the port budgets' reference) has its clock drivers, leaf first,
  take a slower Vt while setup, hold and the other port registers keep their
  margins (commit 4dbae46, ``runs/closure.rst``, Port registers after
  routing).
- ``check-flat-timing`` and ``check-clock-top`` read each net that crosses a
  tile's edge whole (commit cf38995, ``scripts/stitch_spef.py``). Before,
  one part of each such net (the top's or one tile's) stood for the whole in
  the flat session, in every release so far; on trial top-26 the corrected
  check moved the tile pins' largest difference from 15.6 to 2.1 ps.
- ``check-flat-timing`` reads the shift constraints with the ``scan_en`` case
  on the scan flops' SE pins (commit 8c067f8). With the case on the port the
  registers behind clock gates stayed out of the port budgets' mean clock
  arrival, the reference came 7.2 ps early at FF, and release 1.2's flat
  timing report showed -0.5 ps of hold on ``s_axis_tdata[127]`` in shift
  mode, where sign-off reads +7.1 ps (``runs/closure.rst``, Shift-mode
  reference of the flat check).
- ``make report-power`` splits each level's sign-off power by unit and clock
  branch, ``scripts/power_compare.py`` sets two such reports side by side,
  and ``make estimate-power-tile`` estimates a tile database before routing
  with a sign-off run's activity.

Open items of release 1.3 (weaknesses that pass their checks):

- Thin margins at the top: array skew 98.6 ps at SS against 100 ps, clock
  slew 52.8 ps against 60 ps, setup +5.6 ps and hold +6.3 ps against the
  +5 ps kept. Setup rests on 24 ECO swaps to a faster Vt and port skew on six
  ECO swaps to a slower Vt.
- The routed ECO reads clock arrivals through procedures of the ``signoff``
  command's SDC helper beyond the two that its help documents. A change to
  them stops the ECO with an error.
- The deep-gate rule of the top's tree step keeps the ingest's sum gate in
  place (``runs/closure.rst``, Deep-gate rule).

Release 1.2
-----------

Release 1.2 is commit 5c564b7, built by one ``make signoff`` from an empty
build folder on a clean checkout (runs tile-22 and top-22, 3 hours on this
machine). Every step of the run exits 0 (``runs/reports/make_signoff_steps.txt``):
SIGNOFF PASS for ``qrd_tile`` and ``rockling_qrd`` with ``--record`` (tile 27
checks, top 29) and with ``--release`` (tile 28, top 30), the locked outline
goal met, every own check and its negative run passed, and ``make handoff``
wrote the views and passed ``check-views`` and its negative run.
``signoff/pending`` is empty.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - ``qrd_tile``
     - ``rockling_qrd``
   * - setup slack at SS, hold slack at FF
     - +9.9 ps, +8.1 ps
     - +25.4 ps, +7.1 ps
   * - clock skew, port skew, clock slew (sign-off)
     - 41.8, 29.2, 21.1 ps
     - 79.8, 20.7, 34.6 ps
   * - skew across the array at SS and FF (``check-clock-top``)
     -
     - 85.3 ps, 61.1 ps
   * - root to tile pin at SS (``check-clock-top``, budget 245 ps)
     -
     - 199.3 to 216.6 ps
   * - static IR drop, power on the workload
     - 0.32%, 4.25 mW
     - 0.69%, 110.2 mW (banks estimated)
   * - die
     - 89.424 x 88.56 um, 60.2% utilization
     - 762.912 x 136.08 um
   * - cells placed
     - 31,632
     - 44,799 (tiles as macros)
   * - routing and DRC
     - clean
     - clean
   * - first global-route overflow
     -
     - 0
   * - flat timing against the tile's views
     -
     - 0 of 64,652 endpoints over 10 ps (largest difference 4.0 ps)
   * - selection of 8 of 32, load included
     - 10,831 cycles
     - 10,831 cycles

The tile's layout is that of release 1.1 byte for byte. The top moved, for
the two reasons below, and its first global route no longer overflows.

The release run of d91960d, the first attempt at 1.2 (runs tile-21 and
top-21), rebuilt the same tile and gave it SIGNOFF PASS with ``--record``,
but did not close the top: the signal wiring routed beside the clock trunk
split it after detailed routing, the west half up to 58 ps later than the
east, and flat timing read setup at -15.0 ps (SS) and hold at -7.7 ps (FF),
with ``u_tile1``'s clock pin at 261.4 ps against its 245 ps budget
(``runs/closure.rst``, Release run of d91960d).

Changes since release 1.1:

- The tile's views measure every clock-to-output table at the port by load,
  as the top's do, and both levels set the measured pins' capacitance to
  zero. ``write_timing_model`` puts the wire inside the block on the pin's
  capacitance, which the next level adds to its load, so release 1.1's top
  views counted that wire twice. With a 10 fF load their arcs read up to
  59 ps late on ``scan_out`` and 7.8 ps late on ``ahb_hrdata`` at SS, and up
  to 56 ps late at FF, which is optimistic for the SoC's hold. Release 1.2's
  views are written by the corrected generator. The tile's slow arcs moved by
  up to +22.3 ps at the smallest load (``chain_out_cmd_pivot[0]``), the fast
  ones by up to -10.1 ps (``chain_out_r[16]``).
- The clock trunk is routed under a rule of twice the minimum spacing on M5
  to M7 (commit aa1330e), which keeps signal wires off the tracks beside it
  (``runs/closure.rst``, Trunk spacing rule).
- ``check-clock-top`` holds each tile's clock pin to its 245 ps budget at SS.
- ``make signoff`` runs the command's passes beside the own checks.
- The eleven mutant survivors have a written argument each, and the bench is
  unchanged (``doc/verification.rst``, Mutants).

Open items of release 1.2 (weaknesses that pass their checks):

- The tile's overall mutant score, 26 of 30, sits exactly on its bar.
- The trunk's west half is about 15 ps later than the east before the final
  Vt balance, which absorbs it with 4 swaps.
- The global-route overflow of releases 1.0 and 1.1 is gone, but no change
  was aimed at it, so its margin is not known.
- The flat check read -0.5 ps of hold in shift mode at FF at
  ``u_ingest.land_data[127]`` (sign-off +7.1 ps there); see Since release
  1.2.

Release 1.1
-----------

Release 1.1 is commit 4adbe2c, built by one ``make signoff`` from an empty
build folder on a clean checkout (runs tile-20 and top-20, 2 hours 19 minutes
on this machine). Every own check of that run passes, flat timing included.
The run's sign-off steps were started with ``--record`` and ``--release``
together, which the ``signoff`` command refuses in one run, so the command
was run on the same build folder at the same commit, first with ``--record``
and then with ``--release``. Both give SIGNOFF PASS for ``qrd_tile`` and for
``rockling_qrd`` (``runs/reports/*_signoff.txt`` and ``*_release.txt``), and
the tile meets the locked outline goal (tile 27 and 28 checks passed, top 29
and 30). ``make signoff`` runs the two passes itself since commit bf4692d. ``signoff/pending`` holds one item, the
global-route overflow under Open items, which the project tracks itself and
the ``signoff`` command does not judge.

The hand-off views were written again with ``make handoff`` at commit
bf4692d on the release run's databases, because that generator measures the
top's clock-to-output arcs (below). ``check-views`` and its negative run pass
on them.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - ``qrd_tile``
     - ``rockling_qrd``
   * - setup slack at SS, hold slack at FF
     - +9.9 ps, +8.1 ps
     - +22.6 ps, +8.4 ps
   * - clock skew, port skew, clock slew (sign-off)
     - 41.8, 29.2, 21.1 ps
     - 76.7, 26.7, 27.2 ps
   * - skew across the array at SS and FF (``check-clock-top``)
     -
     - 83.8 ps, 63.3 ps
   * - static IR drop, power on the workload
     - 0.32%, 4.25 mW
     - 0.59%, 110.6 mW (banks estimated)
   * - die
     - 89.424 x 88.56 um, 60.2% utilization
     - 762.912 x 136.08 um
   * - cells placed
     - 31,632
     - 45,005 (tiles as macros)
   * - routing and DRC
     - clean
     - clean
   * - flat timing against the tile's views
     -
     - 0 of 64,652 endpoints over 10 ps
   * - selection of 8 of 32, load included
     - 10,831 cycles
     - 10,831 cycles

Changes since release 1.0:

- After global routing, each clock leaf more than 70 ps ahead of the latest
  register or tile flop at SS gets one more buffer on the global-route
  estimate, and timing is repaired again. The tree step's placement estimate
  had missed how routing treats each subtree, and the array skew was 99.7 ps
  of 100 in release 1.0 (``runs/closure.rst``, Array skew after global
  routing).
- The top's Liberty views have check arcs as tables over the input
  transition, as the tile's have, and every clock-to-output table is measured
  at the port with each load of the table and the SPEF read again, late at SS
  and early at FF. ``write_timing_model`` had left out the top's own wire load
  on each output net, so its arcs were up to 32 ps early at SS.
- The tile's bench configuration runs the same twelve runs as the top's.
- ``make signoff`` runs the release bar as a second pass.

Open items of release 1.1:

- Global-route overflow: 96 overflowing gcells over bank 1 in the first
  global route (M6 90, M4 5, M5 1), as in release 1.0; detailed routing
  left no marker. Three attempts are recorded in ``runs/closure.rst``.
- The tile's views still take ``write_timing_model``'s clock-to-output
  tables, which leave out the wire inside the tile on each output net (up to
  8.2 fF). Flat timing bounds the effect in the top (tile pins within 4.0 ps),
  but the tile's own error is not measured.
- The sign-off of the release run was run by hand on its build folder, as
  described above, not by ``make signoff`` itself.

Release 1.0
-----------

Release 1.0 is commit 971c2af, built by one ``make signoff`` from an empty
build folder on a clean checkout (runs tile-19 and top-19, 2 hours 41 minutes on this
machine). The ``signoff`` command gives SIGNOFF PASS for ``qrd_tile`` and for
``rockling_qrd``, and the tile meets the locked outline goal.

``signoff run --release`` (the release bar), run at commit 8eed40c on the same
databases, gives SIGNOFF PASS at both levels as well (28 and 30 checks passed,
``runs/reports/qrd_tile_release.txt`` and ``rockling_qrd_release.txt``). The
release run's own flat timing check failed, and passed only when run again at
47eedc5 on its databases (below), so the criterion of one run in which every
own check passes is not shown by a single run. ``signoff/pending`` holds one
item, the global-route overflow under Open items, which the project tracks
itself and the ``signoff`` command does not judge.

Views delivered
~~~~~~~~~~~~~~~

``make handoff`` writes the views below into ``build/handoff``, with
``manifest.tsv`` (file, level, corner, generator, run) and the flat timing
report. None of them is committed; the generators are.

.. list-table::
   :header-rows: 1

   * - level
     - views
   * - ``qrd_tile``
     - GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC
   * - ``rockling_qrd``
     - GDS (tiles merged), LEF, Liberty at SS and FF with the clock insertion
       of core_clk and fab_clk, netlist, SPEF, SDC
   * - flat timing report
     - ``flat_timing/report.txt``: worst paths of each group (tile to tile,
       top to tile, tile to top, ports) and the largest differences against
       the tile's views, at SS and FF, func and shift

The views' own check (``check-views``) holds each level's LEF, Liberty views
and netlist to the same pins, directions and bus widths, and the LEF to the
routed outline and pin positions. It passed on the release run and fails on
the damaged copy of ``check-views-negative``.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``qrd_tile``
     - ``rockling_qrd``
   * - setup slack at SS, hold slack at FF
     - +9.9 ps, +8.1 ps
     - +26.2 ps, +3.2 ps
   * - clock skew, port skew, clock slew (sign-off)
     - 41.8, 29.2, 21.1 ps
     - 92.8, 29.5, 50.5 ps
   * - static IR drop, power on the workload
     - 0.32%, 4.25 mW
     - 0.59%, 110.2 mW (banks estimated)
   * - die
     - 89.424 x 88.56 um, 60.2% utilization
     - 762.912 x 136.08 um
   * - cells placed
     - 31,632
     - 44,826 (tiles as macros)
   * - routing and DRC
     - clean
     - clean
   * - selection of 8 of 32, load included
     - 10,831 cycles
     - 10,831 cycles

Own checks of the release run: four-state, scan shift through every chain,
pin offsets (0 um over 721 links), channels (4.32 um), tile utilization,
clock insertion and skew at both levels (array skew 99.7 ps at SS against
100 ps), SLVT share (20.7% and 7.7%) and hold buffers pass. Flat timing failed in the
run, because that version of the check left the registers behind clock gates
untimed in shift mode (544 endpoints timed in one design only). The check of
commit 47eedc5, run on the same databases, passes: 0 of 64,652 endpoints
differ by more than 10 ps in func and shift mode, setup at SS and hold at FF.
``make handoff`` was run again at that commit, so the hand-off folder's
manifest names 47eedc5 and the release run's databases.

Open items
~~~~~~~~~~

- Global-route overflow: the release run's first global route ends with 96
  overflowing gcells over bank 1 (M6 90, M4 5, M5 1). The banks block M1 to
  M4, so horizontal wires cross a bank only on M6, and an M6 strap pair
  narrows some gcell rows there to 7 tracks. Detailed routing left no marker.
  Three attempts are recorded in ``runs/closure.rst``.
- Array skew: 99.7 ps at SS against 100 ps in the flat check (92.8 ps in
  sign-off's measure). It passes, but with no margin against a later reroute.
- In shift mode the flat check reads -0.8 ps of hold at FF at the ingest
  landing registers' D pins (``u_ingest.land_data[14]``), in both designs.
  With SE held at 1 those pins capture nothing, but the cell's hold check has
  no condition and is still timed; sign-off gives +3.2 ps for hold in shift
  mode. Not investigated further.
- The top's Liberty views carry single-valued check arcs at an ideal input
  edge and the late clock-to-output at FF, unlike the tile's views.

Changes since the last landing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The tile's views give check arcs as tables over the input's transition,
  are written with the clock pin at the top's transition, and give the early
  clock-to-output at FF; flat timing against them agrees within a few ps on
  every tile pin (``runs/closure.rst``, Views by input transition).
- Flat timing covers func and shift mode, takes each tile pin's slack from
  the worst path through it, and writes the integrator's report.
- The bench has two more reset runs (each reset at its minimum length in each
  cycle of every transfer between the clocks, from a random start), and the
  specification states the outcomes that are free.
- ``make handoff`` and its check; the top's Liberty views and LEF.
