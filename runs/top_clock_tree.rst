Top clock tree and routing runs
===============================

Runs top-09 to top-12 built the top's clock tree on the placed top and took
it towards routing. All were made against the tile views of tile-09, so their
timing is a trial for the scripts, not a sign-off figure.

Trunk (top-09, top-10)
----------------------

Top-07's untuned trunk (LVT buffers, no repeaters) took about 400 ps from the
root to a tile pin against the 245 ps budget. The trunk is now an H-tree of
SLVT BUFx16f buffers with a repeater half-way from the root to each half's
centre; a tap drives its tile's pin alone, and each logic branch is fed from
the tap's parent and delayed to the tiles' insertion.

- top-09: tiles 0 to 3 at 227 ps, tiles 4 to 7 at 330 ps (SS). The tree
  builder's long-wire repair had buffered one half of the trunk. Taken out
  (top-10) the halves still differed by about 100 ps: a scratch timing report
  showed ``clock_trunk4_4`` driven by ``clock_repeater_0``, an index error in
  the trunk script (the repeaters cover four tiles each, the old root eight).
- top-10 with the index fixed: tile pins at 222.2 to 230.3 ps at SS, logic
  registers at 437.6 to 447.2 ps against the tiles' flops at 440.9 to
  449.1 ps, with 24 delay buffers on the logic branches.

Bank clocks (top-10, top-11)
----------------------------

Top-10 hung each bank's clock pins on the leaf net of the nearest register, as
planned. Hold repair then inserted 5,934 buffers. The hook's own count of hold
misses at FF before repair showed most of them on the banks' inputs
(``wdata_in`` 235, ``wmask_in`` 177, ``waddr_in`` 37), and a timing report
showed the bank clocks about 150 ps after the tile's flops (``u_bank2`` at
595.6 ps at SS against about 445), so every write from a tile needed up to
20 hold buffers to meet the bank's 50 ps hold.

In top-11 each bank has a clock buffer of its own beside its pins, fed from
the trunk next to its tile and delayed to 30 ps ahead of the tile's flops
(411.9 to 428.2 ps at SS). The misses before repair fell to 185 endpoints,
mostly D and SI pins of the top's registers, and repair inserted 2,820 hold
buffers with its 15 ps margin.

Ingest ports and congestion (top-11)
------------------------------------

After the tree, top-11 missed setup by 62.6 ps at ``u_ingest.s_axis_tready``
and by up to 39 ps at the ingest landing registers: the inputs arrive 578 ps
after the mean clock, and OCV on the two clock paths (the reference register
and the capturing one share only the trunk) takes about 45 ps. The post-tree
hook now gives the leaf nets of those registers one more buffer, about 25 ps
at SS, inside the 5% of the period that sign-off allows a port register.

Top-11's global route did not converge: overflow stayed on about 650 gcells
after 15 extra iterations and grew after that, around the banks' west edges
(every bank pin is on that edge, on M4) and in the west half of the strip,
where the placer had packed the top's cells to about 55% in 20 x 10 um bins
while the east half held almost none. Top-12 spreads the placement
(PLACE_DENSITY 0.35 for about 18% of the free area). A 6 um band west of each
bank held to 20% of cells was tried too and dropped: made with the macros or
after the taps, the partial blockage left about 1,000 end caps outside the rows
for the detailed placer (DPL-0004, DPL-0033).

Top-13: the top against the tile's final views
----------------------------------------------

Top-13 rebuilt the top from synthesis against the views of tile-15 with its
ECO. At the clock tree step: tile pins at 224.6 to 231.3 ps at SS (budget
245), the tiles' flops about 478 to 485 ps (the views' insertion midpoint is
now 253.6 ps), the logic branches' registers 474.6 to 487.7 ps with 50 delay
buffers, the bank clocks at 446.5 to 461.5 ps with 88, and 17 leaf nets of
ingest port registers (37 registers) with a late buffer; 2,481 hold buffers.

The placement spread to about 30 to 35% in 20 x 10 um bins from x = 0 to
560 um. Global routing still did not converge: 414 gcells over capacity
after 5 extra iterations, 517 after 25, all within x = 160 to 200 um, and 480
of them horizontal. The nets named there are the score unit's (``u_score``
norms and their comparison logic), whose cells straddle ``u_bank1``. A bank
blocks M1 to M4 over 8.4 x 33.6 um, so only M6 (and the band of about 7 um
above the bank) carries horizontal wires past it.

The flow was then changed step by step to get the top through global routing
with that overflow, each after a stop:

- the first global route ends with its overflow (``-allow_congestion``);
- repair after global routing inserted 90 long-wire buffers, 24 of which found
  no legal site (DPL-0036): the top skips that repair;
- the incremental routes after power recovery stopped on the same overflow
  (GRT-0116): a hook adds ``-allow_congestion`` to every global route of the
  stage;
- antenna repair after the congested route broke the route data that the
  stage reads next (EST-0005): ASAP7 has no antenna rules or diode cell, so
  the top skips it.

The cause, the score unit's logic astride a bank, is not fixed: a region for
that logic between two banks, or more room over the banks, is the next step.

With those changes top-13 routed: detailed routing went from 12,915
violations after the first pass to 0 in four optimization passes (about
35 minutes at 8 threads). Its first whole sign-off run could read no
netlist: the clock tree script names each buffer's output net after the
buffer, and Verilog can't hold a wire and an instance of one name (yosys:
"Cannot add cell clock_bank0 because a signal with the same name was already
created"); the SPEF nodes of those 33 nets read as pins too. The final stage
now renames such nets (``_net``) before it writes the final files.

Whole sign-off run of top-13 after the renaming (``build/signoff/rockling_qrd``):
passes lock, design, bench, coverage, size, placement, macros, grid, routing,
power, parasitics, corners, equiv, rtl, lvs, drc (no judged marker in the 222
of 1,106 windows the deck ran on; 27 minutes), levels, goals, constrained,
exceptions and sdc;
open on slack (setup -139.8 ps at SS on s_axis_tdata[87] to
u_ingest.land_data[87], 132 endpoints; hold -7.4 ps at TT), electrical (137
slews over 320 ps at SS, worst 509.6 ps), clocks (port skew 59.0 ps against
44.4), crossings (141 unlisted), structure (10 constant outputs, 1 unread
input), gatesim (a tile check fires from random start states) and IR (1.90%
VDD, 2.05% VSS at the banks). Own checks on the final databases: pin offsets
0 um over 721 links, channels 4.32 um, tile utilization 57.4%, SLVT 20.4%
(tile) and 7.5% (top), scan shift through the top's own chains, skew across
the array 126.6 ps at SS and 91.6 ps at FF, root to flop 552.2 ps; flat
timing against the tile's models differs at 3,224 of 32,326 endpoints by more
than 10 ps or by a missing endpoint (worst setup at SS -132.6 ps flat, -141.1
with the models; a first try read the final files while they were being
written again and failed).
