r13: release 1.2, spare cells, from a clean clone (SIGNOFF PASS)
==================================================================

``make signoff RECORD=--record`` ran from a clean clone of commit ed5f10a
with an empty build folder, as the only run on the machine, from 12:56:57 to
16:36:31 (220 minutes). Nothing else ran until its own checks had ended.
Commit ed5f10a carries the spare-cell stage after global placement and the
ECO of up to four rounds (commit a7974c2); its later commits change only the
metal-only ECO stage, its tests and the records, none of which ``make
signoff`` runs. The RTL is that of release 1.1.

Result: **SIGNOFF PASS**, 27 checks passed, with ``lock``, ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
applicable in the clone. Every own check passed. Its layout is release 1.2.

Run r12, a clean-clone run of commit a7974c2, was cut off in its ECO when
the machine was shut down; its build folder was lost, and nothing of it is
used here. Up to the ECO's second round its log gave the same figures as
r11 and r13.

What was the same as r11
------------------------

The router's count at the end of each detailed-route iteration (its
``Completing 100%`` lines) was r11's: 29,651, 12,595, 12,772, 976, 124, 19,
13, 13, 0. The ECO's first two rounds gave r11's figures, and its clock
figures below are r11's to the tenth of a picosecond. The third round, which
r11 did not have, mended the last two slew pins.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (clock time)
   * - synthesis
     - 12:58
   * - floorplan, scan swap, grid
     - 13:01
   * - global placement, spare map, spares, scan stitching, detailed placement
     - 13:14
   * - clock tree, repair
     - 13:19
   * - global route
     - 13:28
   * - detailed route
     - 14:33 (65 minutes)
   * - ECO (three rounds)
     - 16:11 (98 minutes)
   * - final, GDS
     - 16:12
   * - sign-off run, own checks
     - 16:37

ECO
---

The ECO's own figures (``build/txb/eco.log``), with setup and hold in ps and
the items its round still had to mend:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS
     - Hold SS
     - Hold FF
     - Slew pins
     - Markers
   * - routed, before the first round
     - -16.9
     - -6.2
     - -4.7
     - 68
     - -
   * - round 1, extracted (133 buffers and 19 resized for slew, 5 resized
       for setup, 55 hold buffers)
     - +13.4
     - +6.3
     - +2.3
     - 83
     - 0
   * - round 2, extracted (4 hold buffers)
     - +13.6
     - +6.1
     - +2.3
     - 2
     - 0
   * - round 3, extracted (one net's slew loads given a buffer of their own)
     - +13.6
     - +6.1
     - +2.3
     - 0
     - 0

Round 3 left nothing, so the ECO stopped there. Setup in ``shift`` was
+437.5 ps.

OpenROAD's incremental global route of round 2 wrote its congestion report
to a file named with a control character in the clone's root instead of
``eco_reports/congestion_2.rpt``; the report lists vertical congestion, and
the detailed route that followed ended with no marker. The report path is
passed as ``eco_reports/congestion_$round.rpt``; the cause was not found.

Sign-off
--------

From ``build/signoff/txb/report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (release 1.2)
     - r10 (release 1.1)
   * - setup at SS, ``func``
     - +14.99 ps
     - +16.45 ps
   * - hold at SS / TT / FF
     - +7.2 / +8.0 / +2.3 ps
     - +6.3 / +8.1 / +2.6 ps
   * - worst slew
     - 308.6 ps at FF (``_44074_/B1``), 0 pins over 320
     - 306.9 ps at SS
   * - static drop VDD / VSS / ``VDD_SENSOR``
     - 2.42% / 2.33% / 0.33%
     - 2.41% / 2.33% / 0.33%
   * - port registers' spread from the mean clock arrival, SS / TT / FF
     - 15.2 / 15.2 / 15.4 ps
     - 15.7 / 16.4 / 17.3 ps
   * - mean clock arrival at the registers, SS / TT / FF
     - 282.6 / 225.8 / 197.0 ps
     - 279.5 / 222.9 / 194.3 ps
   * - power at TT on the workload
     - 167.4 mW (140.1 macros, 7.9 clock, 3.2 leakage)
     - 167.3 mW
   * - cells as placed / cell area
     - 51,034 / 7,613 um2
     - 50,324 / 7,535 um2
   * - wire length
     - 662,109 um
     - 659,063 um
   * - router markers / deck markers judged
     - 0 / 0 (68,540 in the classes that stock blocks break, on 89
       windows, not judged)
     - 0 / 0
   * - die
     - 250.29 x 166.86 um, 41,763 um2 (goal at most 42,000)
     - the same

``runs/signoff.csv`` holds the run's figures (written by ``--record``).

Spares
------

40 clusters of 17 cells, 680 cells in all, 1.33% of the 51,034 cells as
placed: NAND2x1, NOR2x1, INVx1, BUFx2, DFFHQNx1 and TIELOx1 80 each; INVx4,
BUFx4, AO21x1, OA21x2 and XOR2x1 40 each, all ``_R``. ``make check-spares``
on the final layout:

::

   PASS  spares           680 spare and tie cells in 40 clusters
   PASS  spare-wiring     0 faults in ties, outputs, dont_touch, clock and scan
   PASS  cluster-mix      40 clusters, 0 kinds short
   PASS  spare-reach      21.9 um from u_texel_output.head_data_q\[496\]_reg to its nearest cluster, over 8193 registers (at most 25)
   PASS  spare-channels   highest global-route use on M2 to M5 at a cluster 0.898, at spare_23 (below 0.90)

Own checks
----------

All passed:

::

   XPROP PASS
   scan shift: 16 chains, 0 mismatches, alarm low
   SS insertion 330.6 ps (limit 350) skew 70.1 ps (limit 80) sinks 8306
   TT insertion 262.2 ps (limit 350) skew 52.5 ps (limit 80) sinks 8306
   FF insertion 230.6 ps (limit 350) skew 47.2 ps (limit 80) sinks 8306
   cells 51,034, area 7,613 um2; die 41,763 um2 at 1.5000:1; SLVT 3.4% (1,713)
   sensor 15.0 um from the crossbar centroid; VDD_SENSOR drop 0.33%
   spare check: all passed

The 8,306 sinks are release 1.1's 8,226 and the 80 spare flip-flops.

Clock margin (open)
-------------------

The clock meets 350 ps and 80 ps at every corner, but at SS not with release
1.1's margin: insertion has 19.4 ps to spare (release 1.1: 28.4 ps) and skew
9.9 ps (11.6 ps). At TT and FF both have more margin than in release 1.1.

What was read: an extraction of r12's routed database (the same clock tree
as r13's, whose clock stage was repeated exactly) with sign-off's rules, and
the project's clock check at SS on it, gave the latest sinks in crossbar lane
pair 4 (64 registers over 322 ps), lane pair 0 (57) and bank 14 (44); the
spare flip-flops are not among the latest (the latest at 319.9 ps). Lane
pair 4's gated branch carries two of the 172 delay buffers that the clock
stage's balancing puts in on placement estimates (aim 309.0 ps, the output
queue's clock gate), and comes out latest once routed and extracted. On the
placement estimate r11 and r13 read 320.4 ps of insertion at SS against
release 1.1's 329.2 ps, so the estimate does not show the rise. A fix would
balance the subtrees on global-route parasitics; it was not tried, and this
item stays open.

Views and release run
---------------------

``make views`` on this build wrote and read back every view (its Liberty
clock-tree paths: SS 230.0 to 304.8 ps, TT 186.6 to 243.4 ps, FF 164.1 to
215.0 ps). ``signoff run signoff/txb.toml --release --out build/signoff/release`` on
this build in the working checkout, with the locked limits beside it and
``runs/signoff.csv`` as this run recorded it, from 16:36 to 17:01:

::

   SIGNOFF PASS txb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` and the metal-only ECO trial (*r13t: trial of the metal-only
ECO on release 1.2*) ran beside it, after r13 had ended.

This layout and its views are release 1.2.
