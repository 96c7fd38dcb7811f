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

Top-15
------

Top-15 runs in ``make signoff`` from an empty build folder at commit
ddf1a9f, with the tile rebuilt from the current RTL and its views written
without loads. Its settings against top-14's misses: early leaves at 75 ps for
up to six rounds, a setup margin of 30 ps and a slew margin of 20% in repair.
