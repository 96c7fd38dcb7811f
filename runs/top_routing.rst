Top routing runs
================

Top-14 took the top from the floorplan to a GDS again, with the fixes that
top-13's whole sign-off run called for. It was built against the same tile
views as top-13 (tile-15 with its ECO) and with the flow of commit 1b5e5cc.
A first try of its tree step stopped on ``all_fanout``, which OpenROAD does
not have; the hook now follows the stream nets through buffers in the
database.

What changed
------------

- Landing registers. The stream pins are placed in bit order on every fourth
  M4 track of the west edge, and the 130 registers that take an ``s_axis``
  input straight from its pin are fixed in the rows beside it for global
  placement and released after it. They landed at x = 2.3 to 3.6 um (top-13:
  88.8 to 289.5 um).
- Band over the banks 2.16 um wider (die 780.2 x 138.2 um), for the horizontal
  wires that pass each bank, and repair after global routing on again.
- Power grid: M5 straps every 1.08 um over each bank, the core's M5 and M7
  pitch halved. The same drop analysis with top-13's power and sign-off's
  sources (a scratch run on top-13's final database, grid rebuilt) gave:

  ============================================  ==========
  grid                                          VDD drop
  ============================================  ==========
  top-13's                                      1.90%
  bank straps every 1.08 um                     1.10%
  and core M5 every 2.7 um                      0.92%
  and core M6 every 2.7 um                      0.63%
  and core M7 every 5.4 um (taken)              0.54%
  ============================================  ==========

  A bank grid with its own M6 straps failed the connectivity check
  (PSM-0069) and was dropped.
- After the tree: leaves more than 85 ps ahead of the latest tile flops and
  stream port registers more than 20 ps ahead of the mean get a buffer.

Results
-------

The tree step added 50 delay buffers on the logic branches, 88 on the bank
clocks, 40 leaf buffers in three rounds and one late buffer for the stream
registers; its hold repair inserted 2,363 buffers and ended at +8.3 ps
(margin 15). Setup repair went from -273.4 ps (the landing registers' fan-out,
now 260 um away) to +0.3 ps.

Global routing: 171 gcells over capacity after five extra iterations, against
517 in top-13, all horizontal and beside ``u_bank1`` (x = 160 to 200 um).
Repair after it fixed 12 slews with 17 buffers, with no placement failure,
and took setup to -0.026 ps and hold to +4.4 ps in the flow's estimate.
Detailed routing ended with 0 violations (39.5 minutes at 8 threads, 21 GB).

Whole sign-off run (``build/signoff/rockling_qrd``, commit d522c3d with the
final database of top-14): lock, design, bench, coverage, mutants, gatesim,
size, structure, crossings, equiv, rtl, placement, macros, grid, routing,
power, IR, LVS, corners, parasitics, clocks, sdc, constrained and exceptions
pass. Hold passes in every mode and corner. Open:

- slack: setup -30.5 ps at SS, ``u_score.subtract_index[0]`` to
  ``u_score.norms[3][32]``, 75 endpoints. The path launches on logic branch 2
  (481 ps) and is captured through the score unit's norm clock gate on
  branch 1 (430 ps); ``subtract_index[0]`` drives seven loads from an SDFHx1
  (207 ps slew).
- electrical: 25 pins over the 320 ps slew limit at SS, worst 427.7 ps at
  ``place9528/A``, a placement buffer on the scan-out path of ``u_tile7``.

The stale pending rows of clocks, gatesim and IR failed those checks, which
pass.

Own checks on top-14 (make targets, final databases): skew across the array
120.8 ps at SS (432.0 ps at the score unit's norm registers and the weight
registers, to 552.8 ps at ``u_ingest.g_stage[0]``; tile flops 466.6 to
534.5 ps) and 81.8 ps at FF; root to any flop 552.8 ps; insertion inside a
tile 298.3 ps. Flat timing: 3,303 of 32,326 endpoints differ by more than
10 ps, the worst slack equal in both (-30.5 ps setup at SS, +3.9 ps hold at
FF). Pin offsets, channels, SLVT share and scan shift pass.

Flat timing against the views
-----------------------------

Most differences were on paths from a tile's outputs, about 20 to 29 ps with
the flat design earlier (``scan_out[14]`` at SS: the tile's ``scan_out[0]``
at 642 ps flat, 666 ps from the view). The port reference was not the cause:
the flat run had picked a register inside a tile as its mean-arrival
reference, and with the tiles' registers left out of that mean (d522c3d) the
differences stayed. The view's arc was: ``write_timing_model`` folds the
SDC's port load into it, as it does a driving cell. A slow view written with
the loads left out read 376.5 ps from the clock to ``scan_out[0]`` at
1.44 fF, against 405.1 ps with the 10 fF of the constraints, and 376.9
against 385.7 ps on ``chain_out``. The views session now ignores
``set_load`` too (ddf1a9f); the clock tree path values and the LEF are
unchanged.

Top-15 and tile-16: make signoff
--------------------------------

``make signoff`` ran once from an empty build folder, in a clean clone (at
``/var/cache``, outside the checkout), from 12:20 to 15:00 on 8 threads. It
started at d522c3d and was brought forward to 3788e64 while the tile was
being built: the commits in between changed only the top's flow settings, the
views script and documents, each before the run read it, so every layout is
that of 3788e64's files. ``runs/reports/make_signoff_steps.txt`` holds each
step's exit status.

Tile-16 is the tile rebuilt from the current RTL (the armed checks map
``u_control`` to other gates). Before its ECO it missed register-to-register
setup by 1.8 ps at SS; 19 cells went to SLVT (+16.3 ps in the ECO's own
analysis). Its whole sign-off run says SIGNOFF PASS (27 checks): setup
+3.1 ps at SS, hold +8.9 ps at FF, IR 0.26%, 4.21 mW, 57.3% utilization,
31,558 cells. Its views, written without port loads, give an insertion of
202.4 to 262.4 ps at SS (tile-15: 228.5 to 278.6 ps).

Top-15 against those views, with early leaves from 75 ps for up to six
rounds, a setup margin of 30 ps and a slew margin of 20%:

============================  ===============  ===============
figure                        top-14           top-15
============================  ===============  ===============
global route overflow         171              38
setup at SS (sign-off)        -30.5 ps         +21.0 ps
hold at FF (sign-off)         +3.9 ps          -3.3 ps
slews over 320 ps at SS       25 pins          0
port skew (limit 44.4 ps)     20.1 ps          43.7 ps
IR drop (limit 1.0%)          0.61%            0.58%
array skew at SS (own)        120.8 ps         99.2 ps
flat timing endpoints off     3,303            1,892
router and DRC markers        0 and 0          2 and 2
============================  ===============  ===============

The tree step added 24 delay buffers on the logic branches, 79 on the bank
clocks and 126 leaf buffers (three rounds were enough); hold repair inserted
2,707 buffers. Setup repair at the tree and after global routing ended at
+30.0 and +17.0 ps in the flow's estimate, hold at +3.1 and +6.2 ps against
its 15 ps margin (RSZ-0064). Detailed routing ended with 0 violations in
34.5 minutes (20.7 GB).

Whole sign-off run of top-15: 25 checks pass. Open: hold -3.3 ps at FF on
five endpoints (8.1 ps in all), and one M4 spacing conflict between VSS and
net7918 at (232.012, 11.898) um, which both the router-rule check and the
deck report (2 markers each) while the router's own last pass reported none.
Electrical failed only on its stale pending row from top-14: no slew is over
the limit. Port skew passes at 43.7 ps, close to its limit of 44.4 ps.

The project's own checks in the same run: four-state, scan shift at both
levels (tile chains 1,897 and 1,898 flops, top chains 2,234, 2,234, 2,235
and 113), pin offsets (0 um over 721 links), tile insertion and skew (302.8
and 53.7 ps at SS), the top's tree (array skew 99.2 ps at SS and 91.4 ps at
FF, root to any flop 519.9 ps, insertion inside a tile 281.4 ps), channels
(4.32 um), tile utilization (57.3%) and SLVT share (tile 20.7%, top 7.6%)
pass, each with its negative run. Flat timing fails: 1,892 endpoints differ
by more than 10 ps, with ports now within 16.8 ps and registers within
7.3 ps, but tile input pins up to 160.7 ps (``u_tile4/scan_in[1]``, setup
at SS), which is not yet diagnosed. The worst slacks agree.

Next: a scripted ECO stage on the routed top for the five hold endpoints and
the one M4 conflict (reroute net7918).
