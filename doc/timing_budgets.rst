Timing budgets
==============

Every port of both levels is timed against the mean clock arrival at the
registers of the level being timed, not against its clock pin. An input delay
is the time that the outside takes before the pin, and an output delay is the
time that the outside takes after the pin, including the capturing register's
setup and its clock offset from the block's mean. The tile's numbers therefore do not
depend on its insertion delay, only on how far apart the registers of the array
are clocked.

The locked limits give the top's stream and AHB-Lite budgets in func mode. The
budgets below are the rest. They stand in each level's sign-off configuration
and in the constraints of each level (in ps and fF, as ASAP7's Liberty is).

Figures that pass through a bank rest on the typical-only Liberty of
``fakeregfile_128x64`` and are estimates.

Numbers used
------------

.. list-table::
   :header-rows: 1

   * - symbol
     - value
     - source
   * - ``T``
     - 888.8 ps
     - core_clk period in func mode
   * - ``us``, ``uh``
     - 27 ps, 10 ps
     - setup and hold uncertainty of core_clk
   * - ``s``
     - 100 ps
     - largest clock offset between any two registers of the array, the banks'
       clock pins included
   * - ``w``
     - 0.3 ps
     - a 10 um channel on M4 (20.3 ohm/um, 0.19 fF/um) into one buffer input
       of 0.51 fF
   * - bank read
     - 240 ps late, 196 ps early
     - 218 ps clock to ``rdata_out`` in the typical view, with the 10% derate
   * - bank setup, hold
     - 55 ps each
     - 50 ps in the typical view, with the 10% derate
   * - clock to output
     - about 100 ps
     - an RVT flop at SS into a few fF

The same absolute budgets hold in func and shift mode, because the logic outside
a port does not change with the period. Only the scan ports differ.

Chain and return hops
---------------------

A hop runs from a tile's launch register at its east pin, across the channel,
into the neighbour's landing register at its west pin, in one cycle. The return
feedthrough hops the same way westwards. Let ``O`` and ``I`` be the output and
input budgets (``Omin`` and ``Imin`` their minima). Each tile's own run proves
its half of the hop against its own mean clock.

- The launching tile's data reaches the pin at most ``T - O - us`` after the
  mean clock and changes no earlier than ``uh - Omin`` after it.
- In the landing tile, the path from the pin to the landing register, plus
  setup and that register's clock offset, takes at most ``T - I - us``, and the
  path less hold takes at least ``uh - Imin``.

At the top the two halves meet across the channel, with the neighbour's mean
clock up to ``s`` earlier for setup or later for hold.

- Setup needs ``(T - O - us) + w + (T - I - us) + s + us <= T``, which gives
  ``O + I >= T - us + s + w = 961.8 ps + w``.
- Hold needs ``(uh - Omin) + (uh - Imin) >= s + uh``, which gives
  ``Omin + Imin <= uh - s = -90 ps``.

The hop is split as below. The landing side takes the larger share, because it
carries the hold delay.

.. list-table::
   :header-rows: 1

   * - pins
     - max
     - min
     - share inside the tile
   * - ``chain_out_*``, ``return_out_*``
     - 600 ps
     - -50 ps
     - launch within 261.8 ps, hold at least 60 ps
   * - ``chain_in_*``, ``return_in_*``
     - 400 ps
     - -40 ps
     - landing within 461.8 ps, hold at least 50 ps

The sum of the maxima is 1000 ps, which leaves 38.2 ps for the channel where
0.3 ps is needed. The sum of the minima is -90 ps, on the hold bound.

The first split put the whole minimum on the landing side (0 ps out, -100 ps
in). The landing registers then needed about 110 ps of hold delay at FF, which
costs about 2.6 times as much at SS: the routed tile-10 missed setup at 11
landing registers by up to 14.6 ps, and tile-12 at the clock tree by up to
50.3 ps (``u_chain_link.r[6]``, five hold buffers in a row behind
``chain_in_r[6]``). The launch side has about 100 ps to spare at SS, so it now
takes 50 ps of the minimum: a launching tile holds its outputs 60 ps after its
mean clock, and a landing register needs 50 ps.

The top's own chain registers (the launch register for ``u_tile0`` in the west
margin, the turnaround register in the east margin and the return landing
register in the west cluster) lie within 10 um of a tile edge and are clocked
with the array, so they meet the same figures.

Bank ports
----------

The tile reads its bank one cycle after the request, straight from the macro's
output, and writes it through the port selection of ``qrd_bank``. The bank's
clock pin hangs on the top's register tree, so it is within ``s`` of the tile's
mean.

.. list-table::
   :header-rows: 1

   * - pins
     - max
     - min
     - derivation
   * - ``bank_rdata``
     - 400 ps
     - 96 ps
     - max: 240 read + 100 offset + 60 route from the bank's west edge;
       min: 196 read - 100 offset
   * - ``bank_ren``, ``bank_raddr``, ``bank_wen``, ``bank_waddr``,
       ``bank_wdata``
     - 300 ps
     - 0 ps
     - 55 setup + 100 offset + 145 for the port selection and its route

Hold at the macro's inputs needs 55 + 100 + 10 = 165 ps from the tile's mean
clock. The tile gives 10 ps of it. The top builds the rest between the tile pin
and the macro pin, because only the top knows where the bank is clocked, and
the real offset is smaller than ``s`` by whatever its tree achieves.

Reset and scan ports of the tile
--------------------------------

The tile's ``core_rst_n`` comes from the top's reset pipeline register beside
each tile. Its budget is 100 ps clock to output, 50 ps of route and 100 ps of
offset, so 250 ps, with a minimum of -100 ps as for a chain landing.

``scan_in``, ``scan_out`` and ``scan_en`` come straight from the top's ports
with no register between them. The tile's budget is the top's port budget plus
a repeated route of up to 650 um along the strip to ``u_tile7``:

.. list-table::
   :header-rows: 1

   * - mode
     - top port
     - route
     - tile pin
   * - func
     - 100 ps
     - 350 ps
     - 450 ps
   * - shift
     - 4000 ps
     - 1000 ps
     - 5000 ps

The minimum is -100 ps on ``scan_in`` and 0 ps on ``scan_out``, where the top
builds any hold towards its own port. The SI pins are timed in func mode too,
because the scan flop's Liberty has no condition on SE, so the first flop of
each chain needs about 110 ps of hold delay at FF, which costs about 290 ps
at SS. With 650 ps the routed tile missed setup there by 224 ps (run
tile-10); 450 ps leaves room for the delay. In func mode the scan ports carry nothing,
since ``scan_en`` is 0, but they stay constrained.

Outside shift mode the path from ``scan_in`` to the first SI of each chain has
two cycles for setup (a multicycle path, at both levels, in func mode and in
the flow; hold stays at the launch edge). With ``scan_en`` at 0 every scan
flop takes D, so ``scan_in`` reaches no register's next state. The proof is the
RTL comparison of sign-off (check ``rtl``), which compares the final netlist
with ``scan_en`` held at 0 against the RTL, where no scan path exists, and
passed on tile-13 and tile-15. Without the second cycle, hold repair at the
first SI (about 110 ps at FF) was held back by setup, and tile-13 missed hold
there by 10.5 ps at FF.

``scan_en`` is held by case analysis in both sign-off modes, so its budget only
shapes the flow, where it is left free. It is static while the clocks run, so
the tile gets only the 350 ps route as its budget, with a minimum of -100 ps.
That leaves 511.8 ps for the tile's scan enable tree.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max
     - min
     - derivation
   * - ``s_axis_*``
     - core_clk
     - 578 ps
     - 0 ps
     - locked (65%)
   * - ``m_axis_*``
     - core_clk
     - 355 ps
     - 0 ps
     - locked (40%)
   * - ``ahb_*``
     - fab_clk
     - 900 ps
     - 0 ps
     - locked (45%)
   * - ``irq``
     - fab_clk
     - 900 ps
     - 0 ps
     - a registered level to the SoC's interrupt controller on fab_clk, across
       the same fabric as AHB-Lite
   * - ``scan_in``, ``scan_out`` (chains 0 to 18)
     - core_clk
     - 100 ps func, 4000 ps shift
     - 0 ps
     - func: the ports carry no data with ``scan_en`` at 0, so the budget only
       keeps the paths bounded; chains 8 to 15 cross about 700 um from
       ``u_tile4`` to ``u_tile7`` to the pins in the west cluster, which a
       300 ps budget could not carry (run top-06 missed it by 254 ps);
       shift: 40% of 10 ns for the test controller
   * - ``scan_in[19]``, ``scan_out[19]``
     - fab_clk
     - as chains 0 to 18
     - 0 ps
     - the top's fab_clk chain
   * - ``core_rst_n``, ``fab_rst_n``
     - none
     - 888.8 ps
     - no hold
     - asynchronous, see exceptions

A minimum of 0 ps at the top means that the SoC's own clock to output covers
hold.

Drivers and loads
-----------------

.. list-table::
   :header-rows: 1

   * - ports
     - driver
     - load
     - reason
   * - tile ``core_clk``
     - ``BUFx8_ASAP7_75t_R``
     - 3 fF
     - the top's tap buffer right under the clock pin
   * - tile ``chain_*``, ``return_*``
     - ``BUFx2_ASAP7_75t_R``
     - 3 fF
     - the neighbour's port buffer, 1.9 fF of channel and a 0.51 fF input
   * - tile ``bank_*``, ``core_rst_n``, ``scan_*``
     - ``BUFx2_ASAP7_75t_R``
     - 10 fF
     - up to 40 um to the logic in the strip (7.6 fF) and one input; the
       macro's output (227 ps slew at 500 fF) drives no harder
   * - top ``core_clk``, ``fab_clk``
     - ``BUFx8_ASAP7_75t_R``
     - 10 fF
     - the SoC's clock buffer
   * - top data ports
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
     - the SoC's repeater, 50 um of M4 (9.5 fF) away

The same driver and load hold in both modes. The tile's views are written with
``qrd_mode`` set to ``views``, which leaves out the clock driver, because
write_timing_model would count it into every arc.

Exceptions
----------

The crossings and the resets exist only at the top. Both levels hold
``scan_en`` by case analysis.

- core_clk to fab_clk and back: ``set_max_delay 888.8 -ignore_clock_latency``
  with ``set_false_path -hold``. Each such path ends in a two-flop synchronizer
  or carries data held by the four-phase handshake until its acknowledge. One
  core_clk period is less than the time from a request leaving its register to
  its synchronized copy, so the held data settles first.
- ``core_rst_n`` and ``fab_rst_n``: the same bound from the port, with hold
  dropped. Each reaches only the first flop of its own ``qrd_reset_sync``.
- ``scan_en``: case analysis, 0 in func mode and 1 in shift mode. The flow
  leaves the shift paths free so that they get hold repair at the functional
  period. At the top the flow bounds ``scan_en`` itself with
  ``set_max_delay 5000`` and drops its hold, because it changes only between
  the shift and capture cycles of the 100 MHz test clock. Timed at the
  functional period, its 6,580-load tree had set the worst placed slack
  (run top-06, -113 ps).
- ``scan_in`` outside shift mode: two cycles for setup from the port to the
  first SI of each chain, at both levels, with hold at the launch edge. The
  reason is under Reset and scan ports of the tile. The tile's views keep the
  single cycle.
- Tiles 1 to 7: ``chain_in_cmd_start`` and ``chain_in_cmd_skip`` are held at
  0 by case analysis, because every tile forwards the command with start and
  skip cleared, so the neighbour's matching outputs are tied low and have no
  timing arc in the tile's view.
