Design review
=============

The plan was reviewed before design work by reads that had only the
requirements and the plan. Each finding below is a failing case worked through
the plan, with the fix that the specification now carries and the test or run
that covers it. A second read of the plan added cases S1 to S5, and a read of the clock
gating for the power goals added G1 to G6. A read of the norm-floor change
(release 1.4), with only the change and the documents of release 1.3, added E1
to E5. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - User 3: tile 0 rotates rows 3 to 7 only and would start group 1 after
       5 row slots, so group 1 lands in tile 1 while tile 1 still rotates group
       0, and the single landing register loses 16 values.
     - high
     - Every tile spends 8 row slots of 16 cycles on each group, skipped rows
       included, and starts group 1 exactly 128 cycles after group 0.
     - Testbench run ``test=workload`` (USERS 8, bit-exact against the model);
       the tile's assertion that no ``y`` value lands while it rotates another
       group, and the tile unit test that shows it firing on an early stream.
   * - R2
     - A full-scale pivot column drives the Givens engine's ``x`` past 16 when
       the 1/K correction sits at the output, so ``r`` wraps negative.
     - high
     - 1/K at each CORDIC's input, banks in Q5.11, so no intermediate value
       exceeds the true magnitude (at most 11.31).
     - Model test of full-scale columns ((-1,-1) and (1-2^-15)(1+j) in every
       row) with wrap detection; testbench run ``test=corners``.
   * - R3
     - User 0 picks a column whose row 0 is zero. A CORDIC vectoring of (0, 0)
       turns by the full CORDIC range (99.85 degrees) and leaves part of row 0
       behind in every other candidate's norm.
     - high
     - Row ``k`` is an exact swap, in the RTL and the model.
     - Model test of the zero pivot row against a true QR; testbench run
       ``test=corners``.
   * - R4
     - Toggle crossings: a reset of one domain alone makes a phantom or lost
       event, or leaves the core on a USERS that the register does not show.
     - high
     - Four-phase transfers, each domain's in-reset level crosses to the other,
       and a side whose peer is in reset drops its requests and clears its
       handshake.
     - Testbench runs ``test=core_reset``, ``test=fab_reset`` and
       ``test=both_reset``: each reset after a selection and after
       back-to-back register writes, checking irq, STATUS, SELECTED and the
       USERS that the next packet uses.
   * - R5
     - Two AHB writes to USERS 2 ns apart: the core samples USERS across the
       second change and can capture a value outside 1 to 8.
     - medium
     - ENABLE and USERS cross by a four-phase transfer with the data held until
       acknowledged; a write while a transfer is outstanding waits with
       HREADYOUT low.
     - Testbench run ``test=config``: back-to-back writes while packets start,
       each result checked against one complete written USERS.
   * - R6
     - A 78 x 78 um tile is 59% full at synthesis and above 65% once scan,
       tree and repair buffers are added.
     - medium
     - The tile is sized for the routed area from the first synthesis and the
       measured growth.
     - Utilization of the placed tile from the flow's placement check, and
       later of the routed tile.
   * - R7
     - The cycle table counted 15 cycles a row and 30 for the result.
     - low
     - A group advances one row every 16 cycles and the result needs about 40
       cycles. The total is about 11,000 cycles, under 18,000.
     - ``FIGURE selection_cycles`` of the testbench run ``test=workload``.
   * - S1
     - Port registers clocked late to match the tiles change the outputs about
       590 ps after the core_clk pin, past the 284 ps that ``s_axis_tready``
       has and the 507 ps that ``m_axis_*`` have, once the tree is built.
     - high
     - Planned first: port registers on an early branch of the tree. Changed
       before the top's tree was built, because sign-off counts port budgets
       from the mean arrival of all the block's registers and allows a port
       register 5% of the period from it: the port registers now sit on the
       logic branches with the rest, the budgets count from that mean, and the
       integration notes ask the SoC to balance its clock to the block's
       insertion, as for any hardened block with its own tree.
     - Sign-off's port budgets and clock checks (port skew) on the routed
       top.
   * - S2
     - The top's IR run counts 2.0 mW a bank but no current for the eight
       tiles, so the drop at the tile pins is underestimated by about 80 mW of
       load.
     - high
     - Each tile instance is loaded with the power of its own level's
       workload run, which is sign-off's default for a hardened block; the top
       configuration sets no override for ``qrd_tile``.
     - The top's ``ir`` check after routing (not built yet).
   * - S3
     - After a core-only reset with ENABLE set, a packet offered in the first
       cycle is taken before the configuration has crossed, read as disabled,
       and lost.
     - high
     - ``s_axis_tready`` stays low after a core reset until the configuration
       transfer has completed. A packet offered with ENABLE clear waits.
     - Testbench run ``test=core_reset``: a packet offered in the first cycle
       after the reset is held off and then processed.
   * - S4
     - After a fab-only reset the registers read ENABLE 0 while the core keeps
       selecting with the old ENABLE and USERS.
     - high
     - The fab side sends its configuration after the end of a reset of either
       domain, and the core marks its copy invalid while the fab side is in
       reset.
     - Testbench run ``test=fab_reset``: registers against the core's
       behaviour after the reset, and USERS 8 on the next packet.
   * - S5
     - The chain command cannot tell tile 0 of user 0 (swap on row 0) from
       tile 1 (Givens step on row 8), since both receive ``skip = 0``.
     - high
     - The command carries a start-pivot bit. The sequencer sets it for tile 0
       and every tile clears it when forwarding.
     - Testbench run ``test=workload`` (user 0 bit-exact) and the tile unit
       test of tile 0 and tile 1 for user 0.
   * - C1
     - Closure: tile-16 (91.584 x 90.72 um, 8,308.5 um2) is over the locked
       outline goal of 7,942 um2 (60% of its own routed cell area), and every
       position at the top follows from the tile's size.
     - medium
     - The tile is 89.424 x 88.56 um on the same 0.432 and 2.16 um grid, its
       pins at the same offsets; the top's row, channels, strip, trunk taps and
       pin positions come from its floorplan script reading the new abstract.
     - The tile's sign-off (``die_area_um2`` goal, timing) and the top's in
       ``make signoff``; ``check-pin-offsets`` and ``check-channels``.
   * - C2
     - Closure: the top's chains, stitched by place before the tree exists,
       cross clock leaves on most shift hops, and 1,533 of top-15's 2,912 hold
       buffers served such hops.
     - low
     - The top's four chains are stitched again leaf by leaf once the tree is
       final; each keeps its flops, its ports and no chain ends on a
       synchronizer's first stage.
     - ``check-scan-top`` (shift through every chain of the final netlist) and
       sign-off's crossings check in ``make signoff``.
   * - G1
     - Clock gating: 20 more gates in the top and 4 in each tile put about
       2,600 more flops behind ICGs. The top's rounds only delay early leaves,
       so a gated leaf that routes late (the score unit's gated norm leaves
       came 26 ps late in top-19, at 99.7 ps of array skew) cannot be pulled
       in, and the array skew can pass 100 ps.
     - high
     - The tree step lifts a gate up its branch's tree while its registers
       land more than 20 ps after the rest of the branch, unless the move
       makes setup into the group worse and negative, and the rounds after
       global routing measure every leaf, gated ones included. In trial
       top-24 the norm gate (1,152 registers) landed 50 ps late and was
       lifted, which broke the norm update; the step now keeps it (top-26).
     - ``check-clock-top`` (array skew at SS and FF on the routed top, latest
       leaf by gate) and sign-off's clock skew in ``make signoff``.
   * - G2
     - Clock gating: the freeze record listed no tile change, while the tile
       gains four gates and a new tree, so the top's flat timing would be set
       against views of the old tile.
     - medium
     - The freeze record lists the tile's changes; the tile's views and the
       top come from the rebuilt tile in the same run.
     - ``make signoff`` (tile views, top, ``check-flat-timing``).
   * - G3
     - Clock gating: free-running registers feed gated ones with no cell
       between (``land_data`` to ``weight_data``), so a gated leaf that is late
       at FF leaves only clock-to-Q for hold.
     - medium
     - Hold repair after the tree and after global routing inserts buffers on
       such paths, and the final stage mends what is left.
     - Sign-off's hold at FF in func and shift on the routed top.
   * - G4
     - Clock gating: the plan said every enable comes from the top's
       registers, but the bank gates take the tiles' ``bank_ren`` and
       ``bank_wen`` through an OR, and the gates' SE pins take ``scan_en``.
     - low
     - The plan names both. ``scan_en`` is 0 by case analysis in func and 1 in
       shift, and the bank enables are timed through the tile's views.
     - Sign-off's setup at SS and hold at FF at the gates' enable pins.
   * - G5
     - Clock gating: slips in the plan's power text (one row at 0.17 mW for
       130 flops, 20 gates where the top gains 36, the tile's write-back
       load rate, and no estimate for the banks).
     - low
     - The plan's text is corrected; the bank estimate is stated.
     - Sign-off's power of both levels and ``make report-power``.
   * - G6
     - The tile schedule gave the B/C loop and the Givens recurrence in
       figures for 14 micro-rotations, while the built design has 12 and two
       padding registers in the loop.
     - low
     - The plan gives the padding registers, their clock gate and the figures
       at 12.
     - The tile's assertion that the Givens bits of a row slot are ready
       before its first candidate enters B and C, in every bench run.
   * - E1
     - Norm floor: a routing ECO on top-15's routed database rerouted every
       net from its guides, counted 1.68 million markers and crashed. The
       floor needs about a hundred new flops and a 32-bit compare, which Vt
       swaps cannot make, and setup stood at +5.6 ps only after 24 swaps.
     - high
     - The ECO stage destroys only the changed nets' wires with every other
       cell locked, is tried first on a copy of release 1.3's routed top, and
       ends with the flow's setup, hold and port-register steps.
     - The ECO trials on copies of top-31 and on top-32, a rebuilt base
       (closure record, Norm floor ECO), and release 1.4's release run
       (eco-16 on its base top-33): sign-off of the ECO'd top with
       ``--record`` and ``--release`` passed, ``frozen`` included, with 612
       cells added, 148 removed, 21 resized, 0 moved and 1,503 nets rerouted;
       setup +4.68 ps, under the +5 ps kept (closure record, Release run of
       17e8473). Release 1.5's release run (eco-19 on top-35, with the
       reset-crossing fix as a second patch) passed the same, with 612
       cells added, 171 removed, 33 resized, 0 moved and 1,599 nets
       rerouted, setup +4.60 ps (closure record, Release run of release
       1.5).
   * - E2
     - Norm floor: a register at 0x24 breaks the locked testbench, which
       writes 0xFFFF_FFFF there as an unmapped address and then expects
       STATUS to read 0 while the write's transfer keeps CONFIG_BUSY set.
     - high
     - NORM_FLOOR is at 0x28, which the locked testbench never touches.
     - Every locked run on the patched RTL; ``test=floor_ahb`` (0x24 and 0x2C
       unmapped, no transfer started).
   * - E3
     - Norm floor: a floor on ``weight * norm`` drops a strong user with a low
       weight (weight 0x00FF, norm 2^24) and keeps a weaker full-weight one,
       so it follows priority, not residual energy.
     - high
     - The floor is compared with the pick's residual norm, unshifted.
     - ``test=floor_stops`` (a stop after each ``k``, the floor equal to and
       one above the pick's norm, and that packet); the floor model tests.
   * - E4
     - Norm floor: a floor copied at the end of the load lets a transfer that
       completes between a packet's first and last beats change a packet that
       has started.
     - medium
     - The floor is sampled with USERS at the packet's first beat.
     - ``test=floor_config`` (floor transfers completing inside a packet's
       load at several beats, and racing its first beat).
   * - E5
     - Norm floor: the top's rebuild did not repeat (top-29 and top-31), so a
       rebuilt base is not exactly release 1.3's top, and the array skew
       (98.6 of 100 ps) can move under the ECO.
     - medium
     - The ECO starts from the base built in the same run and signed off in
       that run. The cause of the difference is traced (closure record,
       Repeatability of the top's rebuild).
     - Top-32, a rebuild with the traced cause mended, against top-31 (same
       cells and places, another route, setup +2.9 ps); in release 1.4's
       release run top-33 came out byte-equal to top-32 and eco-16 to eco-15,
       the base's sign-off passed with ``--record`` and ``--release``, the
       ECO's ``[frozen]`` check against it passed, and ``check-clock-top`` on
       the ECO'd top read 97.2 ps at SS (closure record, Release run of
       17e8473). In release 1.5's release run every database of tile-29,
       top-35 and eco-19 came out byte-equal to tile-28's, top-34's and
       eco-18's (but the base's ``5_1_grt.odb``), and the same checks passed
       (closure record, Release run of release 1.5).

