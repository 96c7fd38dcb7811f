Integration notes
=================

The SoC carries two instances of ``rockling_qrd``, one per carrier. Each is a
hard block with its own core_clk and fab_clk pins, its own resets, one AHB-Lite
slave port, one ingest stream from the channel estimator and one result stream
to the precoder-weight unit. The figures below come from the routed ECO'd
top of the release run of release 1.5 (``make signoff`` of commit bcc3618
from an empty build folder, runs tile-29, top-35 and eco-19) and the hand-off
views that its ``make handoff`` wrote from that top. Figures that pass through a
bank rest on the typical-only Liberty of ``fakeregfile_128x64``, derated by
10%, and are estimates.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` with a manifest
(``manifest.tsv``: file, level, corner, generator, run). The tile's views are
listed because the top's GDS and netlist contain its eight instances.

.. list-table::
   :header-rows: 1

   * - view
     - ``qrd_tile``
     - ``rockling_qrd``
   * - GDS
     - ``qrd_tile.gds`` (final database)
     - ``rockling_qrd.gds``, with the tile merged in
   * - LEF abstract
     - ``qrd_tile.lef``
     - ``rockling_qrd.lef``
   * - Liberty at SS and FF
     - ``qrd_tile_slow.lib``, ``qrd_tile_fast.lib``
     - ``rockling_qrd_slow.lib``, ``rockling_qrd_fast.lib``
   * - netlist, SPEF, SDC
     - ``qrd_tile.v``, ``.spef``, ``.sdc``
     - ``rockling_qrd.v``, ``.spef``, ``.sdc``
   * - flat timing report
     -
     - ``flat_timing/report.txt``

Each Liberty view is written in a session with one corner loaded, from the
routed database and its SPEF, with the functional constraints read without
driving cells or port loads. ``write_timing_model`` sets the constraints' OCV
derates aside, so the generator adds each input's loss of slack under the
derates to its check arcs. At both levels the check arcs are tables over the
input's transition (2 to 320 ps). ``write_timing_model`` lumps the wire
inside the block on each output's net into the pin's capacitance (18.6 fF on
the top's ``scan_out[6]`` in the slow model of release 1.3), and times the
port buffer without the wire's resistance. The next level adds
that capacitance to its own load. The generator replaces every
clock-to-output table by the arrival and slew measured at the port, with each
load of the table on the port and the SPEF read again, and sets the measured
pins' capacitance to zero, because the measured tables already hold the wire.
The slow view takes the late arrival, and the fast view the early one, so
that the SoC's hold on the block's outputs is
judged against the earliest change. ``check-views``
holds each level's LEF, both Liberty views and the netlist to the same pins,
directions and bus widths, and the LEF to the routed outline and pin
positions; ``check-views-negative`` shows it failing on a damaged copy.

The SDC files in the hand-off are the flow's (``qrd_mode`` flow, with
``scan_en`` free). The sign-off modes are ``flow/rockling_qrd/func.sdc`` and
``shift.sdc``.

Outline, pins and layers
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - ``rockling_qrd``
   * - die
     - 762.912 x 136.08 um
   * - routing layers used
     - M2 to M7 for signals, M1 to M9 for supplies
   * - west edge
     - ``s_axis_*`` then ``m_axis_*``, on M4, every fourth track from the
       south edge up, below the tile row
   * - south edge, west part
     - ``ahb_*``, ``irq``, ``fab_clk``, ``fab_rst_n``, ``scan_*`` on M5
   * - south edge, middle
     - ``core_clk`` on the M5 track nearest the centre, ``core_rst_n`` just
       west of it
   * - supply
     - ``VDD`` and ``VSS`` as M9 straps, 1.6 um wide at a pitch of 10.8 um,
       over an M8 mesh of the same size and pitch
   * - keep-out
     - the abstract blocks M1 to M9 over the whole die

The SoC routes no signal over the block and joins its supplies only at the M9
straps. Sign-off's drop analysis feeds the block over all of its M9 straps, so
the SoC should connect every pair; with fewer feed points the drop rises above
the figure given under Power.

Clocks
------

core_clk runs at 1.125 GHz (888.8 ps) at SS, 0.63 V, 100 C, with hold also
checked at FF. fab_clk runs at 500 MHz and is asynchronous to core_clk. In
scan shift both clocks run at 100 MHz with ``scan_en`` high.

The block builds its own tree from each clock pin. The top's registers are
clocked late by about the tiles' internal insertion, so that the whole array
lands within 100 ps. Sign-off counts the port budgets from the mean clock
arrival of the top's own registers, which is therefore the point that the SoC
balances its tree to. The top's Liberty views carry the earliest and latest
arrival as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock
pin, and the mean by kind of sink in a comment there (in ps from the pin,
nominal, without the clock port's driver).

.. list-table:: Clock arrival at the top's own registers (rising edge, ps from the pin)
   :header-rows: 1

   * - clock
     - corner
     - earliest
     - latest
     - mean
     - sign-off's reference
   * - core_clk
     - SS
     - 352.4
     - 444.5
     - 405.1
     - 429.1
   * - core_clk
     - FF
     - 223.8
     - 276.6
     - 253.9
     - 264.2
   * - fab_clk
     - SS
     - 77.0
     - 92.0
     - 85.2
     - 110.1
   * - fab_clk
     - FF
     - 46.0
     - 54.9
     - 51.0
     - 61.3

Sign-off's reference is the mean arrival as sign-off computes it for the port
budgets, with the ``BUFx8_ASAP7_75t_R`` clock driver and the 5% OCV derate;
the other columns are the Liberty view's nominal figures. The tiles' flops
are clocked 375.2 to 459.9 ps after the core_clk pin at SS (tile pin plus the
tile's own insertion), and the banks 379.1 to 408.5 ps. The whole array lies
within 97.2 ps at SS and 55.1 ps at FF (``check-clock-top``, flat, with the
clock driver and derates). The top's own registers include the norm floor's
101 new flops (32 of them on fab_clk, which now has 145 sinks).

The SoC treats the core_clk pin like that of any hardened block with its own
tree: the flops that exchange data with the block are clocked at about the
mean arrival, so that the port budgets below hold as written. fab_clk has a
small local tree in the west cluster.

Port budgets
------------

A budget is the part of the clock period that belongs to the SoC: the input
delay from the SoC's clock at the mean arrival to the block's pin, and the
output delay from the block's pin to the SoC's capturing register. The block
owns the rest. Sign-off times every port with a ``BUFx4_ASAP7_75t_R`` driver
and a 10 fF load, and the clock pins with a ``BUFx8_ASAP7_75t_R``; the port
registers lie within 5% of the period of the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - SoC's budget, input and output
     - block's side
   * - ``s_axis_*``
     - core_clk
     - 578 ps (65% of the period)
     - every input lands in a register; ``s_axis_tready`` comes from a
       register
   * - ``m_axis_*``
     - core_clk
     - 355 ps (40%)
     - every output comes from a register; ``m_axis_tready`` ends in registers
   * - ``ahb_*``
     - fab_clk
     - 900 ps (45%)
     - the outputs are decoded from the data phase's registers through a few
       gates
   * - ``irq``
     - fab_clk
     - 900 ps output
     - from a register
   * - ``scan_*``
     - both
     - 100 ps in func mode, 4,000 ps in shift mode
     - the chains' first and last flops

Sign-off met every port budget in func and shift mode at SS, TT and FF, with
a port skew of 30.0 ps at SS against its limit of 44.4 ps (5% of the period).
The routed ECO moves the clocks of port registers that come out more than
36.4 ps ahead of the mean arrival later by a slower Vt on their clock buffers,
so the SoC sees them within that band. The
arcs of the top's Liberty views give the block's side of each budget at SS and
FF, and the SoC can time its side against them.

Resets and crossings
--------------------

``core_rst_n`` and ``fab_rst_n`` are asynchronous, active low, and each enters
only its own two-flop reset synchronizer. Each must be held low for at least
20 ns, 22 core_clk cycles and 10 fab_clk cycles, whichever is longest. A reset
takes effect through its synchronizer, so the logic behind the ports keeps
working on the first two rising edges of its clock after the reset input falls
and is reset on the third, on which a stream beat can still be exchanged.
Either reset may be asserted alone, and the specification (Resets) gives what
each does:

- Core reset alone: the core abandons any packet or selection, and
  ``s_axis_tready`` and ``m_axis_tvalid`` are low. The registers keep their
  values and send ENABLE, USERS and NORM_FLOOR to the core again when it
  leaves reset, and ``s_axis_tready`` stays low until that transfer has
  reached the core, so the first packet uses the configuration that the
  registers show.
- Fab reset alone: the registers return to their reset values (ENABLE = 0), so
  no new packet starts. A packet already started completes and its result is
  streamed. Events raised during the fab reset are lost.
- First access after a reset: an AHB transfer whose address phase is sampled
  on one of the first two fab_clk edges after ``fab_rst_n`` rises gets the
  two-cycle ERROR response and must be repeated. An ingest beat is taken once
  ``s_axis_tready`` is high.

The AHB master is expected to share ``fab_rst_n`` and to issue only IDLE
transfers during it. The estimator and the precoder are expected to be reset
with ``core_rst_n``. If the estimator is not, the rest of a packet that the
reset cuts arrives as a new, malformed packet and raises PACKET_ERROR. If the
precoder is not, a result that the reset cuts ends without ``tlast`` and the
next result follows with its index beat.

core_clk and fab_clk meet only inside the block, through two-flop
synchronizers and four-phase handshakes, so the SoC needs no timing between
them at the boundary.

Power
-----

.. list-table:: Power on the workload run and static IR drop (sign-off)
   :header-rows: 1

   * - level
     - power
     - IR drop
     - limit
   * - ``qrd_tile``
     - 3.48 mW
     - 0.15% (1.0 mV)
     - 1.0%
   * - ``rockling_qrd``, with its tiles and banks
     - 61.56 mW, of which 35.25 mW in the tiles and 22.21 mW in the banks
     - 0.28% (2.0 mV)
     - 1.0%

The power figures are those of the bench's workload run (three packets of
eight users back to back) at the typical corner, sign-off's default. Each bank
draws 0.59 to 0.80 mW on the typical-only Liberty of ``fakeregfile_128x64``, with its
read and write clocks gated, and sign-off adds the specification's 2.0 mW a
bank (``macro_mw`` of the limits), so the banks' share (22.21 mW) is an
estimate. The top's own cells draw 4.10 mW.

The tile's own figure (3.48 mW) is that of the start tile ``u_tile0``, which
rotates only the rows below each user's pivot row, while tiles 1 to 7 rotate
all eight rows. The tile's netlist measured at each position on the same GDS
draws 4.37 to 4.41 mW at ``u_tile1`` to ``u_tile7`` (busiest ``u_tile1``,
4.4065 mW, ``make power-positions`` in the release run), and the top counts
every tile at 4.4066 mW, 35.25 mW in all. Plan the two instances' supply for
about 61.6 mW each on this workload; release 1.3's top, counted the same way,
drew 61.41 mW.

The static IR-drop limit of 2% a rail is shared between the levels, because
their drops add: 1.0% inside the tile, fed at its M6 pins, and 1.0% at the top,
fed at its M9 straps. Each tile instance draws the power of the tile's own
workload run, so the top's drop includes the current of the tiles through the
mesh.

Scan
----

The block has 20 scan chains, with ``scan_en`` high in shift mode and both
clocks at 100 MHz. Every flop is a scan flop. SDFH has only QN, so a chain
inverts from flop to flop; the scan shift check simulates every chain of the
final netlists and confirms its length and polarity.

.. list-table::
   :header-rows: 1

   * - chains
     - through
     - flops each
     - clock
   * - 0 to 15
     - ``u_tile<t>`` (chains 2t and 2t+1)
     - 1,897 and 1,898
     - core_clk
   * - 16 to 18
     - the top's own core_clk flops
     - 2,298, 2,239 and 2,235 (the norm floor's 69 new core_clk flops
       joined chains 16 and 17)
     - core_clk
   * - 19
     - the top's fab_clk flops
     - 145 (113 before the norm floor)
     - fab_clk

Registers
---------

The AHB-Lite register map, its access rules and the interrupt are in the
interface description (AHB-Lite registers). A write to CONTROL or USERS
(and NORM_FLOOR from release 1.4) reaches the core through a handshake and
affects only a packet whose first beat is taken after it has arrived.
NORM_FLOOR at 0x28 ends a selection early once the best remaining candidate's
residual norm falls below it. At its reset value of 0 the block selects as
release 1.3 in every cycle, so software that never writes it sees no change
but around a reset, where STATUS and the write wait states keep the
specification's rules (Resets) and release 1.3 did not.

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
