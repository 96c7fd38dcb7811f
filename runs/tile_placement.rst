Tile placement runs
===================

Runs tile-01 to tile-05-ci took ``qrd_tile`` from its first RTL to a placed
database at the real clock. Setup is read at SS and hold at FF, with scan
flops, clock gates, 5% OCV and 27 ps setup uncertainty in, and ideal clocks.

Sizing (tile-01 to tile-04)
---------------------------

The first synthesis at 14 micro-rotations gave 33,275 cells and 4,485 um2
against the 24,000 cells planned, so the 84 um tile of the plan would have
been full. Run tile-01 used a 101.52 um die and placed at 48%, with the worst
path from ``u_control/r_select[2]`` through the Givens input select:

::

    worst slack max 9.6
    worst slack min -95.7

The RTL then moved the 180 degree negation ahead of the entry register and
let a new ``r`` enter the Givens loop at its last stage (tile-02, +43.5 ps).
The die was sized for 60% after routing with 16% growth (95.04 um), and the
chains were ordered clock net by clock net (tile-04, +66.2 ps, 53.3%).

Clock tree trials on tile-02 and tile-04 were stopped in hold repair with
4,436 to 5,308 endpoints failing (worst -113.8 ps at
``u_vector_cell/u_phase/negate_q[0]/SI``). The tree builder put the 22 clock
gates on their own tree apart from the ungated flops. That work continues in
the clock tree runs.

12 micro-rotations (tile-05, tile-05-ci)
----------------------------------------

MICRO_ROTATIONS went to 12, the allowed value nearest the planned size.
Synthesis gave 30,364 cells and 4,080 um2, so the die became 91.584 x 90.72 um.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - WNS (ps)
     - hold WNS (ps)
     - utilization
     - cells
     - SLVT
   * - tile-04 (14 rotations)
     - 4
     - +66.2
     - -95.8
     - 53.3%
     - 31,492
     - 22.9%
   * - tile-05
     - 4
     - +28.4
     - -95.6
     - 53.1%
     - 28,999
     - 20.6%
   * - tile-05-ci
     - 6
     - +11.1
     - -95.7
     - 53.0%
     - 28,896
     - 20.6%

The flow is pinned at 6 threads from tile-05-ci on, because results differ
between thread counts. The hold figures before the tree are the landing flops
of the chain and return pins, whose input budget has a minimum of -100 ps, and
are for the clock tree stage to repair. The placement check passes on both
12-rotation runs and fails on the unplaced floorplan, as its negative target
requires.
