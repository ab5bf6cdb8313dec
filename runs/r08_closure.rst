r08: closure run from a clean clone, release 1.0
===============================================

``make signoff RECORD=--record`` ran from a clean clone of commit 3d12ca2 with
an empty build folder, as the only heavy run on the machine for most of its
length. Two commits that no stage before the ECO reads were brought into the
clone while it ran: 8f271ce cleared ``signoff/pending`` and 5beb1f2 gave the
ECO script its final form. Every stage's inputs are those of commit 5beb1f2, from
which make rebuilds the same databases. It took 3 hours 17 minutes from
synthesis to the last own check (03:58 to 07:15), of which the detailed
route took 90 minutes and the ECO 50.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - floorplan
     - die 250.290 x 166.860 um (41,763 um\ :sup:`2`), 1.5:1, core at 48.2%
   * - placement
     - setup at SS -26.4 ps on placement parasitics with an ideal clock
   * - clock tree
     - SS 329.2 ps / 65.6 ps, TT 261.7 / 52.3, FF 227.5 / 46.4 on placement
       parasitics; 175 delay buffers in front of subtree roots
   * - repair
     - setup SS +9.9 ps, hold FF +2.5 ps; 49,795 cells, 3,413 hold cells,
       SLVT 3.4%
   * - global route
     - overflow 0; setup SS +4.1 ps, hold FF +4.6 ps after repair on the
       routes; clock check on global-route parasitics SS 345.0 / 68.0 ps,
       TT 274.8 / 52.5, FF 242.1 / 48.2
   * - detailed route
     - 0 markers after 9 iterations (32,941, 11,735, 11,959, 865, 121, 12,
       4, 4, 0), 90 minutes on 14 threads, 26.5 GB peak
   * - ECO
     - setup SS +10.1 ps, hold SS +9.9 ps, hold FF -3.1 ps at 4 endpoints,
       110 slew pins, on its own extraction after its route; 0 markers after
       7 iterations

The detailed route converged at its ninth iteration, well inside the stage's
cap of 30. The trunk's spacing-only rule and the clock's upper nets on M6 and
M7 left none of the 240 Rect Only and spacing markers of r06's clock wires.

Clock tree
----------

The project's clock check over every sink, on the sign-off run's extracted
parasitics (``make own-checks``):

::

   SS insertion 323.2 ps (limit 350) skew 70.9 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass
   TT insertion 255.6 ps (limit 350) skew 53.4 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass
   FF insertion 226.3 ps (limit 350) skew 50.0 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass

Insertion at SS went from 358.6 ps (r06) to 323.2 ps, 26.8 ps inside the
limit. The estimates ran 329.2 ps on placement parasitics and 345.0 ps on
global-route parasitics, so the global-route estimate overstated the routed
tree by 22 ps. At SS the register mean is 300.2 ps, the latest register
arrives 23.0 ps after it, and the SRAM clock pins lead it by 24.5 to 47.9 ps
(37.2 ps on average), 13 of the 32 within the planned 30 to 40 ps. Hold at
FF was met at every SRAM input, so the plan's window is set again to 20 to
55 ps (*Pukeko-TXB implementation plan*, Clocking).

ECO
---

The ECO reads the routed database, extracts it in a session of its own with
sign-off's rules, and repairs slew, setup and hold on that extraction before
an incremental route. Its own lines:

::

   eco step              wns       tns     wns      tns ends     wns      tns ends  pins pins markers    (s)  (GB)
   eco routed           -4.2      -5.4    -6.8     -8.1    2    -3.1    -17.4   14   101    0       -    180   2.7
   eco design repair    -4.2      -5.4    -6.8     -8.1    2    -3.5    -20.8   15     0    0       -     47   3.5
   eco setup repair     10.2       0.0    -6.8     -8.1    2    -3.5    -20.8   15     0    0       -     14   3.5
   eco hold repair      10.2       0.0    10.9      0.0    0     0.9      0.0    0     0    0       -      8   3.5
   eco global route     10.2       0.0    10.9      0.0    0     0.9      0.0    0     0    0       -     55   3.6
   eco detailed route    10.2       0.0    10.9      0.0    0     0.9      0.0    0     0    0       0   2534  30.2
   eco eco              10.1       0.0     9.9      0.0    0    -3.1     -7.9    4   110    0       0    129  25.0

(setup at SS, hold at SS and FF: worst, total and endpoints; slew and
capacitance pins; router markers.) 333 new and resized cells were legalized
around the others, 650 nets were routed again, and the 496 clock wires above
the leaves were held fixed; none of the 1,295 clock nets changed. Setup and
hold at SS were repaired for good. Hold at FF and slew were not: both read as
met on the repair's estimates, and the new wires undid them. The worst slew
pins are the far loads of ``wire15325`` and ``wire15341``, ``BUFx16f``
repeaters with 32 and 39 loads that the design repair put in; on the routes
they see 490 to 505 ps. The design repair reads the wires it changes from
placement estimates, so a second round on the ECO's own extraction, or a
repair on global-route parasitics after the incremental global route, is the
next step.

Sign-off
--------

::

   FAIL  ir           1 of 3 items passed, 1086 s
           fail drop/VDD: 3.6806 % (at most 3), 25.8 mV at u_staging_buffer.g_lane_pair[5].u_staging_ram.gen_64.u_ram (233.41, 97.44)
           fail drop/VSS: 4.6317 % (at most 3), 32.4 mV at u_staging_buffer.g_lane_pair[6].u_staging_ram.gen_64.u_ram (233.41, 69.408)
   PASS  drc          3 of 3 items passed, 1122 s
   PASS  routing      6 of 6 items passed, 1150 s
   PASS  lvs          7 of 7 items passed, 481 s
   FAIL  slack        34 of 36 items passed, 509 s
           fail hold/func/FF: -0.003147 ns (at least 0), u_texel_output.head_data_q[114]_reg/QN to u_texel_crossbar.g_lane_pair[5].texel_q[14]_reg/SI; 4 of 18811 endpoints miss, by 0.007937 ns in all
   FAIL  electrical   7 of 13 items passed, 504 s
           fail slew/func/SS: 110 pins over; worst _44021_/A2 0.4895 ns (at most 0.32), _44146_/A2 0.4892 ns (at most 0.32)
   SIGNOFF FAIL txb (not signed off): 24 passed; failed: ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The verdict is FAIL rather than OPEN because ``signoff/pending`` was empty
for this run. Its three misses are now listed there. Setup passes in every
mode and corner (+7.9 ps at SS in ``func``), and hold at SS and TT. The
kit's deck ran on 89 of 442 windows, and in them none of the M4 and M5 bend,
even-width and M6 maximum-width markers of r06 are left. The lock check was not applicable
in the clone, which has no copy of the locked limits beside it.

VSS dropped from 6.51% to 4.63% with its bumps in the VDD columns, but VDD
rose from 2.52% to 3.68% at the same staging column. The main change on its
path in between is the M5-to-M8 via stacks, now at most four rows of cuts.
That is the probable cause; a drop run with the full stacks and another way
of keeping the M6 pads within 640 nm (split cuts, or M6 straps under the M8
straps) has not been made.

Own checks
----------

All passed: the four-state simulation, the scan shift through all sixteen
chains (chain 9 of 511 cells, the others of 512, no mismatch, ``alarm`` never
high), the clock check above, 50,286 cells with 3.4% SLVT, the die at
1.5000:1 and 41,763 um\ :sup:`2`, the sensor 15.0 um from the crossbar's
centroid, and 0.33% drop on ``VDD_SENSOR``.

Views
-----

``make views`` ran on this database after the sign-off run, in 8 minutes, and
read every view back:

::

   PASS  gds-outline      250.290 x 166.860 um from (0.000, 0.000), abstract 250.290 x 166.860 um
   PASS  sensor-supply    VDD_SENSOR reaches u_sensor/VDD_SENSOR
   PASS  netlists         50311 instances in each netlist, the same cells
   PASS  lib-insertion-max SS 297.71942 ps, TT 237.06429 ps, FF 210.89107 ps
   PASS  lib-insertion-min SS 222.40771 ps, TT 179.58411 ps, FF 157.45689 ps
   PASS  lib-clock-out    clock-to-output falls from SS to FF on every output

These views are release 1.0's hand-off, with the open items above.

Not done: a second ECO round for hold at FF and slew, and the grid change for
the drop; ``signoff run --release`` was not run, since the run did not pass.
