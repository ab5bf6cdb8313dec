r09: grid for the drop and ECO rounds, from a clean clone
=========================================================

``make signoff RECORD=--record`` ran from a clean clone of commit 208b987
with an empty build folder. From global placement to global route it
shared the machine with ``make ci`` in another clone and with the grid's
``drc`` runs (see Sign-off), on 4 threads each; from the detailed route on
it ran alone. Its stages run on a fixed thread count, and the figures up to
repair equal r08's. Commit afec3b0, which changes only the ECO script, was
brought into the clone
after the detailed route, and the ECO and everything after it ran again
from the same routed database (see ECO below). Every stage's inputs are
those of commit afec3b0, from which make rebuilds the same databases. The
run took 3 hours 40 minutes from synthesis to the last own check (11:44 to
15:24), of which the detailed route stage took 70 minutes, the stopped first
start of the ECO about 27 and the ECO 73. It gave SIGNOFF PASS, and every
own check passed.

Before the run
--------------

Run r08 left three classes open: drop (VDD 3.68%, VSS 4.63% at the east
staging column), hold at FF (-3.1 ps at 4 scan inputs) and slew at SS (110
pins over 320 ps). Each was studied on r08's databases before this run.

Drop
~~~~

The grid variants below were built on r08's placement and analysed with
the sign-off run's settings (the same bump sources, the macros at their
sign-off power). The analysis of r08's own grid read 3.68% and 4.62%,
against sign-off's 3.68% and 4.63%, so the figures compare with sign-off's.

.. list-table::
   :header-rows: 1

   * - Variant (changes on r08's grid)
     - VDD (%)
     - VSS (%)
   * - none (r08: 4-row M5-to-M8 stacks, VSS pads in the VDD columns)
     - 3.68
     - 4.62
   * - 8-row stacks (578 nm M6 pad)
     - 3.11
     - 4.04
   * - full stacks (M6 pad as tall as the M8 strap: breaks M6's width rule)
     - 2.49
     - 3.44
   * - VSS pads half an M9 pitch east, over two VSS straps
     - 3.68
     - 3.55
   * - 8-row stacks and VSS pads moved
     - 3.11
     - 3.00
   * - 8-row stacks, macro M5 straps of 312 nm
     - 2.17
     - 3.50
   * - the same and VSS pads moved
     - 2.17
     - 2.80
   * - the same and core M5 straps of 216 nm
     - 2.16
     - 2.15
   * - 8-row stacks, VSS pads moved, core M5 straps of 216 nm, staging
       macro straps twice as dense at 120 nm (committed)
     - 2.41
     - 2.27

The stacks were the main cause on VDD, as r08's record supposed: four rows
of cuts gave 1.2 points more drop than full stacks. Eight rows, a 578 nm M6
pad within the 640 nm limit and no even multiple of 32 nm, recover about
half of it. On VSS the pads stood over one strap each; moving them half an
M9 pitch east puts two straps under every pad, as under VDD's, and the
sensor's two ``VDD_SENSOR`` sites stay where they were. The macro straps
of 312 nm gave the deck 130 M4.W.3 and 7 V4.W.1 markers in five windows
over the staging column, since their M4 vias then take widths the kit
forbids; the committed variant keeps 120 nm straps and doubles their
number over the staging macros, and in the same five windows gave no
marker of a new rule. M8 straps at the east and west edges were tried as
well; the grid generator dropped them without a message, as the kit wants
1.0 um between them and the 2 um straps beside them.

The floorplan's drop estimate now charges each macro its sign-off power
(5.35 mW a bank, 6.74 mW a staging macro, from r08's sign-off run) rather
than the specification's figure alone. On r08's grid it reads 3.88% and
4.96%, near sign-off's figures; on the committed grid 2.61% and 2.49%.

ECO
~~~

r08's ECO repaired slew on placement estimates of the wires it changed,
and the new routes undid the repair. A trial on r08's routed database
(with an ECO script that still had a fault in its mending of hold
endpoints, since fixed) estimated the wires with M2's resistance for the
design repair. It left 59 slew pins, all on the far loads of four
``BUFx16f`` repeaters, and hold at FF at -3.1 ps at 4 endpoints. A second
round on its own extraction changed neither, and routed clean (2,264 s of
detailed route, 0 markers). So the ECO now runs in rounds, each on its
own extraction, and a round ends with a step of its own for slew: for
each net still over the limit, a ``BUFx12f`` is inserted at the centroid of
the loads that are over, and takes them. On the trial's data this split
the four nets and left no pin over. Hold endpoints that stay under the
repair's margin get a delay cell on their own pin. The stage stops after
a round with nothing left, or after two.

The setup repair of each round aims at a margin of 10 ps since commit
afec3b0 (see ECO below).

A first start of this run, on another machine, was stopped in the ECO's
detailed route when that machine was shut down; its build folder was lost,
and the run was started again from an empty build folder.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - floorplan to repair
     - as in r08: setup at SS -26.4 ps on placement parasitics with an
       ideal clock; 175 delay buffers in front of subtree roots; after
       repair setup SS +9.9 ps, hold FF +2.5 ps, 49,795 cells, 3,413 hold
       cells, SLVT 3.4%
   * - global route
     - overflow 0; setup SS +6.1 ps, hold FF +3.7 ps after repair on the
       routes (r08: +4.1 and +4.6); 50,043 cells
   * - detailed route
     - 0 markers after 9 iterations (34,250, 12,731, 13,525, 1,042, 135,
       14, 3, 3, 0), 67 minutes on 14 threads, 28.1 GB peak
   * - ECO
     - two rounds; setup SS +16.5 ps, hold SS +5.8 ps, hold FF +2.6 ps, 0
       slew pins, on its own extraction after the second round's route; 0
       markers after each round's route (35 and 30 minutes)

The grid is laid before placement but did not change it: the figures up
to repair equal r08's. The router met the new M5 straps and macro straps, and
its first iteration left 4% more markers than r08's; it still converged at
the ninth.

ECO
---

The ECO's own lines (setup at SS, hold at SS and FF: worst, total and
endpoints; slew and capacitance pins; router markers):

::

   eco step              wns       tns     wns      tns ends     wns      tns ends  pins pins markers    (s)  (GB)
   eco routed            1.2       0.0    -9.3     -9.3    1    -1.8     -5.4    9    82    0       -    140   2.7
   eco round 1
   eco design repair     1.2       0.0    -9.3     -9.3    1    -2.0     -7.4   10     0    0       -     37   3.5
   eco slew split        1.2       0.0    -9.3     -9.3    1    -2.0     -7.4   10     0    0       -      1   3.5
   eco setup repair     16.4       0.0    -9.3     -9.3    1    -2.0     -7.4   10     0    0       -     11   3.5
   eco hold repair      16.4       0.0     5.5      0.0    0     5.0      0.0    0     0    0       -      6   3.5
   eco hold mended      16.4       0.0     5.5      0.0    0     5.0      0.0    0     0    0       -      1   3.5
   eco global route     16.4       0.0     5.5      0.0    0     5.0      0.0    0     0    0       -     31   3.7
   eco detailed route    16.4       0.0     5.5      0.0    0     5.0      0.0    0     0    0       0   2105  30.5
   eco extracted        16.5       0.0     5.8      0.0    0     2.6      0.0    0    53    0       0     84  25.8
   eco round 2
   eco design repair    16.5       0.0     5.8      0.0    0     2.6      0.0    0    53    0       -     35  25.8
   eco slew split       16.5       0.0     5.8      0.0    0     2.6      0.0    0     0    0       -      1  25.7
   eco hold repair      16.5       0.0     5.8      0.0    0     5.0      0.0    0     0    0       -      5  25.7
   eco hold mended      16.5       0.0     5.8      0.0    0     5.0      0.0    0     0    0       -      1  25.7
   eco global route     16.5       0.0     5.8      0.0    0     5.0      0.0    0     0    0       -      6  25.7
   eco detailed route    16.5       0.0     5.8      0.0    0     5.0      0.0    0     0    0       0   1805  31.6
   eco extracted        16.5       0.0     5.8      0.0    0     2.6      0.0    0     0    0       0     81  27.1
   eco eco              16.5       0.0     5.8      0.0    0     2.6      0.0    0     0    0       0     20  27.1
   eco shift setup     436.9       0.0

The routes came out with setup at +1.2 ps. r08's read -4.2 ps, which its
repair took to +10.2 ps; here a repair aiming at zero had nothing to do.
The ECO was first started with commit 208b987's script, whose setup
repair aims at zero; it left +1.2 ps alone, and sign-off had read setup
2.2 ps below the ECO's last figure in r08. That start was stopped in its
first detailed route, and the ECO was run again from the same routed
database with commit afec3b0, whose setup repair aims at a margin of
10 ps in every round and whose rounds count setup under 3 ps as
unfinished. Its repair took setup to +16.4 ps in 11 seconds.

In the first round, 291 new and resized cells were legalized around the
others and 558 nets were routed again. The design repair met slew on M2's
estimate, and the routes left 53 pins over the limit. The second round's
design repair changed nothing there, and its slew step gave the loads
over the limit on 3 nets a ``BUFx12f`` of their own: 7 cells and 14 nets,
after which the extraction shows no pin over. Hold at FF came out at
+2.6 ps after each route, against +5.0 ps on the repair's estimate.
Of the 1,295 clock nets, which no repair may touch, two leaf nets were
had their wires changed by the router; their pins did not
change.

Sign-off
--------

::

   PASS  ir           3 of 3 items passed, 950 s
   PASS  drc          3 of 3 items passed, 966 s
   PASS  routing      6 of 6 items passed, 973 s
   PASS  lvs          7 of 7 items passed, 418 s
   PASS  slack        36 of 36 items passed, 440 s
   PASS  electrical   13 of 13 items passed, 434 s
   PASS  clocks       10 of 10 items passed, 1098 s
   SIGNOFF PASS txb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The items behind the three classes that r08 left open:

::

   drop/VDD: 2.4131 % (at most 3), 16.9 mV at u_staging_buffer.g_lane_pair[5].u_staging_ram.gen_64.u_ram (233.41, 97.44)
   drop/VSS: 2.3271 % (at most 3), 16.3 mV at u_staging_buffer.g_lane_pair[3].u_staging_ram.gen_64.u_ram (213.05, 41.376)
   hold/func/FF: 0.002603 ns (at least 0), u_texel_output.head_data_q[178]_reg/QN to u_texel_crossbar.g_lane_pair[6].texel_q[29]_reg/SI
   slew/func/SS: 0 pins over; worst _41452_/B1 0.3069 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Static drop, VDD
     - 3.68% (25.8 mV)
     - 2.41% (16.9 mV)
   * - Static drop, VSS
     - 4.63% (32.4 mV)
     - 2.33% (16.3 mV)
   * - Static drop, ``VDD_SENSOR`` (own check)
     - 0.33%
     - 0.33%
   * - Setup at SS, ``func``
     - +7.9 ps
     - +16.5 ps
   * - Hold at SS / TT / FF
     - +8.1 / +1.8 / -3.1 ps
     - +6.3 / +8.1 / +2.6 ps
   * - Slew pins over 320 ps at SS
     - 110 (worst 489.5 ps)
     - 0 (worst 306.9 ps)
   * - Deck markers beyond stock classes, router markers
     - 0, 0
     - 0, 0
   * - Cells, cell area
     - 50,286, 7,528.6 um\ :sup:`2`
     - 50,324, 7,535.3 um\ :sup:`2`
   * - Power at TT on the workload
     - 167.1 mW
     - 167.3 mW

The drop came out at the committed variant's estimate (2.41% and 2.27%
on r08's placement), and the worst VDD point is still the east staging
column. The lock check was not applicable in the clone, which has no copy
of the locked limits beside it. The kit's deck ran on 89 of the die's 442
windows, the draw that sign-off makes by default.

Before the run, sign-off's ``drc`` alone was run on a scratch database of
the floorplan's grid, with the unplaced cells removed and streamed by the
project's GDS script, at the default draw and at ``--seed`` 2 and 3. It
passed on all three, with markers only in classes that stock blocks
break.

Clock tree
----------

The project's clock check over every sink, on the sign-off run's extracted
parasitics (``make own-checks``):

::

   SS insertion 321.6 ps (limit 350) skew 68.4 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass
   TT insertion 261.2 ps (limit 350) skew 58.1 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass
   FF insertion 233.3 ps (limit 350) skew 55.8 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass

The earliest sink at every corner is the clock pin of bank 0. The same
script's dump of every sink's arrival at SS (``SINK_DUMP``), read after the
release run, puts the register mean at 301.1 ps and the latest register
20.5 ps after it. The 32 SRAM clock pins lead the mean by 24.1 to 47.9 ps
(37.0 ps on average), all inside the plan's 20 to 55 ps window (r08: 24.5
to 47.9 ps, 37.2 on average).

Own checks
----------

All passed: the four-state simulation, the scan shift through all sixteen
chains (chain 9 of 511 cells, the others of 512, no mismatch, ``alarm``
never high), the clock check above, 50,324 cells with 3.4% SLVT (1,701),
the die at 1.5000:1 and 41,763 um\ :sup:`2`, the sensor 14.9 um from the
crossbar's centroid, and 0.33% (2.32 mV) drop on ``VDD_SENSOR``.

Views
-----

``make views`` ran on this database after the sign-off run, in 8 minutes,
and read every view back:

::

   PASS  gds-outline      250.290 x 166.860 um from (0.000, 0.000), abstract 250.290 x 166.860 um
   PASS  sensor-supply    VDD_SENSOR reaches u_sensor/VDD_SENSOR
   PASS  netlists         50349 instances in each netlist, the same cells
   PASS  lib-insertion-max SS 296.17722 ps, TT 242.43552 ps, FF 217.49036 ps
   PASS  lib-insertion-min SS 222.90822 ps, TT 180.29546 ps, FF 158.28944 ps
   PASS  lib-clock-out    clock-to-output falls from SS to FF on every output

Release
-------

``signoff run signoff/txb.toml --release`` then ran in the working
checkout at commit afec3b0, on the same build folder, with the locked
limits beside it and ``runs/signoff.csv`` as recorded by the run:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This layout and its views are release 1.1.

After the release run, sign-off's ``drc`` alone ran on the final layout
with ``--seed`` 2 and 3, two more draws of 89 windows each (draws may
overlap). Both passed, with 73,737 and 71,325 markers in the classes that
stock blocks break.

Not done: the kit's deck has not run on every window of the final layout.
