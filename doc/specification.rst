Rockling-QRD specification
==========================

Rockling-QRD selects up to eight users out of 32 candidate channel columns of a
64-antenna array by greedy incremental QR decomposition. The channel estimator
streams the 32 candidate columns and their priority weights into the block. The
block picks the user with the largest weighted residual norm, orthogonalizes the
remaining candidates against it with a chain of complex Givens rotations, and
repeats until USERS users are chosen. It then streams the chosen indices and the
upper triangle of R to the precoder-weight unit.

The block is one top, ``rockling_qrd``, holding eight copies of the hardened
rotation tile ``qrd_tile`` (``u_tile0`` to ``u_tile7``) and eight 128x64 1R1W
register-file banks (``u_bank0`` to ``u_bank7``). It runs on core_clk at
1.125 GHz (888.8 ps) in the slow corner. The AHB-Lite registers run on fab_clk
at 500 MHz, asynchronous to core_clk.

Ports and registers are specified in the interface description, which is the
reference for verification. This document covers the algorithm, arithmetic,
schedule, clocking, resets, floorplan and budgets.

Algorithm
---------

Row ``i`` of the channel matrix is antenna ``i`` (0 to 63) and column ``c`` is
candidate ``c`` (0 to 31). Tile ``t`` owns rows ``8t`` to ``8t+7``, and its bank
holds those rows for every candidate.

For user ``k`` from 0 to USERS-1:

#. The score engine picks ``j``, the unselected candidate with the largest
   ``weight[c] * norm[c]``. On equal scores the lower index wins.
#. From release 1.4, for ``k`` of 1 or more, the pick is added only if
   ``norm[j]`` is NORM_FLOOR or more. Otherwise the selection ends here with
   U = ``k`` users and no further step is made for the pick (Norm floor below).
#. For every row ``i`` from ``k`` to 63, the phase engine vectors ``x[i][j]``
   to the real value ``m[i] = |x[i][j]|`` and records its direction bits
   ``phi[i]``.
#. Rotator A derotates every candidate of row ``i`` by ``phi[i]``:
   ``xp[i][c] = x[i][c] * exp(-j*angle(x[i][j]))``.
#. Row ``k`` is an exact swap. The pivot magnitude is ``r = m[k]`` and the
   pivot-row entry of each candidate is ``y[c] = xp[k][c]``. No Givens pass is
   made, because a CORDIC vectoring of (0, 0) turns by the full CORDIC range
   and would leave part of row ``k`` behind.
#. Each later row ``i`` vectors ``(r, m[i])`` to a new ``r`` (Givens
   vectoring), with direction bits ``g[i]``. Rotators B and C rotate the pairs
   ``(Re y[c], Re xp[i][c])`` and ``(Im y[c], Im xp[i][c])`` by ``g[i]``. The
   first output of each pair is the new ``y[c]``, the second is the new
   ``x[i][c]``, which is written back to the bank.
#. After row 63, ``y[c]`` is ``R[k][c]``. It returns to the top, is written
   into row ``k`` of bank 0, and ``norm[c]`` is reduced by ``|R[k][c]|^2``,
   clamped at 0.

Rows above ``k`` are never touched again, so after a selection of U users R
stands in rows 0 to U-1 of bank 0 for all 32 candidates. U is USERS unless the
norm floor ends the selection early. Row ``k`` always lies in
tile 0, because ``k`` is at most 7.

Number formats
--------------

Every value of the chain (``r``, ``y``, rotated rows, R) is bounded by a column
norm. With inputs below 1 in magnitude, a column norm is at most
8 x sqrt(2) = 11.31, which sets the formats below.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - width
   * - input entry (real, imaginary)
     - Q1.15, signed
     - 16
   * - weight
     - Q0.16, unsigned
     - 16
   * - bank entry (real, imaginary), R
     - Q5.11, signed
     - 16
   * - rotator datapath, ``r``, ``y``
     - Q5.13, signed
     - 18
   * - norm
     - unsigned integer in units of 2^-22 (Q14.22)
     - 36
   * - score
     - unsigned product of weight and norm
     - 52

Rounding is always half up: add half an output LSB, then shift right
arithmetically (floor). Saturation clamps to the output format's range. Every
rounding point saturates, although no legal input reaches the limit.

- Ingest: ``bank = sat16((q15 + 8) >>> 4)``.
- Bank to datapath: ``v = bank <<< 2`` (exact).
- Datapath to bank: ``bank = sat16((v + 2) >>> 2)``.
- Norm of an entry: ``re*re + im*im`` of the Q5.11 integers, which is already
  in units of 2^-22.

CORDIC operations
-----------------

Every CORDIC operation is a fixed shift-add multiply by 1/K at its input,
followed by MICRO_ROTATIONS micro-rotations. MICRO_ROTATIONS and the gain
constant are parameters of the package ``qrd_pkg``, which the reference model
reads. 12 to 14 are allowed. MICRO_ROTATIONS is 12, the value that brings the
tile nearest its planned size (see Sizes). The CORDIC range is then 99.85
degrees, and the worst R error against a floating-point QR over the model's
test packets is 14 Q5.11 LSB.

Gain correction
   ``gc(v) = sat18((v * 39797 + 2^15) >>> 16)``. The gain is below 1, so the
   saturation can never act and needs no logic. The constant 39797/65536 =
   0.6072540 approximates 1/K = 0.6072529 for 12 to 14 micro-rotations within
   1.8e-6. The multiply is built as the canonical signed-digit sum
   ``2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 2^0`` of shifted copies of ``v``
   at full width, so the shift-add result equals the exact product.

Micro-rotation ``n`` (0 to MICRO_ROTATIONS-1) with direction bit ``d``
   With the shifted operand rounded half up, ``s(v) = (v + 2^(n-1)) >>> n``
   for ``n`` of 1 or more and ``s(v) = v`` for ``n = 0``:
   if ``d = 1`` (clockwise), ``x' = x + s(y)`` and ``y' = y - s(x)``;
   if ``d = 0``, ``x' = x - s(y)`` and ``y' = y + s(x)``.
   The rounding bit is the operand's bit ``n-1``, added as the adder's
   carry-in (inverted for a subtraction), so it costs no extra adder. Plain
   floor shifts would bias ``r`` upwards by a few LSB a row, about 0.7% over
   63 rows. Sums are 18 bits wide and are not saturated. Because the gain is
   corrected at the input, no intermediate value exceeds the true magnitude of
   the vector by more than a few LSB, so a legal input never wraps. The
   reference model flags a wrap as an error.

Vectoring
   ``d = 1`` when ``y >= 0``, else ``d = 0``, so ``y`` is driven towards 0 and
   ``x`` ends at the magnitude. A vectoring of (0, 0) takes ``d = 1`` in every
   step.

Phase vectoring (phase engine, one row)
   Input ``x[i][j]`` as (real, imaginary). ``gc`` both parts. Quadrant
   pre-rotation: if the real part is negative, both parts are negated with
   saturation and the quadrant bit ``q`` is 1. Then MICRO_ROTATIONS vectoring
   steps. Outputs: ``m[i]``, the final real part, and ``phi[i] = {q, d0 ...
   dN-1}``.

Rotation A (one candidate entry)
   Input ``x[i][c]``. ``gc`` both parts, negate both if ``q`` of ``phi[i]`` is
   1, then MICRO_ROTATIONS steps driven by ``d0 ... dN-1`` of ``phi[i]``.
   Output ``xp[i][c]``. For ``c = j`` this repeats the phase vectoring exactly,
   so ``Re xp[i][j] = m[i]``.

Givens vectoring (Givens engine, one row)
   Input ``(r, m[i])``, both non-negative, so no pre-rotation is needed. ``gc``
   both, then MICRO_ROTATIONS vectoring steps. Outputs the new ``r`` (the final
   ``x``) and ``g[i]``.

Rotation B and C (one candidate entry)
   B takes ``(Re y[c], Re xp[i][c])``, C takes ``(Im y[c], Im xp[i][c])``.
   Each is ``gc`` on both parts, then MICRO_ROTATIONS steps driven by ``g[i]``.
   The first output is the new ``y`` part, the second the new ``x[i][c]``
   part. For ``c = j``, B repeats the Givens vectoring exactly, so
   ``Re y[j]`` follows ``r``.

Row ``k`` (swap)
   ``r = m[k]`` and ``y[c] = xp[k][c]``. Rotators B and C pass ``xp[k][c]``
   through unchanged with their normal latency. Row ``k`` is not written back
   during the pass.

Rows below ``k`` are written back as ``sat16((x + 2) >>> 2)`` of the B and C
second outputs. ``r`` and ``y`` stay in Q5.13 along the whole chain, so the
only rounding inside the Givens recurrence is the gain correction.

Selection and norms
-------------------

Initial norms are computed at ingest from the rounded Q5.11 bank values:
``norm[c] = sum over i of (re^2 + im^2)``, at most 2^29. After user ``k``,
``R[k][c] = sat16((y[c] + 2) >>> 2)`` and ``norm[c] = max(0, norm[c] -
(Re R^2 + Im R^2))``. The selected candidate's own norm is updated the same way,
although it is never picked again.

The score is ``weight[c] * norm[c]``, compared at its full 52 bits. A candidate
with a zero weight or a zero norm scores 0 and is picked only when every
unselected candidate scores 0, in which case the lowest unselected index wins.

Norm floor
~~~~~~~~~~

Release 1.4 adds the register NORM_FLOOR (32 bits, reset 0). A scheduler sets
it to stop adding users once the best remaining candidate has too little
residual energy, because such a user gets a poor SINR and the precoder would
spend a stream on it. The floor is compared with the pick's residual norm, not
with its score, so a strong user with a low weight is still added.

- User 0 is always added.
- For user ``k`` from 1 to USERS-1, the score engine picks ``j`` as before.
  The pick is added if ``norm[j] >= NORM_FLOOR``, with ``norm[j]`` taken as an
  unsigned integer in its own units of 2^-22 (at most 2^29) and NORM_FLOOR
  unshifted.
- The first pick below the floor ends the selection with U = ``k`` users. No
  tile pass is made for it and no norm changes. The result, the done event and
  the SELECTED registers are those of a selection of U users.
- NORM_FLOOR = 0 never ends a selection, and the block then behaves as
  release 1.3 in every cycle, except that STATUS, the write wait states and
  the configuration transfer keep the rules of Resets, where release 1.3
  did not. A floor above 2^29 ends every selection after user 0.

The floor travels to the core with ENABLE and USERS in the one configuration
transfer, and the core samples it with USERS at a packet's first beat
(``u_ingest.load_users``), so a packet that has started never sees a new
floor. The reference model takes the floor as an argument (default 0) and
stays bit-exact.

Bank layout
-----------

Each bank word holds two candidates of one row:

- address = 16 x (row within the tile) + c / 2, for 8 rows and 16 word
  columns, 128 words;
- bits 31:0 hold even candidate ``c`` and bits 63:32 hold ``c + 1``;
- each entry is {imaginary[15:0], real[15:0]} in Q5.11.

A word holds two candidates of one row, which is the order in which the rotation
cell produces results, so the tile writes whole words. Ingest delivers columns
and writes one half of a word at a time through the write mask. No cycle reads
and writes the same address of a bank, because the macro's read-during-write
behaviour is not relied on. The bank wrapper asserts this.

The banks are interleaved in the sense of "On the FACOM-230-75 Array
Processor, I: Hardware Performance" (National Aerospace Laboratory technical
memorandum, section 2.1, item ii, interleaving): a column's 16 ingest beats
visit the eight banks in turn, two beats each, so each bank takes 8 entries in
2 cycles and then has 14 cycles to write them before its next pair of beats.

Tile chain
----------

The tiles form a chain from ``u_tile0`` (west) to ``u_tile7`` (east). Each tile
has one landing register behind each ``chain_in_*`` pin and one launch register
in front of each ``chain_out_*`` pin, so a hop between neighbours is register to
register in one cycle. The chain carries three fields.

.. list-table::
   :header-rows: 1

   * - field
     - pins
     - content
   * - command
     - ``chain_*_cmd_valid``, ``_start``, ``_pivot[4:0]``, ``_skip[2:0]``
     - one-cycle pulse: pivot index ``j``, rows to skip, and the start-pivot bit
   * - pivot magnitude
     - ``chain_*_r_valid``, ``chain_*_r[17:0]``
     - one-cycle pulse: ``r`` after the tile's last row, Q5.13
   * - pivot row
     - ``chain_*_y_valid``, ``chain_*_y[35:0]``
     - ``y[c]`` as {imaginary[17:0], real[17:0]}, Q5.13, one candidate a cycle

The sequencer sends the command for user ``k`` to ``u_tile0`` with
``start = 1`` and ``skip = k``. A tile with ``start = 1`` skips ``skip`` rows,
treats its next row as the swap and the rest as Givens rows. A tile with
``start = 0`` treats all 8 rows as Givens rows, taking ``r`` and ``y`` from its
neighbour. Every tile forwards the command with ``start = 0`` and ``skip = 0``.
The start bit is needed because ``skip = 0`` alone cannot tell tile 0 of user 0
(swap on row 0) from tile 1 (Givens step on row 8).

The return feedthrough carries ``y`` after row 63 back west:
``u_tile7``'s ``chain_out_y`` passes a turnaround register in the top's east
margin into ``u_tile7``'s ``return_in``, then one register in each tile, and
leaves ``u_tile0`` at ``return_out`` into the top's west cluster. The return
stream is ``return_*_valid`` and ``return_*_data[35:0]`` in the chain's
format.

Tile schedule
-------------

Times are in core_clk cycles. Let ``C`` be the cycle in which a tile's command
landing register holds a valid command. The tile's group timing counts from
``L = C + D``, where ``D`` is a fixed latency of the tile (at most 48) that
covers the pivot-column reads and the phase engine.

- Candidates go in two groups of 16, candidates 0 to 15 (group 0) and 16 to 31
  (group 1). Within a group, the tile rotates row ``8t+s`` for all 16
  candidates, one a cycle, in row slot ``s`` (0 to 7), then the next row.
- Every tile spends exactly 8 row slots of 16 cycles on each group, skipped
  rows included, and starts group 1 exactly 128 cycles after group 0.
  Otherwise tile 0, which skips ``k`` rows, would send group 1 into tile 1
  while tile 1 still works on group 0, and the single landing register would
  lose it.
- Candidate ``n`` of group 0 sits in the tile's ``y`` landing register in
  cycle ``L + n`` and in its ``chain_out_y`` launch register in cycle
  ``L + 129 + n``. Group 1 follows 128 cycles later. The next tile's ``y``
  landing register holds it one cycle later, so ``L`` advances by 130 cycles
  a tile. The command is launched 129 cycles after it landed, so ``C`` also
  advances by 130 cycles a tile.
- The B/C loop (a ``y`` value back to the B and C inputs for the next row)
  takes exactly 16 cycles: an input register, the gain stage and
  MICRO_ROTATIONS micro-rotation stages, each one register, and with fewer
  than 14 micro-rotations as many padding registers as make up 16 (two at the
  built 12). The padding registers share the B/C clock gate.
- The Givens recurrence, from the Givens engine's input register to its output
  register, takes at most 15 cycles: one for the gain stage with its rounding,
  then one for each micro-rotation with its sign-driven add-subtract. At 14
  micro-rotations a row then takes 15 cycles inside a tile and 17 across a
  tile boundary. Over eight rows that is 122 cycles against the 128 of the
  rotation, so ``r`` keeps ahead of ``y``. At the built 12 the figures are 13,
  15 and 106 cycles. In the built schedule, with 12 micro-rotations, ``r`` from
  the previous tile lands 4 cycles before the command (9 cycles later for
  each further micro-rotation) and waits in its landing register until the
  Givens engine takes its first row, 20 cycles after the command, so the hop
  never sets the pace. The tile asserts that the Givens bits of row slot ``s``
  are ready before the first candidate of slot ``s`` enters B and C.
- The phase engine does not depend on ``r``. It reads the 8 pivot entries of
  the tile in the cycles after ``C`` and runs ahead of rotator A.
- The tile asserts that no ``y`` value lands while it is still rotating
  another group.

A tile writes every Givens row back, two candidates a word, and never writes a
skipped row or the swap row.

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - load, 516 beats and the last norm
     - 530
   * - one user: argmax 50, group 0 through 8 tiles (D + 8 x 130), group 1
       drain 128, return and norm update 40
     - about 1,300
   * - 8 users
     - about 10,400
   * - result, index beat and 36 R entries, each in its own bank word, two
       beats every three cycles
     - 58 (54 from the first beat to the last)
   * - total, against 18,000
     - about 11,000

The testbench prints ``FIGURE selection_cycles N``, the largest count from the
first accepted ingest beat to the result's last beat over all selections of the
workload run, which sends packets back to back with ``m_axis_tready`` high.

A selection that the norm floor ends at user ``k`` skips the tile passes of
users ``k`` to USERS-1. It takes the load, ``k`` user steps, one more argmax
of about 50 cycles for the pick that falls short, and a shorter result, so it
is always shorter than the same packet with the floor at 0. The budget's worst
case stays the selection of 8 users.

Operation
---------

A selection starts on each complete ingest packet while ENABLE is set. USERS,
ENABLE and, from release 1.4, NORM_FLOOR are the core's copies of the AHB
registers and are sampled at the first beat of a packet. Between packets, ``s_axis_tready`` is low while ENABLE
is clear and while the core has not yet received the configuration after a
reset of either domain. It is also low from the last beat of a packet until
that packet's result has been sent, because the banks are in use. A packet
offered with ENABLE clear therefore waits. It is not discarded. Inside a packet
that has started, ``s_axis_tready`` stays high.

A packet is 516 beats ending with ``tlast``: 4 weight beats, then 512 column
beats, column-major, 16 beats a column. A packet whose ``tlast`` comes early, or
whose 516th beat lacks ``tlast``, is malformed. Beats are then taken and dropped
up to and including the next ``tlast``, no selection runs, and a packet-error
event is raised. Bank contents are undefined after a malformed packet.

When all users are chosen, or the norm floor ends the selection, the result is
streamed: an index beat, then the upper triangle of R over the chosen columns,
row by row. Then the done event is
raised with the chosen indices.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - hold / setup uncertainty
     - domain
   * - core_clk
     - 0.8888 ns
     - 10 ns
     - 10 / 27 ps
     - everything but the registers
   * - fab_clk
     - 2.0 ns
     - 10 ns
     - 10 / 60 ps
     - ``qrd_ahb_regs`` and its synchronizers

The clocks are asynchronous. Either clock may run below its rated frequency,
at any ratio to the other. Every crossing is a two-flop synchronizer behind
``qrd_sync``, carrying a four-phase request and acknowledge with the data held
stable until the acknowledge:

- ENABLE, USERS and, from release 1.4, NORM_FLOOR, fab to core, in one
  transfer. An AHB write to CONTROL, USERS or NORM_FLOOR while a transfer is
  outstanding waits with HREADYOUT low.
- Events (selection done with the chosen indices, packet error), core to fab.
  The core keeps a pending flag for each event kind, so events that occur while
  a transfer is outstanding merge into the next transfer.
- Each domain's in-reset level, to the other domain.

Modes are ``func`` and ``shift``. In shift, ``scan_en`` is 1 by case analysis
and both clocks run at 100 MHz. Every flop is a scan flop (SDFH, which has only
QN, so chains invert). Clock gates are ICGx1 cells behind ``qrd_clock_gate``
with the test enable tied to ``scan_en``.

Resets
------

Each reset input (``core_rst_n``, ``fab_rst_n``, active low) is asynchronous
and enters only its own ``qrd_reset_sync``, two flops deep. Every other flop
has a synchronous reset. The tiles' ``core_rst_n`` pins are synchronous inputs,
driven by one pipeline register near each tile, so a tile enters and leaves
reset one cycle after the top's synchronizer output. Control state and valid
flags have a synchronous reset. Datapath registers whose contents only matter
under a valid flag have none.

A reset takes effect through its synchronizer, so the logic behind a port keeps
working on the first two rising edges of its clock after the reset input falls
and is reset on the third. Because ``s_axis_tready`` and ``m_axis_tvalid`` come
from registers, a stream beat can still be exchanged on that third edge.

Minimum length: each reset input must be held low for at least 20 ns, 22
core_clk cycles and 10 fab_clk cycles, whichever is longest. That covers both
synchronizers, the tile reset pipeline, and the peer's synchronizer for the
in-reset level with a margin of more than 3 cycles of the slower clock.

Core reset alone
   The core returns to idle and any packet being loaded or selection in
   progress is abandoned without a result or event. Bank contents are kept but
   undefined. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the third
   core_clk edge after ``core_rst_n`` falls. The fab side sees the core in
   reset, drops any outstanding configuration transfer, and sends ENABLE,
   USERS and NORM_FLOOR again once the core is out of reset.
   ``s_axis_tready`` stays low until that transfer has reached the core, so
   the first packet after a core reset uses the configuration that the
   registers show. Whenever STATUS reads CORE_IN_RESET, it reads CONFIG_BUSY
   clear, and a write to CONTROL, USERS or NORM_FLOOR completes without a wait
   state. A write that was waiting behind the dropped transfer completes
   either during the reset or once the configuration is sent again; the order
   is free. An event transfer that the reset cuts is counted once or not at
   all, and SELECTED and IRQ_STATUS agree with the count.

Fab reset alone
   The registers return to their reset values and HREADYOUT is high. The core
   sees the fab side in reset, drops any outstanding event transfer and any
   event still pending behind it (events raised during the fab reset are
   lost), and marks its configuration invalid, so no new packet starts. A
   packet already started completes and its result is streamed. Once the fab
   side is out of reset it sends its configuration (after reset, ENABLE = 0
   and NORM_FLOOR = 0), so the core's copy always agrees with the registers.
   The done event of a result whose last beat is taken in the first core
   cycles after ``fab_rst_n`` rises, before the core has seen the fab side
   leave reset, is counted or lost depending on the phase of the clocks.

Both together
   Both sides return to idle. The configuration transfer follows the later of
   the two reset releases.

Floorplan
---------

The top is long and narrow, as wide as the tile row.

- The tiles ``u_tile0`` (west) to ``u_tile7`` (east) sit in one row, all R0,
  with plain channels of 4.32 um between them. A channel holds no cells, so
  every chain and return wire crosses it straight on one M4 track, which the
  identical pin offsets on the two edges of a tile allow.
- West and east margins of 6.48 um beside the row hold the launch register
  stage for ``u_tile0`` and the turnaround from ``u_tile7``'s ``chain_out_y``
  to its ``return_in``.
- Below the row is the bank strip. Each bank ``u_bank<t>`` (8.36 x 33.6 um,
  R0) sits flush with the core's south edge under its own tile, its pins (west
  edge, M4) facing that bank's wrapper and staging logic. The rest of the strip
  holds the top's logic: the ingest distribution with a register stage every
  two tiles, the per-bank staging, and at the west end the ingest landing,
  score engine, sequencer, result stream and registers.
- A bank blocks M1 to M4, so horizontal wires pass it only on M6 or in the
  band of rows between the bank's top and the tile row. That band is 9.72 um
  (8.64 um of rows plus the halo), 2.16 um more than in top-13, whose global
  route overflowed beside ``u_bank1``.
- The ingest landing registers are fixed in the rows beside their pins before
  global placement and released after it, so the placer builds their fan-out
  around them. The stream pins are placed in bit order on every fourth M4
  track from the south edge.
- ``s_axis_*`` and ``m_axis_*`` enter on the west edge at the strip's height.
  ``ahb_*``, ``irq``, ``fab_clk``, ``fab_rst_n`` and ``scan_*`` are on the
  south edge under the west cluster, and ``core_clk`` and ``core_rst_n`` at
  the middle of the south edge.
- The tile is 89.424 x 88.56 um (7,919.4 um2): the locked outline goal of at
  most 7,942 um2 is 60% of tile-16's counted cell area (4,537 um2) over the
  core, with the 1.08 um core margin. Its width is a multiple of 0.432 um and
  its height of 2.16 um, so a tile placed on that grid keeps its rows and pin
  tracks on the top's grid. The die of the top follows from the tile, through
  the floorplan script: 8 tiles, 7 channels, two margins and the core inset
  make it 762.912 um wide, and the tile, the bank strip and the band of rows
  between them 136.08 um high.
- Tiles route M1 to M6 and have their supply pins on M6. The top routes to M7,
  which is vertical, so over the tiles it routes only north-south. M8 and M9
  carry the power mesh, joined to the tiles' M6 straps through M7.
- The top's clock nets route from M5 up: across on M6, up and down on M5 and
  M7. From M4 up, mirror-image branches of the trunk were routed on M4 or M6
  by chance and the tile pins spread over 40 ps at SS (top-15).

Clock tree
----------

core_clk enters at the middle of the south edge. The top builds a balanced
trunk along the strip with a tap under each tile's clock pin. The banks' clock
pins hang on the register tree, not on a macro tree, so that they are clocked
with the logic that reads and writes them. The top's own flops are clocked
late by about the tile's internal insertion, so that the whole array lands
within 100 ps, which the chain hops and the bank ports need.

The top's trunk is an H-tree along the strip: the root under the middle of the
row, a repeater half-way to each half's centre, then buffers at the centres of
the halves, of the quarters and under each tile's clock pin, all SLVT. A tap
drives its tile's pin alone. Each logic branch is fed from the tap's parent and
delayed by a chain of buffers until the mean slow arrival of its registers
reaches the tile pin's arrival plus the midpoint of the tile's insertion, which
the tile's slow view gives (min_clock_tree_path and max_clock_tree_path).

The port registers of the top (the ingest landing and ``s_axis_tready``, the
result stream's outputs) hang on the logic branches like every other register.
Sign-off counts port budgets from the mean clock arrival of all the top's
registers and allows a port register 5% of the period from that mean, so an
early branch for them, as planned first, would miss by about the tiles'
insertion. The budgets therefore count from the mean arrival, which the
integration notes give at SS and FF, and the SoC balances its clock to the
block's insertion as it does for any hardened block with its own tree.

A leaf whose earliest register would lie more than 75 ps ahead of the latest
tile flops (the tile pin's arrival plus the view's max_clock_tree_path) gets
one more buffer a round, for up to six rounds, and a leaf with a stream port
register more than 20 ps ahead of the mean one more for up to three. The
margin to the limit of 100 ps is for the routed tree, whose tile flops came
about 24 ps later than the estimate at the tree step (top-14). After routing,
the last step of the ECO gives the clock buffers of a port register more than
36.4 ps ahead of the mean (the limit less 8 ps) the next slower Vt, leaf
first, while setup, hold and the other port registers keep their margins.

Most of the top's registers sit behind clock gates, each with a subtree of its
own below its logic branch. A gate with a large group sits deeper in the
branch's tree and drives a deeper subtree, so its registers land after the
rest of the branch. Once the tree is built, such a gate takes its clock one
buffer higher in its branch's tree while its registers' mean lies more than
20 ps after the mean of the branch's other registers, for up to three rounds.
A move stands only if the worst setup into the group's D pins stays positive
or does not get worse, because the norm update (``subtract_energy`` into the
norm registers) relies on its capture coming after its launch.

The placement estimate that these steps use does not see how routing treats
each subtree. In top-19 the routed trunk came about 20 ps earlier than its
estimate everywhere, and the score unit's gated norm leaves about 26 ps later
than the rest, so the routed array skew was 99.7 ps at SS. Once the design is
routed globally, each leaf net whose earliest register lies more than 70 ps
ahead of the latest register or tile flop on the global-route estimate gets
one more buffer, for up to three rounds, and timing is repaired again.

The top's four scan chains are stitched by place at placement, and stitched
again leaf by leaf once the tree is final (each chain keeps its flops and its
ports), so that a shift hop changes clock leaf only between leaves.

Routing moves the trunk's subtrees apart (top-16: tile pins 172.9 to 223.4 ps
at SS once extracted). The top's final stage therefore balances the four
subtrees at FF by swapping trunk buffers for slower Vt twins, which keep their
footprint and routing, and then mends the last hold misses at FF by Vt swaps
on their data paths, timed on an extraction with the kit's cut resistances.
After global routing, each register input fed from an input port that is
short of hold gets a buffer, since an input's hold counts from an early
reference clock to a late capturing one.

Budgets at SS: tile pin to tile flop at most 350 ps, root to tile pin at most
245 ps, root to any flop at most 595 ps, skew across the array at most 100 ps.
fab_clk has a small local tree in the west cluster. Skew and insertion are
measured by the project's own script on the flat netlist.

Power
-----

The static IR-drop limit of 2% a rail is shared between the levels, because
their drops add: 1.0% inside the tile, fed at its M6 pins, and 1.0% at the top,
fed at its M9 pins. Each bank counts 2.0 mW. At the top each tile instance is
loaded with the power of the tile's own workload run, so the top's drop
includes the current that the tiles draw through the mesh. The top's grid has
M5 straps every 2.7 um, M6 every 5.4 um, M7 every 5.4 um and M8 and M9 every
10.8 um, and M5 straps every 1.08 um over each bank, whose supply pins are M4
bars. SLVT cells stay at or below 32% of the cells of the tile and of the top.

Clock gating
~~~~~~~~~~~~

Release 1.2 drew 4.25 mW in the start tile and 110.2 mW at the top on the
workload run (sign-off's power, typical corner), against goals of 3.6 mW and
100 mW, with at most 9.5 mW in the top's own cells. The clock made up most of
it:

- Every bank draws 1.345 pJ on each edge of each clock pin, about 6.05 mW a
  bank while idle, and the banks read or write in 5 to 12% of cycles.
- The tile's free-running tree drew 1.15 mW and its 396 free-running flops
  0.54 mW. The tree builder had put BUFx24 at every level, leaves included.
- The top's own cells drew 10.63 mW: 5.66 mW in the buffers of the
  free-running trees (960 on core_clk, the rest on fab_clk) and 0.10 mW in
  the gated ones, 4.00 mW in free-running flops, 0.12 mW in gated flops and
  0.75 mW of logic.

A free-running flop costs about 1.39 uW at its clock pin and about 0.8 uW of
leaf buffer. Most of the top's free-running flops work in one phase of a
selection only: the ingest pipeline while the 32 columns load, the argmax
pipeline for 36 cycles a user and the norm update for 40. The tile's
write-back registers load in every other cycle of a Givens row slot, about
9% of all cycles, and its direction registers once a row slot. The breakdown by
unit comes from ``scripts/power_breakdown.py`` on sign-off's instance table
(``make report-power``).

We therefore put each such register group behind one ``qrd_clock_gate``, with
SE on ``scan_en``. Every register-group enable is made from registers of its
own level, never from an input port, and the landing registers of ports stay
on the free clock. The bank gates take the access enables, which come from
registers in the tile (``bank_ren``, ``bank_wen``) or in the top. The
register-group enables are of two kinds:

- A register that loads only under a condition takes that condition as its
  enable, and the condition leaves its logic. Its behaviour is unchanged.
- A pipeline stage that loaded in every cycle is clocked while any stage of its
  pipeline holds a valid entry. Each stage is read only under its own valid,
  which the enable covers, so a closed gate never changes a value that is used.

A group with a synchronous reset has the reset in its enable, so it is still
reset while its pipeline is idle. The banks' clock pins are gated as well,
because the macro draws its clock energy on every edge. The open share below
is the share of core_clk edges that each gate passes in the workload run of
the RTL (32,685 cycles).

.. list-table::
   :header-rows: 1

   * - gate
     - registers (flops)
     - enable
     - why the enable is safe
     - release 1.2 power, open share
   * - ``u_ingest.u_weight_gate``
     - ``weight_data``, ``weight_beat`` (130)
     - ``land_weight``
     - the load condition itself
     - 0.18 mW, 0.04%
   * - ``u_ingest.u_round_gate``
     - ``round_entries``, ``round_column``, ``round_beat`` (113)
     - ``land_column``
     - the load condition itself
     - 0.16 mW, 4.7%
   * - ``u_ingest.u_sum_gate``
     - the eight squarers, ``square_*``, ``half_*``, ``beat_*`` except the
       valids (about 710)
     - ``round_valid``, any ``square_valid`` bit or ``half_valid``
     - every stage is read only under its valid, and the norm under
       ``beat_valid``
     - 0.99 mW, 4.7%
   * - ``u_ingest.u_column_gate``
     - ``column_sum``, ``norm_index`` (41)
     - ``beat_valid``
     - the load condition of the sum; the score engine reads the index only
       with ``norm_valid``, one cycle after the closing beat
     - 0.06 mW, 4.7%
   * - ``u_ingest.g_stage[t].u_stage.u_write_gate``, 8 gates
     - ``pending``, ``waddr``, ``wdata``, ``mask_upper`` (42 each)
     - ``in_valid``, ``write_any`` or the bank's reset
     - the pending flags change only on a capture, a write or the reset, and
       the write port loads only under ``write_any``
     - 0.47 mW in all, 2.7%
   * - ``u_score.u_scan_gate``
     - operand read, partial products, pair and quad sums, score, with
       their index, last and eligible bits (583)
     - ``scanning`` or any of ``read_valid``, ``partial_valid``,
       ``pair_valid``, ``quad_valid``
     - every stage is read only under its valid, and the best score under
       ``score_valid``
     - 0.81 mW, 2.6%
   * - ``u_score.u_best_gate``
     - ``best_score``, ``argmax_index`` (57)
     - ``take``
     - the load condition itself
     - 0.08 mW, 0.35%
   * - ``u_score.u_update_gate``
     - the two squarers, ``square_index``, ``energy*``, ``subtract_*``
       (about 313)
     - ``update_valid``, any ``square_valid`` bit or ``energy_valid``
     - every stage is read only under its valid, and the norm update under
       ``subtract_valid``
     - 0.44 mW, 2.9%
   * - ``u_score.u_selected_gate``
     - ``selected`` (32)
     - reset, ``clear_selected`` or ``argmax_done``
     - the flags change only in those cycles
     - 0.04 mW, 0.18%
   * - ``u_sequencer.u_pivot_gate``
     - ``result_pivots`` (40)
     - ``argmax_done`` in ARGMAX
     - the load condition itself
     - 0.06 mW, 0.07%
   * - ``u_sequencer.u_write_back_gate``
     - ``write_back_entry``, ``write_back_index`` (37)
     - ``land_valid``
     - the bank 0 write and the norm update read them only under
       ``write_back_valid``, one cycle later
     - 0.05 mW, 2.3%
   * - ``u_core_crossing.u_pending_gate``
     - ``pending_selected`` (48)
     - ``done_event``
     - the load condition itself
     - 0.07 mW, 0.01%
   * - ``u_core_crossing.u_event_gate``
     - ``event_selected``, ``event_done``, ``event_error`` (50)
     - ``event_send``
     - the load condition itself
     - 0.07 mW, 0.01%
   * - ``u_bank<t>.u_read_gate``, 8 gates
     - the macro's ``rclk``
     - ``ram_ren``, tile or top read
     - the macro acts on an edge only with ``ren_in``, which is the same
       signal
     - 1.345 pJ an edge, 3.0 mW of a bank's 6.05 mW when idle, 10.0%
       (bank 0 6.2%)
   * - ``u_bank<t>.u_write_gate``, 8 gates
     - the macro's ``wclk``
     - ``ram_wen``, tile or top write
     - the macro acts on an edge only with ``wen_in``, which is the same
       signal
     - the other 3.0 mW, 11.8% (bank 0 8.8%)
   * - ``u_tile<t>.u_control.u_even_gate``
     - ``even_entry`` (32)
     - ``result_write`` and not ``result_odd``
     - the load condition itself
     - 0.04 mW in the start tile
   * - ``u_tile<t>.u_control.u_word_gate``
     - ``bank_wdata``, ``bank_waddr`` (71)
     - ``result_write`` and ``result_odd``
     - the load condition itself
     - 0.10 mW in the start tile
   * - ``u_tile<t>.u_vector_cell.u_a_gate``
     - ``a_direction`` (12)
     - ``a_load``
     - the load condition itself
     - 0.02 mW in the start tile
   * - ``u_tile<t>.u_vector_cell.u_bc_gate``
     - ``bc_direction`` (12)
     - ``bc_load``
     - the load condition itself
     - 0.02 mW in the start tile

The flop counts are those of the groups in release 1.2's netlist, or of the
RTL where that report gives no group, and the powers are the flops' clock pins
at 1.39 uW each. The new gates cover about 2,490 of the 2,812 free-running
core_clk flops. Weighted by the open share they leave about 75 flops' worth of
clock on, so we expect about 2,420 x 1.39 uW = 3.4 mW less at the clock pins
and about 2,420 x 0.8 uW = 1.9 mW less in leaf buffers. The 20 register
gates and 16 bank gates add their own clock pins to the free tree. The top's
own cells would then draw about 5.3 mW and those pins instead of 10.63 mW.
The banks' clock energy falls from 48.4 mW to about 5.1 mW (3.03 mW a pin
times its open share), so with the tiles unchanged the top would draw about
56 mW. These are estimates from the figures above; the measured figures are
in the closure record.

Left on the free clock are the stream landing (``u_ingest.land_data`` and its
flags), the return landing in the sequencer, the east turnaround register and
the control state. The two landings and the turnaround take a tile pin or an
input port directly, and the control flops are too few to pay for a gate.

In the tile, the chain link and the return stage stay on the free clock,
because they cross to the neighbouring tile flop to flop and their hold at FF
is set against the neighbour's clock arrival. So do ``givens_m_q`` and
``swap_r_q``, whose load enables come late in the cycle from the Givens
sequence and which launch the tile's longest path, and the control state.

The tile's tree is built from BUFx4, BUFx8 and BUFx12f (LVT). Left to itself
the tree builder characterizes BUFx24 alone and puts it at every level, which
cost 1.15 mW on the free-running branch of release 1.2, 23 BUFx24 leaves
driving about 17 flops each and 20 BUFx24 delay cells among them. With the
smaller buffers and the new gates, the estimate at the tree stage (placement
parasitics, release 1.2's activity) falls from 4.29 to 3.57 mW, and the
insertion at SS from 306 to 296 ps.

Sizes
-----

The plan estimated the tile at about 24,000 cells and the top at about
18,000 of its own, about 210,000 placed cells in all. The first syntheses,
with the flow's settings (no ABC, LVT, RVT and SLVT, ASAP7 at SS), gave more.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - area (um2)
     - flops
   * - ``qrd_tile``, 14 micro-rotations
     - 24,000
     - 33,275
     - 4,485
     - 4,632
   * - ``qrd_tile``, 12 micro-rotations
     - 24,000
     - 30,364
     - 4,080
     - 4,141
   * - ``rockling_qrd`` own logic, banks and tiles excluded
     - 18,000
     - about 40,800 with buffers
     - about 64,300 with the banks
     - 6,580

MICRO_ROTATIONS moves the tile's size most, so it is set to 12, the value in
the allowed range nearest the plan. The tile is then still 27% over, and we
take about 30,000 cells as its planned size. Five unrolled CORDICs of 12
stages, each stage two 18-bit add-subtracts and 36 or more pipeline flops, and
ten gain correctors of seven terms make up nearly 90% of it, so the excess is in the
arithmetic that the function needs.

The top is about twice its estimate. Its flops are the main cause: 2,048 in
the eight per-bank stagings (two beats of 128 bits each), 1,664 in the norms
and weights, about 600 in the distribution stages along the strip, and the
pipelines of the eight squarers and the score multiplier. The corrected
planned size of the top is about 40,000 cells, still within the 1.5 times the
locked 36,000 that the size check allows. The whole design is then about
280,000 placed cells.

RTL freeze
----------

The RTL was frozen at the RTL of commit f7d9216, and the files under ``rtl/``
changed since then only as listed below. The first full pass (tile-13 to tile-15, top-09
to top-13) called for no RTL change: its misses were met in the constraints
(the split of the hop's minimum between the tiles, the second setup cycle from
``scan_in`` outside shift mode), in the clock trees and in an ECO on the routed
tile (SLVT swap of 26 cells). From the freeze on, the tile's outline is a
goal on ``die_area_um2`` in the locked limits: at most 7,942 um2, 60%
utilization of tile-16's counted cell area, met by the 89.424 x 88.56 um
floorplan (Floorplan above). A later RTL change needs a reason from a report, a
review finding or a failing test. The closure after the first full pass
changed no RTL: its fixes are in the floorplan, the constraints, the clock
routing layers, the scan order, the tile's views and two hooks of the top's
flow (input hold after global routing, Vt swaps on the routed top).

Changes since the freeze:

- ``qrd_bank``, ``qrd_ingest``, ``qrd_ingest_stage``, ``qrd_score``,
  ``qrd_sequencer`` and ``qrd_core_crossing``: clock gates on the banks'
  clock pins and on the register groups that idle outside their phase
  (Power, Clock gating). Sign-off's power of release 1.2 gave the top 110.2 mW
  and its own cells 10.63 mW on the workload run, against goals of 100 mW and
  9.5 mW. The testbench is unchanged and passes.

- ``qrd_tile_control`` and ``qrd_vector_cell``: clock gates on the write-back
  registers and on the A and B/C direction registers, which loaded by enable
  on the free-running tree (Power, Clock gating). Sign-off's power of release
  1.2 gave the start tile 4.25 mW against the goal of 3.6 mW. The tile's tree
  moved from BUFx24 to BUFx4, BUFx8 and BUFx12f in the same change. The
  tile's views, and so the top's flat timing against them, come from the
  rebuilt tile.

- ``qrd_tile_control``: the tile's assertions start only once the tile has
  been held in reset. The top drives the tile's ``core_rst_n`` from a register,
  which the top's gate-level runs start at random, and ``givens_ready_before_slot``
  and ``no_command_in_pass`` fired in those runs before the reset arrived
  (sign-off's gatesim of top-13). The arming flag is read only by assertions,
  which synthesis removes with it, but Yosys then maps ``u_control`` to other
  gates (same cell area and flop count). Sign-off's RTL comparison of
  tile-15's final netlist with the current RTL passed, and tile-16, rebuilt
  from the current RTL by ``make signoff``, is signed off.

Norm floor ECO
--------------

The norm floor arrives after release 1.3's database is frozen, so release 1.4
is release 1.3 with the floor added as a functional ECO on the routed top.
Release 1.3's RTL, flow scripts and testbench stay as they are, and ``make``
still rebuilds release 1.3 and signs it off. The tile is not touched: its GDS,
LEF and Liberty views are release 1.3's. The reset-crossing fix (Resets) is
a second RTL patch of the same ECO, so the ECO'd top of release 1.5 carries
both changes on release 1.3's routed top.

- The RTL, model and testbench changes are patches in ``eco/``, which
  ``make`` applies to copies under ``build/eco/``. The locked testbench and its
  cases stay as they are. The floor's own test inputs are new files in
  ``tests/cases/``.
- The ECO stage starts from the base top's routed database of the same run.
  The changed logic's cells are removed and the new cells placed near the
  logic they join, with every other cell locked; a new flop stays within
  10 um of the clock leaf that it hangs on. An output port that the new logic
  drives gets a port buffer as the base's other outputs have. Only the nets
  whose pins changed, and kept nets whose lower wires lie over a new cell,
  lose their wires and are routed again; every other net is held in place
  while the new nets are routed, and a second routing pass mends the spacing
  between new and kept wires. The new flops join an existing scan chain of
  their clock and hang on the top's clock tree.
- The stage then swaps the capturing flops of setup checks under 10 ps to a
  faster Vt, runs the flow's own setup, hold and port-register steps on the
  routed database, fill, the GDS and the hand-off views.
- The ECO's sign-off configuration includes the top's locked limits and adds a
  ``[frozen]`` table against the base's routed database (ports, pins, pin
  order, outline, placement and clock tree, with the ECO's own cells as
  exceptions) and goals on the ECO's size.

No tool computes a functional patch, so the stage computes it from the two
synthesized netlists. Synthesis maps the flat top afresh, and about 2,400
sinks whose logic did not change come out with a different structure. Such
a sink is kept only where random simulation of both cones (2^18 patterns)
gives the same word and a SAT proof of the two cones, with registers, ports
and macro outputs as free inputs, finds them equal; every other sink counts
as changed. The registers that synthesis merged under other names are paired
by the same simulation and proof. For a changed sink the patched netlist's cone is copied into the
database, gates of the base that compute the same function are reused, and
gates that then drive nothing are removed. Sign-off's ``equiv`` then proves the
patched database register by register against the patched RTL's synthesis.

ECO size goals
~~~~~~~~~~~~~~

The goals come from the norm-floor patch applied to release 1.3's routed top
(closure record, Norm floor ECO). They were set from the first trials
(eco-2 and eco-5); the stage as it stands gave the eco-11 column's figures
in sign-off of run eco-11 (on a copy of release 1.3's top) and the eco-16
column's in release 1.4's release run (commit 17e8473, on that run's base
top-33). The ECO now also carries the reset-crossing fix, and the stage
proves the cones it keeps, so the patch changes the USERS load as well. Its
patch list removes 171 base cells on top-34 (run eco-18), over the floor's
goal, so the goal on removed cells is derived again from that list with the
same 25%. The eco-19 column is release 1.5's release run (commit bcc3618,
on that run's base top-35):

.. list-table::
   :header-rows: 1

   * - figure
     - eco-2 and eco-5
     - eco-11
     - eco-16
     - eco-19
     - goal
     - derivation
   * - ``cells_added``
     - 575 (548 of the patch, 27 of repair)
     - 612 (585 of the patch; 4 port buffers, 11 repair and 12 hold buffers)
     - 612
     - 612
     - at most 700
     - 101 flops, the 36-bit compare, the AHB read and decode logic and the
       copied cones of 253 changed sinks, with 20% for repair after the final
       steps
   * - ``cells_removed``
     - 127
     - 148
     - 148
     - 171
     - at most 215 (160 for the floor alone)
     - the base gates of the changed cones that nothing else reads, with 25%
       (171 with the reset-crossing fix)
   * - ``cells_resized``
     - 0 before the final steps, 15 after (eco-5)
     - 20
     - 21
     - 33
     - at most 100
     - Vt swaps of the final setup, hold and port-register steps (release
       1.3's base needed 30) on the new paths as well
   * - ``cells_moved``
     - 0 (every base cell locked)
     - 0
     - 0
     - 0
     - 0
     - legalization moves only new cells
   * - ``nets_rerouted``
     - 459 before the detailed route; 1,268 after it (eco-5)
     - 1,499
     - 1,503
     - 1,599
     - at most 2,000
     - the nets whose pins changed, and up to as many kept nets whose wires
       lie over new cells (421 in eco-11)

