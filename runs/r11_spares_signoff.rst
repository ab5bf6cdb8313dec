r11: the first sign-off run with spare cells (SIGNOFF FAIL)
============================================================

``make signoff RECORD=--record`` ran from a clean clone of commit 9db0043
with an empty build folder, as the only heavy run on the machine, from
00:07:49 to 03:46:59 (219 minutes). Commit 9db0043 adds the spare-cell stage
after global placement and the metal-only ECO stage (implementation plan,
sections Spare cells and Metal-only ECO) to the flow of release 1.1; the RTL
is that of release 1.1.

Result: **SIGNOFF FAIL**. Every check passed except ``electrical``: two pins
at FF were over the 320 ps slew limit, in both modes. Every own check
passed. This run is not a release: release 1.1 stays the signed-off layout.

The clone and its build folder were lost when the machine was replaced
after the run; the figures below were read from the run's log and reports
before that. ``runs/signoff.csv`` on main is release 1.1's and was not
changed by this run.

What was the same as r10
------------------------

The databases of synthesis, floorplan, scan swap, grid, global placement and
scan stitching had the same MD5 checksums as r10's. The spare stage follows
global placement, so every later database differs.

Spares
------

40 clusters of 17 cells, 680 cells in all (about 1.35% of the 51,033 cells
as placed):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - NAND2x1, NOR2x1, INVx1, BUFx2, DFFHQNx1, TIELOx1
     - 80 each
   * - INVx4, BUFx4, AO21x1, OA21x2, XOR2x1
     - 40 each

``make check-spares`` passed: every kind in every cluster, the farthest
register 21.9 um from its nearest cluster (plan: at most 25 um), and the
busiest global-route window at a cluster printed as 0.90 at two places
(below the plan's 0.90, so under it by less than 0.005). The check now
prints that figure to three places and names the cluster.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (clock time)
   * - synthesis
     - 00:09
   * - floorplan, scan swap, grid
     - 00:12
   * - global placement, spare map, spares, scan stitching, detailed placement
     - 00:24
   * - clock tree, repair
     - 00:30
   * - global route
     - 00:38
   * - detailed route
     - 02:06 (87 minutes)
   * - ECO (two rounds)
     - 03:26
   * - final, GDS, sign-off run, own checks
     - 03:47

The router's count at the end of each iteration's pass (its ``Completing
100%`` lines): 29,651, 12,595, 12,772, 976, 124, 19, 13, 13, 0. Earlier
records give the count that each iteration reports after it
(``Number of violations``), which is higher in the first iterations.

ECO and sign-off
----------------

The ECO's own figures at its end: setup at SS +13.6 ps, hold +6.1 ps at SS
and +2.3 ps at FF, setup in ``shift`` +437.5 ps. Its second round left 2
slew pins on its own extraction, and the ECO then stopped, since it ran at
most two rounds.

Sign-off failed ``electrical`` on these two pins, at FF in ``func`` and in
``shift``:

::

   _44147_/B2  0.3204 ns (at most 0.32)
   _44253_/A2  0.3203 ns (at most 0.32)

The other checks passed, ``lvs``, ``drc`` (68,538 markers in the classes
that stock blocks break, on 89 windows, not judged), ``ir`` and ``slack``
among them.

Own checks
----------

All passed:

::

   XPROP PASS
   scan shift: 16 chains, 0 mismatches, alarm low
   SS insertion 330.6 ps (limit 350) skew 70.1 ps (limit 80) sinks 8306
   TT insertion 262.2 ps (limit 350) skew 52.5 ps (limit 80) sinks 8306
   FF insertion 230.6 ps (limit 350) skew 47.2 ps (limit 80) sinks 8306
   cells 51,033, area 7,613 um2; die 41,763 um2 at 1.5000:1; SLVT 3.4%
   sensor 15.0 um from the crossbar centroid; VDD_SENSOR drop 0.33%

The 8,306 sinks are r10's 8,226 and the 80 spare flip-flops.

Clock margin
------------

At SS the insertion delay has 19.4 ps to spare, against 28.4 ps in release
1.1 (r10: 321.6 ps), and the skew 9.9 ps against 11.6 ps. At TT and FF both
have more margin than in release 1.1. On the clock tree stage's placement
estimate r11 read 320.4 / 56.7 ps at SS against r10's 329.2 / 65.6 ps, so
the rise came with routing and extraction. Its cause was not found in this
run.

What changed after it
---------------------

The ECO now runs up to four rounds and stops at the first that leaves
nothing (commit a7974c2), so the two pins would get a third round.
Nothing before the ECO changed, so the stages up to the detailed route are
expected to repeat r11's.
