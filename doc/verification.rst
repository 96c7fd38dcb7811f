Verification
============

The design is checked against a bit-exact Python reference model at three
levels: the model's own tests against a floating-point QR, unit tests of the
tile and of the top's units, and the self-checking top-level testbench, which
sign-off runs on the RTL, on the netlists and with mutants.

Reference model
---------------

``model/qrd_model.py`` reads MICRO_ROTATIONS and the gain constant from
``rtl/qrd_pkg.sv``. ``tests/test_model.py`` compares it with a floating-point
greedy QR on packets without near-ties (worst R error 14 Q5.11 LSB at 12
micro-rotations, tolerance 0.02), and covers ties, USERS of 1 and 8, full-scale
columns without a wrap, the zero pivot row, zero weights, a norm clamped at
zero, and the package parameters. ``model/gen_cases.py`` writes the bench's
cases into ``tests/cases`` and checks that every corner packet still hits its
corner; ``--check`` fails when the committed cases differ from the model.

Unit tests
----------

- ``tests/tile``: one tile driven to the specification's schedule from the
  model's traces, for tiles 0 to 7, users 0 to 6 and 12 to 14
  micro-rotations, compared on the chain outputs and the bank contents. A
  negative target sends the y stream 10 cycles early and passes only when the
  landing assertion fires.
- ``tests/top_unit``: the ingest against the model's norms and bank contents,
  malformed packets, the registers and crossings with each reset alone, and the
  result stream under backpressure.

Testbench
---------

``tb/rockling_qrd_tb.sv`` is written from the interface and the
specification. It checks every result beat bit-exactly against the cases, and
the port rules of the interface in every cycle.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - three packets of 8 users back to back, ``FIGURE selection_cycles``
   * - ``test=users``
     - USERS 1, 3 and 2, with the next USERS written during a selection
   * - ``test=corners``
     - ties, zero weights, full-scale columns (R2), the zero pivot row (R3), a
       clamped norm
   * - ``test=stalls +seed=1``
     - ingest gaps, result backpressure, a packet offered during a result
   * - ``test=malformed``
     - early, missing and late tlast, a wrapped beat count, event merging
   * - ``test=ahb``
     - every register, ERROR responses, wait states, irq
   * - ``test=core_reset +seed=2``
     - core reset alone mid-packet, mid-selection and mid-result, in each fab
       cycle of a configuration transfer and in the first 16 core cycles after
       a packet error, and an ingest beat in the first cycle after
   * - ``test=fab_reset +seed=3``
     - fab reset alone mid-packet, mid-selection and mid-result, in each fab
       cycle of a configuration transfer and in the first 16 core cycles after
       a packet error, a packet offered as the reset falls, and an AHB write on
       each of the first four edges after release
   * - ``test=both_reset +seed=4`` (random start)
     - both resets released together after exactly 20 ns at power-on, then
       both mid-packet with accesses in the first cycles after, staggered
       releases mid-selection and mid-result, and both in the first 8 fab
       cycles of a configuration transfer
   * - ``test=config +seed=5``
     - back-to-back USERS writes racing packet starts, ENABLE cleared inside a
       packet
   * - ``test=core_reset_sweep +seed=6`` (random start)
     - core reset released first after exactly 20 ns at power-on, then core
       resets of exactly 20 ns in each core cycle of a USERS transfer, a done
       event, a packet-error event, a waiting USERS write and the
       configuration sent after a fab reset, STATUS and a USERS write during
       the reset, and accesses in the first cycle after
   * - ``test=fab_reset_sweep +seed=7`` (random start)
     - fab reset released first after exactly 20 ns at power-on, then fab
       resets and both resets together of exactly 20 ns in the same
       transfers, one reset starting in each core cycle of the other, a
       result taken from the first cycle after a fab reset, and accesses in
       the first cycle after

Results of the release runs of releases 1.1 and 1.2 (``make signoff`` of
4adbe2c and of 5c564b7, sign-off on each build folder): all twelve runs pass at
both levels, selection_cycles 10,831.
The tile's configuration lists the same twelve runs as the top's since that
commit (it had the ten runs of the earlier bench before); the tile's gate-level
simulation passes them too (24 of 24 items).

Resets
~~~~~~

The reset runs follow the specification (Resets) and the interface description
(Ingest stream, AHB-Lite registers). A run marked random start passes
``+verilator+rand+reset+2`` and its own seed, so every flop of the design starts
at a random value, and its power-on reset ends after exactly the minimum length
of 20 ns. Every register must then read its reset value, and the first packet
must give the model's result.

The sweep runs hold every reset at exactly 20 ns. A pulse starts and ends clear
of both clock edges, so each sweep step lands in one known core cycle.

- A reset falls in each core cycle of every transfer between the clocks: a
  USERS transfer, a done event, a packet-error event, and the configuration
  sent after the peer's reset. On the RTL a configuration transfer takes 9 fab
  cycles and an event transfer ends 17 to 20 core cycles after its cause, and
  the sweeps run a few cycles past both.
- After each reset an ingest beat is offered in the first core cycle and an
  AHB read is issued on the first fab_clk edge. After a core reset the packet
  waits for the configuration and must use the USERS that the registers show.
  After a fab reset the packet waits for ENABLE and every register reads its
  reset value, and when the fab reset ends last the read gets the ERROR
  response.
- Late in a core reset STATUS must read CORE_IN_RESET with CONFIG_BUSY clear,
  and a USERS write must complete without a wait state.

Every run also checks that no port takes a transfer while its logic is in
reset. ``s_axis_tready`` and ``m_axis_tvalid`` must be low from the fourth core
edge of a core reset, and ``ahb_hreadyout`` high from the fourth fab edge of a
fab reset. Between packets ``s_axis_tready`` must stay low from 3 fab cycles and
4 core cycles after ``fab_rst_n`` falls until CONTROL is written.

The specification (Resets) leaves three outcomes free, and the bench accepts
either result in each case:

- An event whose transfer a core reset cuts may be counted once or dropped.
  SELECTED and IRQ_STATUS must agree with the count.
- The done event of a result whose last beat is taken in the first core cycles
  after a fab reset may be counted or lost.
- A USERS write that waits behind a transfer that a core reset drops may
  complete during the reset or after the configuration is sent again.

The bench does not offer a non-IDLE AHB transfer during ``fab_rst_n``, which
the interface rules out. The existing ``fab_reset`` run accepts an
ERROR_COUNT of at most 1 after its packet-error sweep where the specification
gives 0; ``fab_reset_sweep`` requires exactly 0. The random start is two-state
(no X and no metastability); unknowns after reset are the four-state check's
job.

With the two sweep runs added, all twelve runs pass in about 7 s of simulation
together (2.2 s and 2.0 s for the sweeps).

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic. In the
release runs of 4adbe2c and 5c564b7 the bench catches 28 of 30 and 16 of 20 at the top (bars
26 and 14), and 26 of 30 and 19 of 20 at the tile (the tile tested where it
stands in the top), as in the runs of 971c2af, d0bfdf0 and f7d9216, and at
the tile again in the run of d91960d. The tile's overall score sits exactly at
its bar. The clock gates of release 1.3 (function runs of 40f9689 at both
levels) leave the same scores and the same eleven survivors, some under new
numbers. Two gate mutants were drawn at the top (the reset term of a staging
gate's enable, and a gate's test enable stuck at 1); sign-off's proof showed
that neither changes an output, and replaced them.

A test was sought for each of the eleven survivors. None of them changes a
port of the block in any input sequence that the specification allows, so each
keeps an argument instead of a test, and the bench is unchanged. To check the
arguments, every top output was compared in every cycle with and without each
mutant, using a copy of the bench that prints the ports on each rising edge of
their clock. This covered the twelve runs, and for the seven survivors in
``qrd_tile_control`` and ``qrd_chain_link`` five more seeds each of
``stalls``, ``core_reset``, ``both_reset``, ``config`` and
``core_reset_sweep``. Only the ENABLE copy in the crossing showed a
difference, inside the latency that the interface allows.

Sign-off's proof did not settle any of them. At the top every proof log is
empty, because the proof of the whole top runs out of its time limit. At the
tile the proof sees the tile alone with free inputs, where two of the mutants
do reach a pin (the Givens gate in the first frame, the pivot entry in the
second), while the top drives the tile only on its fixed pass schedule. The
other three tile proofs found no difference within their 8 frames, far short
of the 312-cycle pass.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no port shows it
   * - top
     - ``qrd_sequencer`` LOAD qualifier of ``result_users`` stuck at 1
     - ``load_done`` is high only in LOAD. The sequencer enters LOAD on
       ``packet_end``, which comes only while it is idle, because
       ``s_axis_tready`` stays low from a packet's last beat until its
       result's last beat is taken, and ingest and sequencer share one reset.
   * - top
     - ``qrd_result`` index not held after start
     - ``start`` comes only at the end of a selection, when the previous
       result's last beat has been taken. The output, spare and fill
       registers are then empty, as after a core reset, so the index beat is
       issued in the cycle after start, the one cycle in which the flag is
       still held.
   * - top
     - ``qrd_tile_control`` rotator A enable one cycle early or always on
     - An early or idle clock only shifts rotator A before the first
       candidate enters it in pass cycle 27. The B/C input register takes A's
       output from cycle 40 on, when it holds that candidate in both cases,
       and from cycle 27 the enable is the same.
   * - top
     - ``qrd_chain_link`` r landing register loads while valid is low
     - ``u_tile4``'s ``chain_out_r`` changes only with its valid, so
       ``u_tile5`` takes the new r one cycle later and then holds it. The
       Givens seed reads r 23 cycles after it lands. A launch cut by a core
       reset can change ``chain_out_r`` without the valid, but ``u_tile5`` is
       then in reset too, and the next pass brings a new r before the seed.
   * - top
     - ``qrd_core_crossing`` ENABLE copy loads outside the take cycle
     - A CONTROL write reaches the ingest one core edge after its data phase
       instead of after the synchronizer, so ``s_axis_tready`` rises on the
       second edge (``test=users``: cycle 91 instead of 96) and a packet can
       be taken on the third. The interface (AHB-Lite registers) leaves this
       free. It only bars an effect on a packet whose first beat is taken
       within two ``core_clk`` edges of the data phase, which the bench's
       ingest monitor checks for ENABLE and USERS.
   * - tile
     - ``bc_slot`` bit stuck at 1 in the B/C enable
     - It adds B/C direction loads in pass cycles 8, 24 and 296. The first
       two are replaced by the load of the first rotated row before its first
       candidate enters B and C, and the third comes after the last candidate
       of group 1 has taken its directions. Each stage carries its own
       direction bits.
   * - tile
     - Givens clock gate test enable stuck at 1
     - Within a pass the gate is open anyway. Between passes the engine
       clocks stale values that the next pass never reads, because a chained
       tile seeds the loop register in the cycle before its first Givens row
       and the start tile at the end of the swap row, whose result is neither
       stored nor launched. The cost is clock power. Sign-off sets aside only
       a test pin that rises in test mode, not one held high.
   * - tile
     - pivot entry load active while idle
     - The entry register also loads while the tile is idle and up to pass
       cycle 3. The phase engine reads it from cycle 5, when the pivot entries
       arrive, and rotator A from cycle 27, so no extra value is read.
   * - tile
     - Givens seed one cycle early in a chained tile
     - The seed comes in pass cycle 18 instead of 19. r has stood in its
       landing register since before the command, and the engine is not
       clocked in cycle 19, so its loop holds the same bits when row 0 enters
       in cycle 20.
   * - tile
     - command fields captured in every cycle
     - In ``u_tile1`` to ``u_tile7`` the landed fields change only as the next
       command lands. In ``u_tile0`` they carry the sequencer's pivot and
       user, which change only at the next argmax, after all 32 candidates
       have returned and long after the tile's 312-cycle pass. No decode that
       reads them acts while the tile is idle.

All eleven rest on the fixed pass schedule (specification, Tile schedule) or
on the interface's handshakes, so a test that caught one would have to break
the schedule or the interface. Sign-off's bench and mutant checks, run again at
both levels on the unchanged bench, drew the same mutants and gave the same
verdicts as the release run.

Assertions in gate-level simulation
-----------------------------------

Gate-level simulation starts every flop at a random value or at one. The
top's assertions are therefore enabled by the raw ``core_rst_n`` as well as
the synchronized reset, so that they judge nothing before the reset has
acted. Before this, every gatesim run of the tile's sign-off (run tile-10)
failed at time 0 on the bank wrapper's and the ingest's checks.

The top's gatesim simulates its synthesized and final netlists with each of
the eight tiles taken from its RTL, because the tile is a macro there. The
tile's own assertions therefore run in it, driven by the top's netlist. They
are gated by the tile's ``core_rst_n`` pin and its ``checks_armed`` flag, and
in the release runs of 4adbe2c and 5c564b7 every gatesim run passed from three
random starts and from all ones, so none fired. The tile's netlist runs only
in the tile's own gatesim, where its assertions are no longer present.

Coverage
--------

Coverage runs in CI at both levels. On commit f7d9216 the bench reaches 100%
of the tile's lines and branches, and 99.8% of the top's lines (836 of 838)
and 99.1% of its branches (331 of 334). The points left are a sequencer state
that no legal sequence enters and two else arms of enables that are always set
while their register group runs. No exclusion is used.

With the clock gates of release 1.3 (commit 40f9689) the top reaches 100% of
its lines and 99.0% of its branches (three points left), and the tile 100% of
both. The third point at the top is new: the else arm of ``argmax_done`` in
the update of ``selected``, whose gate opens only on a reset, a clear or
``argmax_done``, so with the gate open and the first two false the third is
always true. In release 1.2 the top read 100% and 99.4%.

Norm floor (release 1.4)
------------------------

Release 1.4 adds NORM_FLOOR as a functional ECO on release 1.3, so release
1.3's model, bench and cases stay as they are. The floor's model and bench are
the patches ``eco/model.patch`` and ``eco/tb.patch``, which ``make
eco-sources`` applies to copies under ``build/eco`` together with the RTL
patch. The patched model takes the floor as an argument of ``select``
(default 0).

A result under a floor is the start of the same packet's result at floor 0:
the first U index bytes and R rows 0 to U-1 over those columns. U is the first
user from 1 on whose pick has a residual norm below the floor, or USERS. The
patched generator (``make eco-cases``) therefore writes the ``floor`` case in
the locked format, with the results at floor 0, and adds ``floor.norm.hex``
with the residual norm of every pick when it was made. The bench works out U
from those norms for each configuration that a packet may have sampled and
compares the beats with the floor-0 lines. The case holds three packets:

- every weight 0x00FF, so each pick has the largest norm, the picks' norms fall
  strictly, and a floor at a pick's norm lies far above its score in Q0.16;
- user 1 a weak column of full weight and user 2 a strong column of weight
  0x00FF, the review's case E3, so that a floor between their norms must end
  the selection at user 1;
- weights on two candidates only, so user 2 is the lowest free index, column
  0, which is zero.

``tests/test_model_floor.py`` loads the patched model and release 1.3's side
by side. Floor 0 must give release 1.3's selection exactly, and for every floor
at or one above a pick's norm the patched model must give the result that the
bench expects from the norms. It also covers user 0 under a floor above every
norm, USERS below the stop, the zero-norm pick, the norms and tile passes of a
stopped selection, and floors outside 32 bits. Release 1.3's generator checks
its five cases by name, because the folder now also holds ``floor``. The
patched generator's ``--check`` covers every committed case.

The four runs of the floor use ``build/eco/tb``:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=floor_stops``
     - for k from 1 to 7, a floor equal to pick k's norm adds it and one above
       ends the selection with k users, in fewer cycles than floor 0; floors of
       2^29+1 and all ones give user 0 alone; USERS 3 and 5 against a stop at
       user 5; the E3 packet at and above user 1's norm; floor 1 and floor 0
       with the zero-norm pick; after every selection the beats, the index
       bytes, DONE, DONE_COUNT, SELECTED and irq
   * - ``test=floor_config +seed=8``
     - NORM_FLOOR written during a selection and during a held result;
       written after beats 1, 2, 40 to 239, 300 to 399, 440 and 460 of a
       packet with gaps, with the transfer complete before the last beat, so
       that the packet must keep the floor of its first beat (E4); written in
       the two core cycles before a first beat; NORM_FLOOR and USERS back to
       back in both orders, and two NORM_FLOOR writes, with the second write's
       wait; such pairs racing a first beat, where the packet must use one
       whole configuration
   * - ``test=floor_reset +seed=9``
     - core reset alone mid-packet, mid-selection and mid-result with a floor
       set, an ingest beat in the first core cycle after and a NORM_FLOOR read
       on the first fab edge, which must return the floor; a NORM_FLOOR write
       late in a core reset; fab reset alone at the same points, where the
       started packet keeps its floor, the read on the first fab edge gets
       the ERROR response, NORM_FLOOR then reads 0, and the next packet waits
       for ENABLE and runs with floor 0; a NORM_FLOOR write refused in the
       first fab cycle after a fab reset, and its repeat
   * - ``test=floor_ahb``
     - reset value, a walking one and two patterns; CONFIG_BUSY after every
       write, an unchanged value too; back-to-back writes wait; 0x24 and 0x2C
       read 0 and a write there starts no transfer (E2); ERROR responses to
       byte, halfword and unaligned accesses change nothing; early, missing
       and short ``tlast`` with a floor set raise PACKET_ERROR without a
       result, and the next packet runs with the floor; irq with each enable

Sign-off's bench check takes at most twelve runs, which release 1.3's runs
fill. ``designs/rockling_qrd_eco.json`` therefore lists those twelve, and the
four floor runs are an extra bench of ``signoff/rockling_qrd_eco.toml``.
Coverage and mutants run them, and with no mutant every run must pass, but the
bench check does not run them, and a ``--release`` run does not count them.

Results on the patched RTL, from sign-off's lock, design, bench, coverage and
mutants checks on ``signoff/rockling_qrd_eco.toml`` (``make function-eco``):

- All sixteen runs pass, and ``selection_cycles`` stays at 10,831.
- Coverage with the floor runs is 100% of lines and 99.1% of branches. The
  three points left are those of release 1.3 (Coverage above). By the twelve
  runs alone, which is what binds at a release, it is 99.1% and 97.8%.
- The bench catches 28 of 30 mutants and 16 of 20 in control logic (bars 26
  and 14), and 27 and 16 by the twelve runs alone. One mutant fell in the
  floor's logic (bit 13 of the NORM_FLOOR register stuck at 0), and
  ``test=floor_ahb`` catches it.
- Five survivors are among the eleven of release 1.3 (Mutants above): the
  result index, rotator A's enable twice, the ENABLE copy in the crossing and
  the r landing register. The sixth is new in the draw, because the RTL patch
  changed the sequencer's text: bit 5 of ``return_count + 1`` inverted. The
  count then runs 0, 33, 2, 35 and so on to 63 and then 32, so its low five
  bits, which index the write-back, are unchanged, and it equals 32 only after
  the 32nd return, as before. Only the sequencer's assertion on the count would
  see it, and a mutant's RTL has no assertions.

In release 1.4's release run (commit 17e8473) sign-off of the ECO'd top with
``--record`` gave the same figures: lines 100% and branches 99.1% (99.1% and
97.8% by the twelve runs), mutants 28 of 30 and 16 of 20 (27 and 16 by the
twelve runs), with the six survivors named above.
In release 1.5's release run (commit bcc3618, with the reset-crossing runs
as well) it gave lines 100% and branches 99.06%, mutants 28 of 30 and 16 of
20, with the same six survivors.

The floor runs were also tried once on twelve faults planted in a copy of the
patched RTL. Each was caught by at least one run: equality stops, user 0
stopped, the floor taken on every beat, the register not reset, no transfer on
a write, no wait on back-to-back writes, the core's copy loaded outside the
transfer, one user too many, a tile pass for the stopped pick, a 29-bit
compare, bit 31 lost on read, and the score compared instead of the norm. The
core's copy loaded outside the transfer first passed all four runs, and the
late-write case of ``test=floor_config`` was added for it. These faults are not
part of CI.

Floor 0 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With NORM_FLOOR at 0 the block must behave as release 1.3 in every cycle,
but for the reset-crossing fix (Reset crossings, below), which
changes STATUS after every start-up whose fab reset ends while the core is
still in reset. ``make eco-trace`` therefore builds the patched bench with
Verilator twice, on release 1.3's RTL with ``eco/rtl_reset.patch`` and on the
whole patched RTL, and runs every run of ``design.json`` on both with
``+trace``. The bench then prints every output port on each rising edge
of its clock, and the two traces of each run must be equal line for line. A
missing or empty trace fails, and so does a run that does not pass.
``make eco-trace-negative`` delays the first rise of ``m_axis_tvalid`` in the
workload trace by one cycle and checks that the comparison fails on it, and on
an empty and a missing trace.

On the patched RTL all twelve runs give equal traces, from 4,331 lines
(``test=ahb``) to 220,016 (``test=core_reset_sweep``), and the negative target
sees all three comparisons fail. The two targets take about 100 s on 4
threads, most of it in the two Verilator builds. The traces start at time 0,
and the three random-start runs compare equal as well, although the patched
RTL has more flops to start at random.

Reset crossings
---------------

The specification (Resets, Core reset alone and Both together) requires
STATUS to read CORE_IN_RESET with CONFIG_BUSY clear while the core is in
reset, and a configuration write then to complete without a wait state. Two
places can break it: a core reset that cuts a configuration transfer, while
the request and the synchronized acknowledge are still outstanding, and a
fab reset that ends inside a core reset, when the fab side's copy of the
core's level restarts. In the design (``eco/rtl_reset.patch``) neither
domain's copy of the other's level has a reset of its own, and CONFIG_BUSY is
qualified with the core running.

The two runs of the fix use ``build/eco/tb`` with ``eco/tb_reset.patch`` and
check ports only, since sign-off's design check bars a bench that reaches into
the design:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=status_core_reset +seed=10``
     - a CONTROL or USERS write, then STATUS read in every fab_clk cycle for
       64 cycles while a 20 ns core reset starts at 48 points, 0.44 to 21.3 ns
       after the write's data phase in half core_clk steps; no read is 0x3,
       CORE_IN_RESET is seen within 14 ns of the reset and clears within 14 ns
       of its release, and the reads go busy, possibly idle, in reset, busy
       while the configuration is sent again, idle; each point
       is run again with a CONTROL, USERS or NORM_FLOOR write in the first
       cycle that showed CORE_IN_RESET, which must not wait; the registers read
       back and a packet runs with the last USERS written
   * - ``test=status_fab_in_core_reset +seed=11``
     - two core resets of 3.8 us, each with 25 fab resets of 20 ns inside it,
       the first at 0.197 to 0.217 us; from the first served fab_clk edge (the
       third to the eighth after the fab reset) a STATUS read, a write to
       CONTROL, USERS or NORM_FLOOR and a STATUS read, with 0 or 1 idle cycles
       between them; every read must be 0x2 and the write must not wait;
       across the core's release STATUS reads 0x2, then 0x1 while the
       configuration is sent, then 0; a packet then runs

Both run as extra bench runs of ``signoff/rockling_qrd_eco.toml``, so coverage
and mutants need them to pass. ``make eco-reset-negative`` (in CI) builds
release 1.4's RTL, the patched RTL without ``eco/rtl_reset.patch``, and
requires both runs to fail with their own lines. On that RTL they fail at 12
of 48 reset points (seed 10, 10 to 16 over seeds 1 to 11) and after 18 of 50
fab resets, of which the first is the case above: the first read 0x1, the
write waits a cycle, the second read 0x2. All sixteen other runs pass there
too, so no earlier run saw the fault. With the fix both pass at seeds 1 to 11.

Not checked by these runs: the configuration request itself, which is inside
the design, is seen only through STATUS, the release of the core and the
ingest's ENABLE; the write without a wait state is placed in the first cycle
that shows CORE_IN_RESET after a core reset, and in any cycle of a core reset
only after a fab reset.
Sign-off's gate-level simulation takes the twelve locked runs, so
``make check-gatesim-eco`` (a step of ``make signoff`` after the ECO's
record) runs the six extra runs of the ECO's configuration, the floor's and
these two, on the benches that sign-off compiled for the ECO's synthesized
and final netlists, from three random starts and from all ones, as sign-off
runs the locked ones. A run passes with exactly one ``BENCH PASS`` line and
no ``BENCH FAIL``. It was seen to fail on the final netlist of run eco-17,
whose ECO kept a cone that differed from the patched RTL (closure record,
Proved cones in the ECO). On release 1.5's run eco-19 all 48 runs pass
(``runs/reports/gatesim_eco_eco19.txt``).

Not yet run
-----------

- Gate-level simulation of the whole block with the tile's netlist inside the
  top's. Each level's netlist is simulated, the top with RTL tiles and the
  tile on its own under the top's RTL.
