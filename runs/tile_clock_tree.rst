Tile clock tree and routing runs
================================

Runs tile-06 to tile-11 took the placed tile through the clock tree, routing
and GDS. Run tile-10 is the routed database that the whole sign-off run read.

Cause of the hold misses
------------------------

The first trees (tile-02, tile-04) stopped in hold repair with about 4,400
endpoints failing. The tree itself was not the cause: the gated and free
branches landed within 30 to 40 ps of each other at SS. The misses came from
three places:

- the SE pins (about 2,000): each needs 110 ps of hold at FF against the
  -100 ps budget of ``scan_en``, and repair put a buffer on every leaf;
- the landing registers of the chain and return pins (about 100): with 5% OCV
  on a 270 ps clock path they need about 145 ps of hold at FF, and a buffer
  chain that long costs 2.6 times as much at SS, which broke setup
  (tile-09: hold met, setup -72 ps);
- ``scan_in`` to the first SI of each chain, where no delay fits both the
  650 ps func budget and the -100 ps minimum.

The clock gates were clocked about 160 ps ahead of the registers, so their SE
pins missed setup by 120 ps behind the register tree.

Fixes
-----

- The clock gates' SE pins take ``scan_en`` from the port buffer, and the
  registers' SE pins hang on a BUFx12f trunk behind two delay cells.
- The landing registers are clocked from a short buffer chain off the clock
  port, about 25 to 30 ps before the mean, which gives them hold margin
  without delay cells in their data paths.
- Hold repair runs twice, with buffers only.
- ``scan_in`` keeps a flow-only setup false path, because the SI pins are
  deselected in func mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - hold WNS (ps)
     - insertion at SS (ps)
     - skew SS / FF (ps)
   * - tile-08
     - clock tree
     - -1.3
     - -63.7
     - 303.8
     - 38.8 / 29.0
   * - tile-09
     - global route
     - -25.9
     - -13.5
     - 277.6
     - 29.7 / 22.9
   * - tile-10
     - final
     - -31.0 (SE pins only)
     - +2.4
     - 274.5
     - 67.2 / 62.6
   * - tile-11
     - global route
     - -15.1 (SE pins only)
     - +14.4
     - 281.9
     - 36.8 / 47.6

Run tile-10 routed with 0 router violations at 57.7% utilization, 32,023
cells and 19.3% SLVT. Its flow figures count the SE pins, which sign-off holds
by case analysis. In the whole sign-off run of tile-10 (``signoff run
signoff/qrd_tile.toml``):

- passed: lock, design, bench, coverage (100% of lines and branches), mutants
  (86.7%, 95%), size, placement, macros, routing, antenna, power (4.09 mW),
  DRC (0 markers) and LVS;
- failed: func setup from ``scan_in`` to the first SI (-224.3 ps at SS, under
  the old 650 ps budget), 11 landing registers by up to 14.6 ps at SS, clock
  slew at the landing registers (153.8 ps at TT against 60), port skew
  (45.5 ps against 44.4), two delay cells with floating supplies (grid, and so
  no IR figure), gatesim on a check of the top's bank wrapper that fired before
  reset, and the RTL comparison (1,166 of 2,608 registers differ, not yet
  diagnosed).

Tile-11 fixed the floating supplies and the net names and was stopped in
detailed routing at the end of the session's time box. The landing registers
still need a small tree of their own to meet the clock slew limit.

Runs tile-12 and tile-13
------------------------

Tile-12 rebuilt the tile from synthesis with two changes:

- Synthesis turns arrays into registers before it starts, one word a register,
  as sign-off's reading of the RTL does (``flow/common/synth_memories.tcl``).
  In tile-10 the arrays had been inferred as memories and merged into wide
  words: the register ``u_rotation_cell.u_rotator_a.direction_q[0][20]`` of
  the netlist is bit 8 of word 1 of the RTL's ``direction_q``, which has 12
  bits a word. The RTL comparison could pair about 1,225 registers with no
  partner, and 1,166 others differed because their inputs came from those.
  After the change the netlist's names follow the RTL's words
  (``x_q[4][16]``), as in sign-off's reading.
- The func-mode scan input budget of 450 ps.

Its clock tree step (4_cts report) missed setup at the landing registers by up
to 50.3 ps at SS, ``chain_in_r[6]`` to ``u_chain_link.r[6]``, with five hold
buffers in a row between the port and the register. The landing registers
were clocked at 304.5 ps (SS) and 152.4 ps (FF), about 25 ps ahead of the
mean, and still needed about 110 ps of hold delay at FF against the -100 ps
minimum budget of the chain and return inputs.

The hop's minimum is therefore split between the two tiles (timing budgets
note): the outputs hold 60 ps after the launching tile's mean clock (minimum
output budget -50 ps), and the inputs need 50 ps (minimum input budget
-40 ps). The sum, -90 ps, is unchanged. Tile-13 reran from synthesis with the
new budgets (the constraints file is an input of synthesis in the flow).
At its clock tree step the worst setup slack is -4.2 ps (on
``return_out_data[30]``, the launch side, which now carries the hold delay)
against -50.3 ps, and the worst hold slack is -6.4 ps, on two SI pins inside
a chain.

Runs tile-14 and tile-15, and the ECO
-------------------------------------

Tile-13's whole sign-off run (``signoff run signoff/qrd_tile.toml``) passed
the RTL comparison (rtl), grid and IR for the first time, and failed:

- setup at SS on the return outputs (-17.4 ps, 22 outputs): the return stage's
  registers are both landing and launch registers, and the buffer chain from
  the clock port put them 22 ps after the mean at SS;
- setup at SS inside the tile (-11.4 ps, ``u_vector_cell.givens_m_q`` to
  ``u_givens.y_q[0][17]``);
- hold at FF from ``scan_in`` to the first SI of chain 1 (-10.5 ps), where hold
  repair stopped (RSZ-0064) because setup on the same path had no room;
- clock slew at TT on 96 landing registers (175.0 ps against 60), all on the
  chain's two edge buffers.

With the hop's minimum split, the landing registers need about 50 ps of hold
delay, which fits their setup, so they went back onto the tile's tree
(tile-14, stopped for tile-15). Tile-15 adds a second setup cycle from
``scan_in`` outside shift mode (with the RTL comparison as proof; timing
budgets note) and a setup margin of 20 ps in repair, and was rebuilt from
synthesis (flow of commit 5ebbcb5). Its whole sign-off run failed only on
setup at SS inside the tile: -6.9 ps on the same ``givens_m_q`` to ``y_q``
path, 6 endpoints. The path's launch register sits behind six of the tree's
balancing buffers and its capture register behind the clock gate of the
Givens engine, 69 ps earlier.

The ECO (``flow/qrd_tile/eco_vt.tcl``, commit d43445e) runs in the final
report stage on the routed database: in a session of its own it extracts the
routed tile, holds ``scan_en`` at 0 as func mode does, and swaps the cells on
register-to-register paths under 15 ps at SS for their SLVT twins; the final
report applies the list. It swapped 26 cells and took that path from -6.9 to
+16.5 ps (hold 7.3 ps at FF in the same session). A first version ran the
extraction in the final report's own session, which reordered the database's
wires: the GDS then lacked 5 wire pieces on M2, and sign-off's LVS failed on
gds/wires. Since the swap keeps every footprint and pin, the routing is
unchanged and the tile's Liberty views came out identical.

Whole sign-off run of tile-15 with the ECO (``build/signoff/qrd_tile``,
commit d43445e): SIGNOFF OPEN, 27 checks pass, open only ``record`` (no row
in runs/signoff.csv yet). Figures: setup +16.5 ps at SS, hold +8.9 ps at FF,
clock latency 263.5 ps at SS, skew 41.0 ps, port skew 17.7 ps, clock slew
26.9 ps, IR drop 0.34%, power 4.22 mW, 57.4% utilization, 31,704 cells,
0 DRC markers, LVS pass, 0 router violations.
