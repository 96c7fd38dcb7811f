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
(PLACE_DENSITY 0.35 for about 18% of the free area) and keeps a 6 um band west
of each bank to 20% of cells.
