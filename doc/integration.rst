Integration notes
=================

The SoC carries two instances of ``rockling_qrd``, one per carrier. Each is a
hard block with its own core_clk and fab_clk pins, its own resets, one AHB-Lite
slave port, one ingest stream from the channel estimator and one result stream
to the precoder-weight unit.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - level
     - made by
   * - GDS
     - ``qrd_tile``, ``rockling_qrd``
     - ``make`` targets of each level's flow
   * - LEF abstract
     - ``qrd_tile``
     - the tile flow, from the final database
   * - Liberty, SS and FF
     - ``qrd_tile``
     - the tile flow, one corner a session, from an SDC without driving cells or port loads
   * - netlist, SPEF, SDC
     - both levels
     - the flow and sign-off runs
   * - flat timing report
     - ``rockling_qrd`` with the eight tiles
     - the flat timing script, at SS and FF

Figures that pass through a bank rest on the typical-only Liberty of
``fakeregfile_128x64``, derated by 10%, and are estimates.

Clocks and resets
-----------------

- core_clk: 1.125 GHz at SS, 0.63 V, 100 C. fab_clk: 500 MHz. The two are
  asynchronous and need no phase relation.
- In scan shift both clocks run at 100 MHz with ``scan_en`` high.
- ``core_rst_n`` and ``fab_rst_n`` are asynchronous, active low, and must be
  held low for at least 20 ns. Either may be asserted alone. The AHB master
  that drives the slave port is expected to share ``fab_rst_n``.

Port timing
-----------

Port budgets are counted from the mean clock arrival at the block's own
registers (the tiles' and the banks' clock pins aside), which sign-off takes
as its reference, and the port registers lie within 5% of the period of it.
The block's registers are clocked about the tiles' internal insertion after
the trunk, so the SoC's clock tree treats the core_clk pin like that of any
hardened block with its own tree: it balances its own registers to the
block's insertion, which the block's Liberty view gives at SS and FF. The
figures from the routed top are listed here once it has a whole sign-off run.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external budget (input and output delay)
   * - ``s_axis_*``
     - core_clk
     - 578 ps (65% of the period)
   * - ``m_axis_*``
     - core_clk
     - 355 ps (40%)
   * - ``ahb_*``
     - fab_clk
     - 900 ps (45%)

Every stream input lands in a register, and every stream output and ``irq``
comes from a register. The AHB-Lite outputs are decoded from the registers of
the data phase through a few gates, and ``s_axis_tready`` takes the port's
``s_axis_tvalid`` and ``s_axis_tlast`` through one select into its register.

Software sequence
-----------------

#. Write USERS, then CONTROL.ENABLE = 1. Each write waits in hardware until the
   previous configuration has reached the core.
#. Set IRQ_ENABLE as needed.
#. The estimator sends packets. Each complete packet gives one result on the
   result stream and a DONE event. SELECTED_0 and SELECTED_1 hold the indices
   of the last done event.
#. Clear IRQ_STATUS bits by writing ones.

A malformed packet gives PACKET_ERROR instead of a result.

Power
-----

The block's supply pins are on M9 at the top and on M6 at each tile. The static
IR-drop limit of 2% a rail is shared out as 1.0% inside the tile and 1.0% at the
top, so the SoC grid must deliver the supply at the block's M9 pins within its
own budget. Each bank counts 2.0 mW.
