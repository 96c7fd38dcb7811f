Top placement runs
==================

Runs top-01 to top-08 took ``rockling_qrd`` to a placed database with the eight
tiles and banks placed by script. Setup is read at SS and hold at FF with the
tile's views from its placed database (ideal clocks), so figures through a
tile or a bank are estimates.

Floorplan (top-01, top-02)
--------------------------

Rows, taps and endcaps first landed in the 4.32 um channels (``ODB-0303``,
4,024 rows cut). A row halo of half a channel left none there. The scan swap
stopped on the banks (``FLW-0901 u_bank0.u_ram is a fakeregfile_128x64, which
has no scan twin``) and now skips blocks.

Constraints (top-03 to top-06)
------------------------------

With the project's SDC the placed top missed by up to 254 ps on
``scan_out[8..15]``: chains 8 to 15 leave ``u_tile4`` to ``u_tile7`` and cross
about 700 um to the pins in the west cluster, against a 300 ps func-mode
budget. With the real tile views (top-06) the worst paths were:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - path
     - cause
   * - -113.1
     - ``scan_en`` to the SE pins of the ingest staging
     - a 6,580-load enable timed at 888.8 ps in the flow's mode only
   * - -93.1
     - ``s_axis_tlast`` to ``s_axis_tready``
     - five gate levels after the 578 ps input delay
   * - -57.7
     - ``u_score.read_weight`` to ``u_score.partial``
     - a 16 x 6 multiply in one cycle

28 inputs of tiles 1 to 7 (``chain_in_cmd_start``, ``chain_in_cmd_skip``)
were unconstrained, because the neighbour ties the matching outputs low.

Fixes and run top-08
--------------------

- RTL: the ready flop takes one of three values made from registers, selected
  by the port's tvalid and tlast, and the score multiplier works on 3-bit norm
  slices with one more adder stage (one cycle more a user).
- Constraints: the flow bounds ``scan_en`` to 5 ns and drops its hold, the
  func-mode scan budget is 100 ps, and the tied tile inputs are constants by
  case analysis.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
     - SLVT
   * - top-06
     - -113.1
     - -26,866
     - -5.6
     - 41,149
     - 9.2%
   * - top-08
     - +18.4
     - 0
     - -7.6
     - 40,941
     - 6.0%

Utilization of top-08 is 73.2% with the macros and 17.7% for the standard
cells in the free area.

Clock tree trial (top-07)
-------------------------

An untuned trunk on top-06 gave about 400 ps from the root to a tile pin
against the 245 ps budget, because each trunk segment cost 70 to 128 ps, and
bank clock pins arrived at about 717 ps. The trunk needs stronger repeaters
and the logic branches a set delay. Not done yet.
