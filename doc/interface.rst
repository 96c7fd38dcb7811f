Rockling-QRD interface
======================

This is what the rest of the SoC sees of ``rockling_qrd``, and what the top sees
of each ``qrd_tile``. Arithmetic and schedule are in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - datapath clock, 1.125 GHz or slower
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low, held for at least 20 ns, 22 core_clk
       cycles and 10 fab_clk cycles, whichever is longest
   * - ``fab_clk``
     - in
     - 1
     -
     - register clock, 500 MHz or slower, at any ratio to core_clk
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - register domain reset, active low, held for at least 20 ns, 22
       core_clk cycles and 10 fab_clk cycles, whichever is longest
   * - ``s_axis_tdata``
     - in
     - 128
     - core_clk
     - ingest data
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     - ingest valid
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - last beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - ingest ready
   * - ``m_axis_tdata``
     - out
     - 64
     - core_clk
     - result data
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - result valid
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - last beat of a result
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - result ready
   * - ``ahb_hsel``
     - in
     - 1
     - fab_clk
     - slave select
   * - ``ahb_haddr``
     - in
     - 8
     - fab_clk
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fab_clk
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fab_clk
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fab_clk
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - fab_clk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fab_clk
     - previous transfer complete on the bus
   * - ``ahb_hrdata``
     - out
     - 32
     - fab_clk
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab_clk
     - this slave's ready
   * - ``ahb_hresp``
     - out
     - 1
     - fab_clk
     - error response
   * - ``irq``
     - out
     - 1
     - fab_clk
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in func mode
   * - ``scan_in``
     - in
     - 20
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - both
     - scan chain outputs

Scan chains 2t and 2t+1 run through ``u_tile<t>``, chains 16 to 18 through the
top's core_clk flops and chain 19 through its fab_clk flops. In the RTL the scan
inputs are unread and the scan outputs are tied low. Chains are stitched in
layout.

Ingest stream
-------------

The ingest is an AXI4-Stream slave without ``tkeep``, ``tstrb``, ``tid`` or
``tdest``. A beat is taken in a cycle with ``s_axis_tvalid`` and
``s_axis_tready`` both high. A packet is 516 beats, and ``s_axis_tlast`` is set
on the last.

.. list-table::
   :header-rows: 1

   * - beat
     - content
   * - 0 to 3
     - weights: beat ``w`` holds candidates ``8w`` to ``8w+7``, candidate
       ``8w+e`` in bits ``16e+15:16e``, Q0.16 unsigned
   * - 4 + 16c + b, for c 0 to 31 and b 0 to 15
     - antennas ``4b`` to ``4b+3`` of candidate ``c``, antenna ``4b+e`` in bits
       ``32e+31:32e`` as {imaginary[15:0], real[15:0]}, Q1.15

``s_axis_tready`` is low from the third rising edge of core_clk after
``core_rst_n`` falls (a beat can still be taken on that edge), and from the
accepted last beat of a packet until the last beat of its result has been
accepted. Between packets it is also low while ENABLE is clear and until the
configuration has reached the core after a reset of either domain. Otherwise
it is high, from the first core_clk edge after the last of these conditions
ends. Inside a packet that has started it stays high, whatever happens to
ENABLE or to the fab domain, so a packet never waits inside the block.

A packet whose ``tlast`` comes before beat 515, or whose beat 515 lacks
``tlast``, is malformed. Beats are then taken and dropped up to and including
the next ``tlast``, which raises PACKET_ERROR. No selection runs and no result
is sent. The estimator may send the next packet right after.

Result stream
-------------

The result is an AXI4-Stream master. ``m_axis_tvalid`` stays high and
``m_axis_tdata`` stable until the beat is taken. A result of U users is
``1 + U(U+1)/2`` beats. U is USERS, or fewer where NORM_FLOOR ends the selection
early (release 1.4). ``m_axis_tdata`` and ``m_axis_tlast`` are 0 while
``m_axis_tvalid`` is low.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - index beat
     - ``8m+7:8m``, m 0 to 7
     - {valid, 2'b00, index[4:0]} of user ``m``; valid is 1 for ``m`` below U,
       and the byte is 0 otherwise
   * - R beat
     - 31:0
     - ``R[k][j_m]`` as {imaginary[15:0], real[15:0]}, Q5.11
   * -
     - 34:32
     - row ``k``
   * -
     - 37:35
     - position ``m`` of the column among the chosen users
   * -
     - 42:38
     - candidate index ``j_m``
   * -
     - 63:43
     - 0

R beats come row by row: ``k`` from 0 to U-1, and within a row ``m`` from ``k``
to U-1. ``m_axis_tlast`` is set on the last R beat. ``R[k][j_k]`` is the pivot
magnitude and has a real part of 0 or more.

AHB-Lite registers
------------------

The slave decodes ``ahb_haddr[7:0]``. A transfer is taken in a cycle with
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high. Only word transfers to
aligned addresses are served. Any other size or alignment gets a two-cycle ERROR
response and changes nothing. Reads of unmapped addresses return 0 and writes to
them or to read-only registers are ignored, with an OKAY response. Reads never
wait. ``ahb_hrdata`` is 0 outside the data phase of a read and during an ERROR
response. An ERROR response has no wait states, also for a write to CONTROL,
USERS or NORM_FLOOR while CONFIG_BUSY is set.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - CONTROL
     - RW
     - 0
     - [0] ENABLE: packets start selections
   * - 0x04
     - USERS
     - RW
     - 8
     - [3:0] users to pick, 1 to 8; a write whose 32-bit data is 0 or more
       than 8 is ignored, starts no transfer and, like any write to the three
       configuration registers, waits while CONFIG_BUSY is set
   * - 0x08
     - STATUS
     - RO
     - 0
     - [0] CONFIG_BUSY: a configuration transfer to the core is outstanding;
       [1] CORE_IN_RESET
   * - 0x0C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE, [1] PACKET_ERROR
   * - 0x10
     - IRQ_ENABLE
     - RW
     - 0
     - [1:0], one enable per IRQ_STATUS bit
   * - 0x14
     - SELECTED_0
     - RO
     - 0
     - users 0 to 3 of the last done event, byte ``m`` as in the index beat
   * - 0x18
     - SELECTED_1
     - RO
     - 0
     - users 4 to 7, likewise
   * - 0x1C
     - DONE_COUNT
     - RO
     - 0
     - [15:0] done event transfers received, wrapping
   * - 0x20
     - ERROR_COUNT
     - RO
     - 0
     - [15:0] packet-error event transfers received, wrapping
   * - 0x28
     - NORM_FLOOR
     - RW
     - 0
     - [31:0] least residual norm of an added user, in the norm's units
       (release 1.4)

Address 0x24 stays unmapped. NORM_FLOOR exists from release 1.4 on. In
release 1.3, 0x28 is unmapped, which behaves as NORM_FLOOR = 0 for every
selection.

NORM_FLOOR ends a selection early when the best remaining candidate has too
little residual energy. User 0 is always added. For user ``k`` from 1 to
USERS-1, the pick ``j`` of the score engine is added only if its residual norm
``norm[j]`` is NORM_FLOOR or more, so equality adds. The norm is an unsigned
integer in units of 2^-22, at most 2^29, and is compared with NORM_FLOOR
without a shift. The first pick below the floor ends the selection with U =
``k`` users. No tile pass is made for it, the result is that of U users (index
bytes and SELECTED bytes valid for users below U, R rows 0 to U-1), and the
done event follows the result as for any selection. With NORM_FLOOR = 0 every
selection adds USERS users, and every output equals release 1.3's in every
cycle, except around a reset, where STATUS, the write wait states and the
configuration transfer keep the rules of the specification (Resets) and
release 1.3 did not.

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, from a register, so it
follows them one fab_clk cycle later.

A write to CONTROL, USERS or NORM_FLOOR starts a configuration transfer to the
core, even if the value is unchanged. One transfer carries ENABLE, USERS and
NORM_FLOOR together. A write to any of the three while CONFIG_BUSY is set waits with
``ahb_hreadyout`` low until the outstanding transfer has completed, then takes
effect and starts the next transfer. The core applies a new configuration from
the next packet, never to a packet already started.

From the third rising edge of fab_clk after ``fab_rst_n`` falls until the
slave leaves reset, the slave drives ``ahb_hreadyout`` high, as AHB-Lite
requires of a slave in reset, and the AHB master, which shares the reset,
issues only IDLE transfers. A non-IDLE transfer offered then breaks that rule.
It gets the two-cycle ERROR response and changes nothing. A transfer sampled
on the first two edges after ``fab_rst_n`` falls is handled as before the
reset, with OKAY or held by a wait, and a write still waiting on the third
edge then completes with OKAY. The reset passes a two-flop synchronizer,
so the slave is still in reset on the first two rising edges of fab_clk after
``fab_rst_n`` rises. A transfer whose address phase is sampled on one of those
two edges gets the two-cycle ERROR response and changes nothing. Transfers
sampled from the third edge on are served. A master that starts in the first
cycle after the reset therefore sees an ERROR and must repeat the access.

A write to CONTROL, USERS or NORM_FLOOR reaches the core through a two-flop synchronizer
and a request and acknowledge, so it can only affect a packet whose first beat
is taken more than two core_clk edges after the write's data phase. Unless a
reset intervenes, the transfer completes, and CONFIG_BUSY clears, within 8
fab_clk plus 8 core_clk cycles after the write's data phase.

DONE_COUNT and ERROR_COUNT count event transfers from the core. Unless a reset
intervenes, an event is counted within 12 fab_clk plus 10 core_clk cycles after
the result's last beat or the ``tlast`` that ends a malformed packet. Events
of one kind that occur while a transfer is outstanding merge into the next
transfer and count once. The SELECTED registers hold the indices of the last
done transfer. A merged done transfer carries the indices of its last done
event.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a bank read and a bank write to the same address in one cycle
     - never issued; the schedule keeps them apart and the bank wrapper asserts it
   * - the R write-back into bank 0 and a write from ``u_tile0``
     - never in one cycle: the return of user ``k`` reaches the top after
       ``u_tile0`` has written its last row; the bank wrapper asserts it
   * - ingest writes and tile accesses to a bank
     - never together: ingest is stalled while a selection runs
   * - an AHB write to CONTROL, USERS or NORM_FLOOR while a selection runs
     - the running selection keeps the USERS and NORM_FLOOR it sampled; the
       new values apply from the next packet
   * - a configuration transfer that completes between a packet's first and
       last beats
     - the packet keeps the USERS and NORM_FLOOR sampled at its first beat;
       the new values apply from the next packet
   * - two AHB writes to CONTROL, USERS or NORM_FLOOR back to back
     - the second waits with ``ahb_hreadyout`` low until the first has reached
       the core; each packet uses one complete configuration
   * - a packet offered while a result streams
     - waits with ``s_axis_tready`` low until the result's last beat is taken
   * - a packet offered with ENABLE clear
     - waits with ``s_axis_tready`` low; it is not discarded
   * - an event arriving in the cycle that IRQ_STATUS is cleared
     - the event wins and the bit stays set
   * - a done and a packet-error event in one transfer
     - both bits are set and both counters advance

Tile pins
---------

All tile pins are on core_clk. Every output comes from a register and every
input lands in a register, except the bank read data, which comes from the
macro's output register.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     - south
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - south
     - scan
   * - ``chain_in_cmd_valid``, ``_start``, ``_pivot``, ``_skip``
     - in
     - 1, 1, 5, 3
     - west
     - command
   * - ``chain_in_r_valid``, ``chain_in_r``
     - in
     - 1, 18
     - west
     - pivot magnitude
   * - ``chain_in_y_valid``, ``chain_in_y``
     - in
     - 1, 36
     - west
     - pivot row stream
   * - ``chain_out_*``
     - out
     - as ``chain_in_*``
     - east
     - the same fields towards the next tile
   * - ``return_in_valid``, ``return_in_data``
     - in
     - 1, 36
     - east
     - return stream from the east
   * - ``return_out_valid``, ``return_out_data``
     - out
     - 1, 36
     - west
     - return stream towards the west
   * - ``bank_ren``, ``bank_raddr``
     - out
     - 1, 7
     - south
     - bank read request
   * - ``bank_rdata``
     - in
     - 64
     - south
     - bank read data, the cycle after the request
   * - ``bank_wen``, ``bank_waddr``, ``bank_wdata``
     - out
     - 1, 7, 64
     - south
     - bank write of a whole word

Each ``chain_out_*`` pin sits at the same offset on the east edge as its
``chain_in_*`` pin on the west edge, and each ``return_in_*`` pin on the east
edge at the same offset as its ``return_out_*`` pin on the west edge, so a
channel is crossed on one track.
