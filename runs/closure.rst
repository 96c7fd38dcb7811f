Closure after the first full pass
=================================

The first full ``make signoff`` (commit 3788e64, runs tile-16 and top-15) left
the tile signed off and the top open on hold, one M4 conflict, global-route
overflow, thin clock margins and flat timing. This record takes each class in
turn: what was read, the cause found, the fix, and the run that judged it.
Runs named here are listed in ``runs/runs.csv``. Scratch sessions that only
read a database and change nothing are named by the database they read.

Tile outline
------------

The locked limits now carry the tile's outline: ``die_area_um2`` at most
7,942 um2, 60% of tile-16's counted cell area over the core. The tile's own
outline goal (8,308.6 um2) left the configuration. The floorplan went from
212 x 42 to 207 x 41 steps of the 0.432 and 2.16 um grid, 89.424 x 88.56 um
(7,919.4 um2, core 7,539.6 um2). The pin script placed every chain and return
pin at the same offsets as before (west and east edges from 2.16 um up, bank
port and clock on the south edge); the top's floorplan script re-derived the
row (745.632 um), the channels (4.32 um), the strip (43.2 um) and the die
(762.912 x 136.08 um, from 780.192 x 138.24 um) from the new abstract.

.. list-table:: Tile before and after (sign-off figures)
   :header-rows: 1

   * - figure
     - tile-16 (make signoff, 3788e64)
     - tile-17 (bf80863's tile files, sign-off without --record)
   * - die
     - 91.584 x 90.72 um, 8,308.5 um2
     - 89.424 x 88.56 um, 7,919.4 um2
   * - counted cell area
     - 4,503 um2 (57.3%)
     - 4,506.5 um2 (59.8% of the core)
   * - setup at SS / hold at FF
     - +3.1 ps (after 19 SLVT swaps) / +8.9 ps
     - +9.9 ps (no swap needed) / +8.1 ps
   * - verdict
     - SIGNOFF PASS, 27 checks
     - 27 checks pass; ``record`` fails only because ``runs/signoff.csv``
       still held tile-16's area figures, which ``make signoff`` records anew

The smaller tile closed with more setup margin than tile-16, not less: its
routed register-to-register setup at SS read +18.0 ps before the ECO, above
the ECO's 15 ps trigger, so no cell was swapped.

Hold at FF (class 1)
--------------------

Diagnosis. Top-15's repair after global routing reported +6.2 ps of hold at
FF; sign-off found -3.3 ps on five endpoints. The routed database of top-15
was loaded into the flow's own session (the flow's libraries, the flow's
constraints, the same derates) three times, with three sets of parasitics:

.. list-table:: The five endpoints at FF, hold slack in ps
   :header-rows: 1

   * - endpoint
     - global-route estimate (5_1_grt.odb)
     - sign-off's SPEF read into the flow's session
     - sign-off
   * - u_ingest.g_square[1].u_square.high_high[8]/SI
     - +19.6
     - -3.30
     - -3.3
   * - u_bank3.u_ram/wdata_in[23]
     - +30.3
     - -2.05
     - -2.0
   * - u_bank3.u_ram/wdata_in[49]
     -
     - -1.64
     - -1.6
   * - u_score.read_norm[20]/SI
     - +21.6
     - -0.94
     - -0.9
   * - u_score.read_weight[11]/SI
     - +22.4
     - -0.17
     - -0.2

With sign-off's parasitics the flow's session gives sign-off's slacks to
0.01 ps, so libraries, constraints, derates and the bank's typical-view derate
agree; the whole gap is the parasitics. On the worst path the estimate put the
launching branch (clock_logic4, 278.2 ps at the flop) 26.7 ps later than the
extracted layout (251.5 ps) and the capturing branch (clock_logic3) 7.0 ps
later, stage by stage along the trunk (clock_repeater_4 to clock_trunk2_4 on
M4 in the layout, estimated otherwise). Each of the five is a hop between
two logic branches of the top's clock tree, which the estimate's error moves
against each other.

The trunk's layers. The routed trunk nets of top-15 (``6_final.odb``, read
wire by wire) ran on whatever layers the router chose:

.. list-table:: Routed length by layer, top-15 (um)
   :header-rows: 1

   * - net
     - vias
     - layers
   * - clock_repeater_0_net
     - 16
     - M4 18.1, M6 78.4
   * - clock_repeater_4_net
     - 38
     - M4 95.2
   * - clock_trunk4_0_net
     - 37
     - M4 76.5, M6 116.2
   * - clock_trunk4_4_net
     - 85
     - M4 192.2
   * - clock_trunk2_0_net to clock_trunk2_6_net
     - 42 to 83
     - M4 80 to 145, M5 20 to 50, M6 0 to 38, M7 0 to 19

M4 has 1.7 times M6's resistance per um, so mirror-image branches of the
H-tree came out tens of ps apart: tile pins within 8.6 ps at the tree step
(placement estimate) spread from 198.6 to 238.6 ps at SS once routed. From
top-16 on, clock nets route from M5 up (``MIN_CLK_ROUTING_LAYER = M5``):
across on M6, up and down on M5 or M7, which is also the layer that the tree
step's estimate assumes (``set_wire_rc -clock -layer M5``).

Hold buffers of top-15, by ``scripts/hold_buffers.py`` on its final database
(2,912 cells named hold*, in 2,593 chains; a chain is counted once per pin
that it feeds):

.. list-table::
   :header-rows: 1

   * - endpoint kind
     - buffers
   * - register SI
     - 2,152
   * - gate input
     - 758
   * - register D
     - 135
   * - bank wen_in, wmask_in
     - 3

.. list-table::
   :header-rows: 1

   * - cause (clock leaves of the two registers)
     - buffers
   * - other leaf of the same logic branch
     - 1,533
   * - same leaf
     - 481
   * - driven by a port
     - 354
   * - captured by a gate (no clock pin)
     - 344
   * - launched by a gate
     - 203
   * - other logic branch
     - 133

Most serve shift hops between two leaves. The chains were stitched by place
before the tree existed; from top-16 on, ``cts_post.tcl`` stitches the top's
four chains again leaf by leaf once the tree is final (same flops in each
chain, same input and output ports). Hops between leaves: 3,674 to 851 when
the restitch was run on top-15's tree, 3,618 to 848 in top-16.

Attempts at the last misses, in order:

1. A routing ECO on the routed top (extraction, trunk balance and hold
   buffers, then ``global_route -start_incremental`` / ``-end_incremental``
   and ``detailed_route``), tried on top-15's ``5_3_fillcell.odb``: the
   detailed router took every net again from its guides, counted 1.68 million
   markers in its first pass, and crashed (exit 139). Abandoned; no routing ECO
   is in the flow.
2. A Vt ECO in the final stage (``eco_hold.tcl``, sourced by
   ``final_rc.tcl``): an analysis session extracts ``6_1_fill.odb`` with the
   kit's cut resistances, reads the SPEF at both corners, and swaps each cell
   on the data path of a hold check under 3 ps at FF to its next slower Vt
   (SLVT to LVT, LVT to RVT) while the setup through it stays above 12 ps;
   the footprint and pins stay, so the routing stands. On top-15's database it
   read setup +21.0 ps and hold -3.3 ps at FF before (sign-off's figures) and
   +16.3 ps and +2.2 ps after 10 swaps (with a 2 ps trigger).
3. Input hold after global routing (``grt_post.tcl``). Top-16's first global
   route left ``u_ingest.land_tvalid`` at -32.6 ps at SS and -31.2 ps at FF:
   its input delay counts from the reference register's early clock and the
   landing register takes it on its late clock, so OCV on two clock paths of
   about 480 ps comes on top of their skew, and the repair (RSZ-0064) left it
   though setup had 138 ps to spare. The hook buffers each register input fed
   from a port that is short of the hold margin at FF or SS, while its setup
   keeps 60 ps. Top-16 (second start, from global routing): 3 buffers in 3
   rounds, no input below zero; worst input hold +3.3 ps at FF
   (``u_ingest.land_data[126]``, kept from more buffers by its setup).

M4 conflict (class 2)
---------------------

Sign-off's routing check and the deck both found one M4 spacing and
end-of-line conflict in top-15 between VSS and net7918 at (232.012,
11.898) um. Read from the databases: the VSS shape is the M4 landing of a
via stack from the M2 follow-pin to a core M5 strap (x 231.900 to 232.020, y
11.857 to 11.903 um); net7918's M4 wire starts at x 232.089, y 11.904, i.e.
0.069 um east of it and 1 nm above its top edge. Both shapes are already in
``5_2_route.odb``, the detailed router's own output, whose last pass counted
no marker; nothing after the router (fillers, the final stage) added or moved
either. The conflict is therefore a case that the router's own check misses
at a power via stack, not a late edit. No fix is in the flow for it yet; the
new layout of top-16 is judged by both checks again.

Global-route overflow (class 3)
-------------------------------

Top-15's 38 overflowing gcells (M6 26, M4 10, M2 1, M5 1) all lay over the
banks, in x 173.85 to 182.40 um (bank 1) and one at 277.6 um: at y 3.99,
16.53 and 34.77 um, with capacities of 1 where a core M6 strap pair (0.672 um
with its gap) filled the gcell row, and at the banks' top edge. The banks
block M1 to M4, so a net that crosses a bank does so on M6. M6 as a whole was
16.4% used, and the detailed router routed those gcells without a marker.
From top-16 on, the global router counts 10% of M6 as held back instead of the
platform's 25%, since the straps already take their own tracks out.
Top-16's global route, with the clock nets also on M6 now: overflow 0 on
every layer (M6 15.2% used), in both starts, and 0 again in top-16c. The
clean ``make signoff`` of bf80863, whose placement differed (its tile views
carried the derated checks from the start), ended its first global route with
154 (M6 80, M4 73, M5 1), again over bank 1's top edge (x 172 to 178 um, y
34.77 to 35.34 um, capacity 1): the adjustment does not hold for every
placement, and the class stays open.

Clock margins (class 4)
-----------------------

Top-15: array skew 99.2 ps at SS (limit 100), tile pins 198.6 to 238.6 ps,
port skew 43.7 ps (limit 44.4). The clock layer range alone did not balance
the routed trunk: in top-16 the trunk nets ran on M6 but for
clock_trunk2_2's, which ran 95 um on M4 (its global-route guides had 24 pieces
on M4, against MIN_CLK_ROUTING_LAYER = M5), and the
west half came out late: tile pins 172.9 to 223.4 ps at SS and 115.9 to
159.6 ps at FF on the extraction. The hold ECO therefore balances the four
subtrees at FF by Vt before its data-path swaps (``eco_hold.tcl``).

Why that one net left the clock layers is not found. It is a clock net
(signal type CLOCK, no non-default rule, six clock-buffer loads like its
mirror clock_trunk2_4's). The guess that an incremental route after a repair,
for a net whose pins a legalization had moved, routed it on the signal layers
was tried in top-17: every clock buffer held in place (FIRM) once the tree was
built, the run taken again from the tree step and stopped after global
routing. Its guides still had 24 pieces on M4, as in top-16, so the guess is
refuted and the change was not kept.

.. list-table:: Clock figures, top-15 against top-16b
   :header-rows: 1

   * - figure
     - top-15 (make signoff, 3788e64)
     - top-16b
   * - tile pins at SS (own check)
     - 198.6 to 238.6 ps
     - 232.8 to 245.9 ps
   * - tile pins at FF (own check)
     - 139.9 to 170.9 ps
     - 140.6 to 167.2 ps
   * - array skew at SS / FF (own check)
     - 99.2 / 91.4 ps
     - 95.5 / 88.9 ps
   * - port skew (sign-off)
     - 43.7 ps
     - 23.5 ps
   * - clock slew (sign-off)
     - 31.7 ps
     - 36.0 ps

The trunk is now 0.9 ps over the specification's 245 ps from the root to a
tile pin, since the balance slows the early half. Array skew keeps 4.5 ps to
its limit.

Flat timing (class 5)
---------------------

Top-15's differences, grouped (flat minus views, ps; flat is worse where
negative):

.. list-table::
   :header-rows: 1

   * - group
     - SS setup, before
     - SS setup, views with derated checks
     - FF hold, before
     - FF hold, views with derated checks
   * - registers (14,784)
     - -5.8 to 0.0
     - same
     - -7.3 to 0.1
     - same
   * - ports (112)
     - -16.8 to 0.2
     - same
     - -9.2 to 13.0
     - same
   * - bank_rdata (512)
     - -15.0 to -12.7
     - 8.0 to 10.3
     - -6.0 to -4.1
     - 8.5 to 10.4
   * - chain_in_y (252)
     - -36.1 to -29.0
     - 1.8 to 6.3
     - -22.5 to -17.6
     - -0.5 to 2.2
   * - chain_in_r (133)
     - -39.9 to -31.6
     - 3.0 to 6.4
     - 2.7 to 19.7
     - 25.1 to 40.6
   * - chain_in_cmd (51)
     - -56.4 to -15.8
     - -18.4 to 22.5
     - -22.7 to -3.3
     - -0.8 to 18.3
   * - return_in_data (288)
     - -47.7 to -28.2
     - -11.7 to 8.2
     - -22.1 to -8.3
     - -0.5 to 12.8
   * - core_rst_n (8)
     - -71.7 to -52.6
     - -25.7 to -7.5
     - 0.0 to 10.3
     - 22.9 to 33.2
   * - scan_in (16)
     - -160.7 to -35.5
     - -123.8 to 2.4
     - -9.9 to 38.7
     - 11.3 to 59.2

Causes found:

- OpenSTA's ``write_timing_model`` moves the constraints' derating factors
  aside while it builds the model (``MakeTimingModel::saveSdc``, OpenSTA
  source), so a check arc at an input pin is the nominal data delay against
  the nominal clock insertion. The top derates the view's delay arcs but not
  its checks, while flat timing derates every cell and net inside: about 5%
  of data path plus internal insertion (about 260 ps at SS). ``write_views.tcl``
  now adds to each input's setup and hold values (rise and fall apart) the
  difference between that input's slack with the derates and without them in
  the view's own session. Views of tile-16 written so were compared against
  top-15's flat timing (the table's second and fourth columns).
- ``u_tile4/scan_in[1]``: the top's net from the scan_in[9] port buffer to the
  tile pin had a slew of 866.6 ps (the flow's extraction), far past the view's
  tables, and the tile's first cell (a hold buffer) took 439 ps where the view
  read 288 ps of wire and a 93.3 ps check. The tile's views carry no slew limit
  on their inputs, so the top's repair never saw it. The top's constraints
  now hold every pin to the libraries' 320 ps (``set_max_transition``).

Left open: the hold checks of chain_in_r and core_rst_n at FF, where the views
are now 23 to 41 ps more pessimistic than flat timing (the views are written
with scan_en free, flat timing of the top is in func mode); bank_rdata 8 to
10.4 ps; ports to 16.8 ps (scan_out[4]). The results of the run below say
where these stand in the new layout.

Results of top-16b
------------------

Top-16b is top-16 again from global routing, with the input-hold hook, and
its final stage with the trunk balance of be0a6ee. Its stages up to the tree
used tile-17's views as written before the derate patch, the stages from
global routing on the patched ones. Sign-off without ``--record``
(``runs/reports/rockling_qrd_signoff.txt``): setup +11.8 ps at SS, hold
+4.0 ps at FF, routing and DRC clean (the only failures were the pending rows
of top-15, under which nothing failed); a run of slack, power, clocks, routing
and ir alone with the pending list of this landing passes all five
(``runs/reports/rockling_qrd_signoff_only.txt``). ``levels`` needs the tile's
own run to have passed on the same GDS, and ``record`` needs a recording run;
both wait for the closing ``make signoff``.

.. list-table:: Hold ECO of top-16b (final stage, extraction with the cut resistances)
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF
   * - after routing
     - +0.7 ps
     - -23.2 ps, 96 endpoints (bank 3's write pins, the staging of bank 2)
   * - trunk balance, 10 Vt swaps
     - +11.8 ps
     - -5.7 ps, 16 endpoints
   * - data paths, 58 Vt swaps
     - +11.8 ps
     - +3.0 ps

The analysis read the same slacks as sign-off: +11.8 ps and +4.0 ps there
(sign-off's hold includes the corners and modes that the analysis's 3 ps
trigger did not need to touch).

Hold buffers of top-16b (``report-hold-buffers``): 1,482 in 1,252 chains,
against 2,912 in top-15; on SI pins 871 (2,152), on hops between leaves of
one branch 249 (1,533).

Own checks on tile-17 and top-16b: scan shift through every chain, four-state,
pin offsets (0 um over 721 links), channels (4.32 um), tile utilization
(60.2%), SLVT (20.7% and 7.7%), clock insertion and skew at both levels pass;
flat timing fails (736 endpoints). The tile utilization check read the
requirement's 60% as an upper bound until now, so tile-16 at 57.3% passed it;
it now takes 60% at the requirement's precision (59.5 to 60.5%), and fails
tile-16's database (57.3%) and passes tile-17's (60.2%).

Flat timing of top-16b
----------------------

.. list-table:: top-16b against tile-17's views, flat minus views (ps)
   :header-rows: 1

   * - group
     - SS, first patch
     - SS, launch at the port
     - FF, first patch
     - FF, launch at the port
   * - registers
     - -6.7 to 0.0
     - same
     - -7.7 to 0.2
     - same
   * - ports
     - -12.4 to 0.4
     - same
     - -7.4 to 2.5
     - same
   * - bank_rdata (512)
     - 9.2 to 11.6
     - -3.7 to -1.2
     - 8.9 to 10.9
     - 1.4 to 3.3
   * - chain_in_y (252)
     - 0.9 to 7.1
     - -12.0 to -5.8
     - -0.1 to 3.8
     - -7.6 to -3.7
   * - chain_in_r (133)
     - 4.5 to 6.7
     - -8.4 to -6.1
     - 26.9 to 41.7
     - 19.3 to 34.2
   * - chain_in_cmd (51)
     - -12.0 to 12.8
     - -24.8 to -0.1
     - -0.1 to 16.2
     - -7.6 to 8.6
   * - return_in_data (288)
     - 2.7 to 8.8
     - -10.2 to -4.1
     - 0.5 to 9.3
     - -7.1 to 1.7
   * - core_rst_n (8)
     - -22.6 to 4.7
     - -35.4 to -8.2
     - 35.8 to 50.1
     - 28.2 to 42.5
   * - scan_in (16)
     - -22.6 to 3.3
     - -35.4 to -9.6
     - 12.1 to 25.4
     - 4.5 to 17.8
   * - endpoints over 10 ps
     - 736
     -
     -
     - 259 in all

The first patch took the difference of each input's slack with and without the
derates under the tile's own input budgets, which count from a reference
register's clock, so the late derate of that clock joined the difference:
bank_rdata came out 9 to 12 ps too pessimistic. The views of this landing
launch every input at the clock's edge at the port for the difference alone.
With them the top's sign-off of slack, corners and clocks passes (setup
+15.6 ps at SS, hold +4.0 ps at FF; ``runs/reports/rockling_qrd_signoff_slack.txt``).

Flat timing finds one real miss that sign-off does not see: setup at the tiles'
reset inputs, -4.4 ps at SS at ``u_tile2/core_rst_n`` (from the top's
``tile2_rst_n`` register through the tile's reset distribution), where the
views give +15.9 ps. The views' check arcs are scalars: the arc does not follow
the slew at the pin, and the reset's internal path is long. Open.

Views by input transition
-------------------------

Reading the worst path through ``u_tile2/core_rst_n`` in both designs showed
two causes. The top's ``tile2_rst_n`` register (SDFHx1, QN through an INVx1
and a BUFx3) reaches the tile pin with 104.5 ps of transition at SS, and the
tile's first cells there are a chain of hold buffers, whose delay grows with
it. The view's setup arc (222.3 ps) was taken at an ideal edge; flat timing
needed 251.4 ps. Second, the worst path through a pin read up to 28 ps
different from the slack property of the tile's first cell inside, which the
check used for the flat design (``u_tile1/chain_in_r[0]`` at FF: 139.5 ps on
the path, 167.2 ps on the pin), so the check itself mismeasured the tile pins.

Changes (commit 971c2af):

- Each check arc of the tile's views is a table over the input's transition
  (2 to 320 ps), from the slack at each transition with the derates on.
- The views are written with the clock pin at the transition that the top's
  taps give (16 ps at SS, 11 ps at FF, top-16b) instead of an ideal edge.
- The fast view's clock-to-output arcs take each output's early arrival.
  ``write_timing_model`` writes the late one, which at FF is the wrong side for
  hold: the chain outputs read 6 ps late there.
- Flat timing takes each tile pin's slack from the worst path through it, in
  both designs.

.. list-table:: Tile inputs of top-16b, worst path through each pin, flat minus views (ps)
   :header-rows: 1

   * - pins
     - SS, views of c0d8f86
     - SS, views of 971c2af
     - FF, views of c0d8f86
     - FF, views of 971c2af
   * - bank_rdata (512)
     - -3.7 to -1.2
     - -1.8 to -1.3
     - 1.4 to 3.3
     - 0.3 to 0.8
   * - chain_in_y (252)
     - -12.0 to -5.8
     - -2.3 to -0.5
     - -7.6 to -3.7
     - -0.8 to 0.7
   * - chain_in_r (126)
     - -8.4 to -6.1
     - -1.4 to -0.5
     - -8.3 to -6.8
     - -0.9 to 0.0
   * - chain_in_cmd (51)
     - -24.8 to -6.4
     - -4.1 to -0.6
     - -7.6 to 8.6
     - -0.8 to 2.3
   * - return_in (296)
     - -10.2 to -4.1
     - -1.4 to 1.8
     - -7.1 to 1.7
     - -2.0 to 0.1
   * - core_rst_n (8)
     - -35.5 to -8.2
     - -1.5 to -1.1
     - 2.8 to 17.2
     - -0.1 to 0.4
   * - scan_in (16)
     - -35.4 to -9.6
     - -2.2 to -1.7
     - 4.5 to 17.8
     - 0.4 to 0.8
   * - pins over 10 ps, of 1,268
     - 97
     - 0
     - 16
     - 0

These are scratch sessions on top-16b's routed database with the views of
tile-17 written both ways; the top itself was built against the older views,
so its real miss at ``u_tile2/core_rst_n`` (-4.4 ps flat) now shows in the
views too (-7.7 ps) and the top's repair sees it from the next build on.

The check also covers shift mode now (``shift.sdc``, eight sessions). There the
ICG cells' SE pins follow ``scan_en`` by case analysis, and OpenSTA then passes
no rising clock edge through them, so every register behind a clock gate went
untimed in both designs (3,900 of the top's 6,816 scan inputs). Flat timing
now holds the scan flops' SE pins at 1 instead of the port, and leaves the port
untimed. The tile's views serve both modes with ``scan_en`` free, so in shift
mode they still time inputs that only the functional path reads (bank_rdata,
the chain data); flat timing does not, and the check counts those endpoints
as missing in one design.

Trunk balance at SS (trial, not kept)
-------------------------------------

The hold ECO's trunk balance works at FF, and a slower Vt adds more delay at SS
than at FF, so in top-16b it carried the east half past the latest subtree at
SS (tile pins from 223.4 to 232.4 ps in the ECO's own measure, 245.9 ps in
``check-clock-top``, over the plan's 245 ps). A trial on top-16b's
``6_1_fill.odb`` kept every subtree within 1 ps, then 5 ps, of the latest one
at SS: the trunk stayed under 225.6 ps, but bank 3's write data from ingest
stage 3 (launched from the east half's logic branch, captured at the bank on
the west half's bank branch) ended at -0.7 ps of hold at FF with every cell on
its path already at RVT. Hold decides, so the limit was not kept, and the
trunk budget stays open.

Closing runs
------------

Two ``make signoff`` runs from an empty build folder, each on a clean checkout:
commit c0d8f86 (tile-18 and top-18, 21:07 to 23:37 UTC) and commit 971c2af
(tile-19 and top-19, 22:11 to 00:52 UTC, the release run). Both give SIGNOFF
PASS for ``qrd_tile`` and ``rockling_qrd``. The tile came out identical in
both (and identical to tile-17), since its files did not change; the top
differs because the tile's views did.

.. list-table:: Closing figures (sign-off unless marked)
   :header-rows: 1

   * - figure
     - top-15 (3788e64)
     - top-18 (c0d8f86)
     - top-19 (971c2af)
   * - verdict
     - FAIL
     - PASS
     - PASS
   * - setup at SS, hold at FF
     - +21.0 ps, -3.3 ps
     - +21.5 ps, +4.8 ps
     - +26.2 ps, +3.2 ps
   * - routing and DRC markers
     - 1 and 1
     - 0 and 0
     - 0 and 0
   * - first global route overflow
     - 38
     - 0
     - 96 (bank 1)
   * - tile pins at SS (check-clock-top)
     - 198.6 to 238.6 ps
     - 205.9 to 220.1 ps
     - 211.5 to 218.5 ps
   * - tile pins at FF
     -
     - 135.7 to 143.0 ps
     - 140.6 to 149.4 ps
   * - array skew at SS and FF (check-clock-top)
     - 99.2 ps, -
     - 92.5 ps, 70.2 ps
     - 99.7 ps, 65.9 ps
   * - port skew (sign-off)
     - 43.7 ps
     - 22.6 ps
     - 29.5 ps
   * - flat timing, endpoints over 10 ps
     - 1,892 (func)
     - 256 (func)
     - func 0 of 32,326; shift see below

In top-19 the trunk needed only two Vt swaps before the hold ECO (tile pins
within 6.5 ps at SS as routed, the FF balance moving tiles 6 and 7 by 6 ps),
and the data-path ECO nine. The array skew of top-19 is set by the top's own
registers, from ``u_ingest.weight_data[77]`` (440.0 ps) to
``u_score.norms[8][24]`` (539.8 ps), both on logic branches of the trunk; the
tiles' flops lie between them. It passes with 0.3 ps to spare at SS, which is
no margin against a later reroute; sign-off's own skew figure is 92.8 ps.

The release run's flat timing check (971c2af's version) found 0 of 16,164 and
0 of 16,162 endpoints over 10 ps in func mode, setup at SS and hold at FF; in
shift mode 544 endpoints were timed in one design only, the registers behind
clock gates that the case on ``scan_en`` left untimed (fixed in 47eedc5, run
again on the same databases below).

Global-route overflow, third attempt
------------------------------------

The overflow of top-19 lies over bank 1 (x 170.64 to 179.0 um): a gcell row at
y 16.53 um where an M6 strap pair leaves 7 tracks and 8 nets cross, and the
row at the bank's top edge (capacity 1). The banks block M1 to M4, so the
horizontal capacity past bank 1 is M6 over the bank plus the band of rows
above it, and the west cluster's traffic to the rest of the strip passes
there. A trial from top-19's synthesis with the band 2.16 um taller (10.8 um,
die 138.24 um high, at 4 threads) ended its global route with no overflow on
any layer, but the input-hold hook then left 128 ingest landing inputs short
of hold (-10.8 ps at FF), because their setup at SS fell under the hook's
floor of 60 ps; the change would need its own run through routing, and is not
adopted in this landing. The item stays open with its three attempts.

Flat timing of the release databases
------------------------------------

The check of 47eedc5 (eight sessions, worst path through each tile pin, the
clock gates open in shift mode) on the databases of the release run took
984 s and passes: 0 of 64,652 endpoints differ by more than 10 ps, none is
timed in one design only. Largest differences: registers +2.6 ps, ports
-6.7 ps (``scan_out[11]``), tile pins -4.0 ps at SS and +2.2 ps at FF. The
report for integration is ``build/handoff/flat_timing/report.txt``; its first
lines are in ``runs/reports/flat_timing_report.txt``.

In shift mode the check reads -0.8 ps of hold at FF at the ingest landing
registers' D pins (``s_axis_tdata[14]`` to ``u_ingest.land_data[14]``), in
both designs, where func mode reads +6.9 ps on the same path. With SE held at
1 the D pins capture nothing, but OpenSTA still times their hold check, which
has no condition in the library; sign-off's hold in shift mode is +3.2 ps.
The cause of the 7.7 ps difference between the modes (the port's reference
clock, which the constraints take before the clock gates are opened) is not
confirmed.

.. list-table:: Flat timing, endpoints over 10 ps
   :header-rows: 1

   * - run and check
     - func, setup SS
     - func, hold FF
     - shift, setup SS
     - shift, hold FF
   * - top-15 (3788e64)
     - 1,892 in both analyses
     -
     - not checked
     - not checked
   * - top-18 (c0d8f86, views and check of c0d8f86)
     - 256 in both
     -
     - not checked
     - not checked
   * - top-19 (971c2af, its own check)
     - 0
     - 0
     - 544 in one design only
     - 544 in one design only
   * - top-19, check of 47eedc5
     - 0
     - 0
     - 0
     - 0

Release bar
-----------

``signoff run --release`` at commit 8eed40c (``signoff/pending`` holding only
the global-route overflow row) on the release run's databases: SIGNOFF PASS
for ``qrd_tile`` (28 passed) and ``rockling_qrd`` (30 passed), with ``record``
comparing the figures against the ``runs/signoff.csv`` of the release run.

Array skew after global routing
-------------------------------

The release run passed ``check-clock-top`` with 0.3 ps to spare at SS: clock
pins from 440.0 ps (``u_ingest.weight_data[77]``) to 539.8 ps
(``u_score.norms[8][24]``), late arrivals of the flat top. Both pins read the
same in the flat top and in the top with the tile's views (mid arrivals 412.8
and 505.6 ps, whose spread is sign-off's 92.8 ps), so the cause lies in the
top's own tree, not in the views.

The tree is balanced on placement estimates with the clock wires at M5's RC.
On top-19's final database that estimate and the SPEF disagree by subtree:

.. list-table:: Mid arrival at SS, top-19 final database
   :header-rows: 1

   * - pin
     - placement estimate
     - global-route estimate (5_1_grt)
     - routed (SPEF)
   * - ``u_ingest.weight_data[77]/CLK`` (early leaf with one leaf buffer)
     - 441.4 ps
     - 433.0 ps
     - 412.8 ps
   * - ``u_score.norms[8][24]/CLK`` (gated norm leaf)
     - 499.9 ps
     - 518.6 ps
     - 505.6 ps
   * - spread of the pair
     - 58.5 ps
     - 85.6 ps
     - 92.8 ps

The routed trunk runs on M6 and M7 and is about 20 ps faster than its M5
estimate, which moves every clock pin alike. Below the score unit's clock
gate the routed nets are longer than their estimate (``clkbuf_4_3__f_u_score.norm_clk``
drives 25.4 fF routed against 16.5 fF estimated, and its leaf buffer sees
50 ps of input slew instead of 34 ps), so the gated norm leaves lose about
26 ps against the rest. The tree step's early-leaf rounds therefore stopped
at a spread that routing widened by 34 ps.

Fix: once the design is routed globally, ``grt_post.tcl`` measures the mid
arrivals on the global-route estimate and gives each leaf net whose earliest
register is more than 70 ps ahead of the latest register or tile flop one
more buffer, for up to three rounds, each followed by an incremental global
route; timing is then repaired again with the flow's margins. The latest pin
is measured over every register, not only the tiles' flops, because the
gated leaves end up the latest.

Trial on top-19's tree (``4_cts.odb`` of the release run, global routing
only, 8 threads)::

    [INFO FLW-0954] Round 0: clock pins at 433.0 to 524.1 ps (SS), 122 leaf nets early.
    [INFO FLW-0954] Round 1: clock pins at 450.0 to 524.1 ps (SS), 19 leaf nets early.
    [INFO FLW-0954] Round 2: clock pins at 454.1 to 524.1 ps (SS), 0 leaf nets early.
    [INFO FLW-0955] 141 leaf buffers after global routing in 2 rounds.

The repair after it found 24 endpoints under the 30 ps setup margin (worst
+9.6 ps, +24.8 ps after it) and inserted 38 hold buffers; the first global
route's overflow is unchanged (96), since the step comes after it.

The trial was taken on through detailed routing and the final stage (run
top-20a, the flow of commit 4adbe2c from top-19's tree): 0 router violations,
and the final stage's own measure before its hold ECO read setup +27.6 ps at
SS and hold +1.8 ps at FF (+3.0 ps after 16 Vt swaps). ``check-clock-top`` on
its final database with the release run's tile:

.. list-table:: Array clock, top-19 against top-20a (``check-clock-top``)
   :header-rows: 1

   * - figure
     - top-19
     - top-20a
   * - clock pins at SS
     - 440.0 to 539.8 ps
     - 455.3 to 539.1 ps
   * - array skew at SS / FF
     - 99.7 / 65.9 ps
     - 83.8 / 63.3 ps
   * - earliest pin at SS
     - ``u_ingest.weight_data[77]``
     - ``u_bank5.u_ram/rclk``
   * - tile pins at SS
     - 211.5 to 218.5 ps
     - 211.5 to 218.5 ps

The earliest pin is now a bank's read clock, which the tree places 30 ps
ahead of its tile's flops on purpose, so the next 15 ps of margin would have
to come from the banks' branches or the gated norm leaves.

Flat timing of top-20a (``check-flat-timing`` of commit d93bded, with the
release run's tile): PASS, 64,652 endpoints within 10 ps in func and shift
mode at SS setup and FF hold. The shift-mode hold at the ingest landing
registers' D pins, -0.8 ps in top-19, reads +3.0 ps flat and +2.2 ps with
the views::

    flat_timing flat shift fast: hold, worst slack 3.0 ps over the whole design at u_ingest.land_data[118]$_DFF_P_/D, 23090 endpoints
    flat_timing func hold FF: 16162 endpoints compared, 6928 unconstrained in both, worst slack flat 8.57 ps, model 7.92 ps, 0 differ by more than 10 ps, 0 timed in one design only
    PASS flat_timing: 64652 endpoints agree within 10 ps in func and shift mode at SS setup and FF hold

Release run of 4adbe2c
----------------------

``make signoff`` of commit 4adbe2c from an empty build folder on a clean
checkout (runs tile-20 and top-20, 03:27 to 05:46 UTC). The run was started
with ``SIGNOFF_RUN_FLAGS="--record --release"``, which the ``signoff`` command
refuses in one run ("CI and releases compare figures with the record; write
it in a run of your own"), so both sign-off steps exited 2 at once. Every
other step passed, the own checks, flat timing and ``make handoff`` included.
The command was then run on the same build folder at the same commit, with
``--record`` and then with ``--release``, and gives SIGNOFF PASS at both
levels in both. ``make signoff`` runs the two passes in that order since
commit bf4692d.

The tile came out identical to tile-19 (the same netlist and views), so the
top repeats trial top-20a exactly. Against the release run of 971c2af:

.. list-table:: Top, top-19 against top-20 (sign-off unless marked)
   :header-rows: 1

   * - figure
     - top-19
     - top-20
   * - setup at SS, hold at FF
     - +26.2 ps, +3.2 ps
     - +22.6 ps, +8.4 ps
   * - clock skew, port skew, clock slew
     - 92.8, 29.5, 50.5 ps
     - 76.7, 26.7, 27.2 ps
   * - array skew at SS / FF (``check-clock-top``)
     - 99.7 / 65.9 ps
     - 83.8 / 63.3 ps
   * - placed cells, utilization
     - 44,826, 72.2%
     - 45,005, 72.2%
   * - IR drop, power
     - 0.59%, 110.2 mW
     - 0.59%, 110.6 mW
   * - first global-route overflow
     - 96
     - 96
   * - flat timing (``check-flat-timing``)
     - failed in the run (old check); 0 of 64,652 over 10 ps rerun
     - 0 of 64,652 over 10 ps in the run

Clock-to-output arcs by load
----------------------------

Release 1.1 measured the top's clock-to-output arcs at the port by load, on
the reading that ``write_timing_model`` leaves the wire inside the block out
of its arcs. Porting the method to the tile showed that reading to be half
right. Timed with the tile's views in the top, the arc of
``u_tile1/chain_out_cmd_pivot[0]`` sees 9.94 fF, of which 8.17 fF is the
view's own pin capacitance. ``write_timing_model`` lumps the inside wire into
the output pin's capacitance, which the next level adds to its load, and only
the wire's resistance is left out. Measured tables beside that capacitance
count the wire twice.

First trial, tile views with measured tables and the pin capacitance kept,
timed in the top of top-20 against flat timing of the same databases:

::

  flat_timing func setup SS: tile_pin largest difference +28.9 ps at u_tile1/chain_in_cmd_pivot[0]
  flat_timing func hold FF: tile_pin largest difference -15.7 ps at u_tile3/chain_in_cmd_pivot[0]
  FAIL flat_timing: 60 endpoints differ by more than 10 ps or are missing, of 64652

With the measured pins' capacitance cleared, both levels now write the
measured tables and a zero capacitance on each measured output. The tile's
tables moved against tile-20's views by up to +22.3 ps at SS and +10.4 ps at
FF at the smallest load (1.44 fF), both on ``chain_out_cmd_pivot[0]``, and by
up to 43.6 ps at the largest (92.16 fF). Flat timing of the top-20 databases
against the tile's views:

.. list-table:: Largest flat-minus-view difference, top-20 databases
   :header-rows: 1

   * - analysis
     - group
     - tile-20 views
     - measured views
   * - setup at SS
     - tile pins
     - -4.0 ps
     - -2.5 ps
   * - setup at SS
     - output ports
     - -6.7 ps
     - +4.5 ps
   * - hold at FF
     - tile pins
     - +2.2 ps
     - -2.0 ps
   * - hold at FF
     - output ports
     - +6.2 ps
     - -2.6 ps

Both pass the 10 ps bound over 64,652 endpoints. The top's views of release
1.1 kept the pin capacitance too, up to 37.9 fF on ``scan_out[6]``. With a
10 fF load at the SoC their arcs read up to 59 ps late on the scan outputs and
7.8 ps late on ``ahb_hrdata`` at SS, and at FF up to 56 ps late on the scan
outputs, which is optimistic for the SoC's hold. The top's generator now
clears those pins too. Run again on the measurements of release 1.1's
hand-off, it changes only the 112 output capacitances, and the measuring
steps, now shared with the tile, wrote the slow measurements of top-20 again
byte for byte.

Release run of d91960d
----------------------

``make signoff`` of d91960d ran from an empty build folder on a clean
checkout (runs tile-21 and top-21, 11:47 to 14:22 UTC). ``make signoff`` now
runs the command's passes and the own checks side by side. The tile came out
identical to tile-20 (the same ``6_final.odb`` and netlist byte for byte) and
its recorded sign-off gives SIGNOFF PASS with 27 checks. The tile's new views
moved the top, and the top did not close:

::

  [INFO FLW-0976] Before the hold ECO: setup -3.9 ps at SS, hold -34.2 ps at FF (108 endpoints below zero).
  [INFO FLW-0980] Trunk before the Vt balance: tile pins at 220.1, 225.0, 229.7, 230.0, 180.9, 181.4, 172.0, 176.0 ps (slow).
  [INFO FLW-0980] Trunk after 10 Vt swaps on the trunk: tile pins at 243.0, 248.1, 229.6, 229.9, 229.1, 229.6, 218.9, 222.8 ps (slow).
  [INFO FLW-0978] Hold ECO: 36 swaps, 22 endpoints left under the 3.0 ps margin; setup -15.0 ps at SS, hold -7.7 ps at FF (15 endpoints below zero).

Up to global routing top-21 repeats top-20 closely. The tree step put every
tile pin at 219.2 to 227.7 ps (top-20: 219.2 to 227.8 ps), the post-route
leaf step added 77 buffers (141), and the first global route ended with no
overflow (96). After detailed routing the trunk split in two halves. Every
trunk buffer sits where it sat in top-20, and every trunk segment has the
same length on the same layers (94.0 um of M6 for ``clock_repeater_0_net``,
92.4 um for ``clock_repeater_4_net``). What changed is the wiring beside them:

.. list-table:: Trunk nets in the final SPEF (total capacitance)
   :header-rows: 1

   * - net
     - top-20
     - top-21
   * - ``clock_repeater_0_net`` (west half)
     - 13.8 fF
     - 26.5 fF
   * - ``clock_repeater_4_net`` (east half)
     - 18.8 fF
     - 9.7 fF
   * - ``clock_trunk4_0_net``
     - 39.6 fF
     - 41.3 fF
   * - ``clock_trunk4_4_net``
     - 27.6 fF
     - 22.6 fF

The west half came out 39 to 58 ps later than the east. The final stage's Vt
balance of the trunk brought the halves within 29 ps, but left ``u_tile1``'s
pin at 261.4 ps against the 245 ps budget (``check-clock-top`` at SS) and the
timing short. Flat timing of top-21 reads a worst setup slack of -15.0 ps at SS
(``u_score.scan_index[0]`` to ``u_score.read_norm[30]``)
and a worst hold slack of -7.7 ps at FF (bank write data from the ingest).
The top's sign-off passes were stopped once these figures were known, to free
the machine for the fix below, so the top has no sign-off record from this
run. Every own check of the run passed, flat timing included (64,652
endpoints within 5.1 ps with the measured tile views), as did ``make
handoff`` and ``check-views-negative``. ``check-clock-top`` passed only
because it printed the tile pins without holding them to their budget; it
does so now and fails on top-21.

Trunk spacing rule (trial top-21a)
----------------------------------

Every trunk segment (``clock_root_net``, ``clock_repeater_*_net`` and
``clock_trunk*_net``, 9 nets) is now routed under a non-default rule with
twice the minimum spacing on M5 to M7, so that no signal wire takes the track
next to it. Trial top-21a ran global routing to the end from top-21's
``4_cts.odb`` with the rule, at the flow's 8 threads.

.. list-table:: Trunk after detailed routing
   :header-rows: 1

   * - figure
     - top-20
     - top-21
     - top-21a
   * - ``clock_repeater_0_net``, ``clock_repeater_4_net``
     - 13.8, 18.8 fF
     - 26.5, 9.7 fF
     - 13.6, 9.8 fF
   * - ``clock_trunk4_0_net``, ``clock_trunk4_4_net``
     - 39.6, 27.6 fF
     - 41.3, 22.6 fF
     - 25.8, 20.0 fF
   * - tile pins before the final Vt balance (SS)
     - 186.6 to 204.6 ps
     - 172.0 to 230.0 ps
     - 171.8 to 191.4 ps
   * - tile pins after it (SS)
     - 200.7 to 207.1 ps
     - 218.9 to 248.1 ps
     - 189.1 to 205.0 ps
   * - final report: setup at SS, hold at FF
     - +27.6, +3.1 ps
     - -15.0, -12.6 ps
     - +25.4, +7.2 ps
   * - first global-route overflow
     - 96
     - 0
     - 0

The rule takes one track on each side of every trunk segment, and the
first global route still ends without overflow. The trunk is not symmetric
yet (the west half about 15 ps later before the Vt balance), but inside what
the final stage's balance absorbs with 4 swaps.

The ``signoff`` command on the trial's build folder (without ``--record``, and
without the locked limits beside it, so ``lock`` was not compared) gives
SIGNOFF PASS with 29 checks (``runs/reports/rockling_qrd_signoff_top21a.txt``):

::

  setup_slack_ns=0.02536 hold_slack_ns=0.007104 clock_skew_ns=0.0798 port_skew_ns=0.0207
  clock_slew_ps=34.6 ir_drop_pct=0.69 power_mw=110.17 placed_cells=44799 drc_violations=0

``check-clock-top`` at 6eefd23 passes on it: array skew 85.3 ps at SS and
61.1 ps at FF, tile pins at most 216.6 ps (``u_tile5``). Flat timing passes
with every endpoint within 4.0 ps. The top's flow of fd05632 from an empty
top folder, on tile-21's views, then reproduced the trial exactly:
``4_cts.odb`` equals top-21's, and ``5_1_grt.odb``, ``5_2_route.odb``,
``6_final.odb`` and ``6_final.v`` equal top-21a's byte for byte, as does
``6_final.spef`` apart from its date line. The release run of 5c564b7 (below)
built the same top once more from an empty build folder.

Release run of 5c564b7 (release 1.2)
------------------------------------

``make signoff`` of 5c564b7 ran from an empty build folder on a clean
checkout (runs tile-22 and top-22, 16:31 to 19:31 UTC, the tile at 6 threads
and the top at 8). The tile's ``6_final.odb`` is equal to tile-20's and
tile-21's byte for byte, and the top's ``3_place.odb``, ``4_cts.odb`` and
``5_1_grt.odb`` are equal to those of the flow of fd05632 from an empty top
folder, and its ``6_final.odb`` and ``6_final.v`` to trial top-21a's. The
first global route ends with 0 overflow. Every step of the run exits 0
(``runs/reports/make_signoff_steps.txt``): both levels give SIGNOFF PASS with
``--record`` and with ``--release``, every own check and its negative run
pass, and ``make handoff`` and ``check-views-negative`` pass.

.. list-table:: Top, top-20 (release 1.1) against top-22 (release 1.2), sign-off unless marked
   :header-rows: 1

   * - figure
     - top-20
     - top-22
   * - setup at SS, hold at FF
     - +22.6 ps, +8.4 ps
     - +25.4 ps, +7.1 ps
   * - clock skew, port skew, clock slew
     - 76.7, 26.7, 27.2 ps
     - 79.8, 20.7, 34.6 ps
   * - array skew at SS / FF (``check-clock-top``)
     - 83.8 / 63.3 ps
     - 85.3 / 61.1 ps
   * - root to tile pin at SS (``check-clock-top``)
     - 211.5 to 218.5 ps
     - 199.3 to 216.6 ps
   * - placed cells, utilization
     - 45,005, 72.2%
     - 44,799, 72.2%
   * - IR drop, power
     - 0.59%, 110.6 mW
     - 0.69%, 110.2 mW
   * - first global-route overflow
     - 96
     - 0
   * - flat timing (``check-flat-timing``), largest difference
     - 0 of 64,652 over 10 ps; 6.7 ps
     - 0 of 64,652 over 10 ps; 4.0 ps

The top moved for two reasons: the tile's views now give the clock-to-output
arcs measured by load (up to 22.3 ps later at SS on ``chain_out_cmd_pivot[0]``
at the smallest load), which moved the top's placement and timing repair,
and the trunk is routed under its spacing rule. The IR drop rose from 0.59% to
0.69% (VSS, 4.83 mV at ``clock_bank4``); the limit is 1.0%. Flat timing in
shift mode reads -0.5 ps of hold at FF at ``u_ingest.land_data[127]``'s D pin
in the flat design and -0.1 ps against the views, the pin that release 1.0
showed at -0.8 ps. With SE held at 1 the flop captures nothing there, but
the cell's hold check has no condition. The check compares the two designs
and does not judge slack; sign-off reads +7.1 ps at the same pin in shift mode
at FF. Why the flat session and sign-off differ there has not been traced.

Shift-mode reference of the flat check
--------------------------------------

In the release run of 5c564b7 the flat check read -0.5 ps of hold at FF in
shift mode at ``u_ingest.land_data[127]``'s D pin (from ``s_axis_tdata[127]``),
and -0.1 ps against the views, where sign-off reads +7.1 ps at the same pin
and mode. A path report at that pin in the views' session showed the input's
reference at ``u_ingest.beat_sum[3]``'s clock pin, 250.8 ps after core_clk,
against sign-off's ``u_ingest.g_square[7].u_square.square[5]`` at 258.0 ps.
The port budgets count from the mean clock arrival of the top's registers,
taken while the constraints are read. The check read the shift constraints
with the case on the ``scan_en`` port and moved it to the scan flops' SE pins
afterwards; while the port held it, every clock gate's SE was at 1, OpenSTA
passed no rising edge through the gates, and the registers behind them were
left out of the mean.

Commit 8c067f8 puts the case on the SE pins while the constraints are read.
The views' session then takes its reference at ``u_score.selected[22]``,
258.8 ps, and reads +7.9 ps at that pin. The check also stops if the shift
constraints do not set the case on ``scan_en`` exactly once; with that case
taken out of a scratch copy of the constraints, the views' session at FF
stopped with "FAIL flat_timing: the shift constraints set the case on scan_en
0 times, not once".

``check-flat-timing`` of 8c067f8 on the release 1.2 databases (8 sessions, 4
at a time) passes: 0 of 64,652 endpoints differ by more than 10 ps, shift-mode
hold at FF is +7.08 ps flat and +7.17 ps on the views (the func-mode figures),
and the largest differences are 3.0 ps at registers, 3.7 ps at ports and
2.3 ps at tile pins. ``check-flat-timing-negative``,
``flat-timing-report`` and ``flat-timing-report-negative`` pass with it.
