r10: the closing run, from a clean clone, alone on the machine
===============================================================

``make signoff RECORD=--record`` ran from a clean clone of commit b06d7b5
with an empty build folder, as the only heavy run on the machine from
synthesis to the last own check. No stage's script changed while it ran,
and nothing was brought into the clone. It started at 16:38 and ended at
21:02; the detailed route took 103 minutes on 14 threads and the ECO
100 minutes. It gave SIGNOFF PASS, and every own check passed. The only other job
on the machine in that time was a 17-second KLayout comparison of the
final GDS with r09's (see below), while the own checks ran.

Why the run
-----------

Run r09 gave SIGNOFF PASS, but not as one undisturbed run: from global
placement to global route it shared the machine with ``make ci`` and with
three ``drc`` runs, and its ECO was run again with a later commit's ECO
script after a first start had been stopped. Commits since then change
records and documents only, so r10 runs every stage once, from commit
b06d7b5, with nothing else running.

Repeatability
-------------

The stages run on a fixed thread count. Every database of r10 (each stage's
``.odb``, the synthesis and final netlists, the final DEF, the global
route's guides and the scan chain list) was compared with r09's by MD5
checksum:

.. list-table::
   :header-rows: 1

   * - Stage output
     - Same as r09
   * - synthesis netlist, floorplan, scan swap, grid
     - yes
   * - global placement, detailed placement, clock tree, repair, global route
     - yes
   * - detailed route (``7_route.odb``)
     - yes
   * - ECO (``8_eco.odb``)
     - yes
   * - final database and GDS
     - database and netlist yes; the GDS differs only in the dates of its
       library and structure records (a record-by-record comparison of the
       13,696,208 records), and KLayout's layout comparison
       (``LayoutDiff``) finds its geometry identical. The same comparison
       reported a difference on a copy of r09's GDS with one box added.

The router's markers after each iteration were those of r09 (34,250,
12,731, 13,525, 1,042, 135, 14, 3, 3, 0). The machine was slower than r09's:
the router's first iteration took 25.8 minutes against 15.9, and its CPU
time grew in the same ratio, so each stage's run time here is about 1.5
times r09's.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis
     - 16:39
     - 1
   * - floorplan, scan swap, grid
     - 16:42
     - 2
   * - global placement, scan stitching, detailed placement
     - 16:56
     - 15
   * - clock tree, repair
     - 17:03
     - 7
   * - global route
     - 17:10
     - 7
   * - detailed route
     - 18:53
     - 103
   * - ECO (two rounds)
     - 20:33
     - 100
   * - final, GDS, sign-off run, own checks
     - 21:02
     - 29

ECO
---

The ECO's own lines (setup at SS, hold at SS and FF: worst, total and
endpoints; slew and capacitance pins; router markers; seconds and peak
memory):

::

   eco                   setup SS (ps)          hold SS (ps)          hold FF (ps)  slew  cap  router   time  peak
   eco step              wns       tns     wns      tns ends     wns      tns ends  pins pins markers    (s)  (GB)
   eco routed            1.2       0.0    -9.3     -9.3    1    -1.8     -5.4    9    82    0       -    231   2.7
   eco round 1
   eco design repair     1.2       0.0    -9.3     -9.3    1    -2.0     -7.4   10     0    0       -     43   3.5
   eco slew split        1.2       0.0    -9.3     -9.3    1    -2.0     -7.4   10     0    0       -      2   3.5
   eco setup repair     16.4       0.0    -9.3     -9.3    1    -2.0     -7.4   10     0    0       -     11   3.5
   eco hold repair      16.4       0.0     5.5      0.0    0     5.0      0.0    0     0    0       -      7   3.5
   eco hold mended      16.4       0.0     5.5      0.0    0     5.0      0.0    0     0    0       -      1   3.5
   eco global route     16.4       0.0     5.5      0.0    0     5.0      0.0    0     0    0       -     32   3.7
   eco detailed route    16.4       0.0     5.5      0.0    0     5.0      0.0    0     0    0       0   2816  31.1
   eco extracted        16.5       0.0     5.8      0.0    0     2.6      0.0    0    53    0       0    134  25.1
   eco round 1 leaves 53 slew, capacitance, hold and setup items, 0 markers
   eco round 2
   eco design repair    16.5       0.0     5.8      0.0    0     2.6      0.0    0    53    0       -     56  25.1
   eco slew split       16.5       0.0     5.8      0.0    0     2.6      0.0    0     0    0       -      3  25.0
   eco hold repair      16.5       0.0     5.8      0.0    0     5.0      0.0    0     0    0       -      8  25.0
   eco hold mended      16.5       0.0     5.8      0.0    0     5.0      0.0    0     0    0       -      2  25.0
   eco global route     16.5       0.0     5.8      0.0    0     5.0      0.0    0     0    0       -     11  25.0
   eco detailed route    16.5       0.0     5.8      0.0    0     5.0      0.0    0     0    0       0   2450  31.1
   eco extracted        16.5       0.0     5.8      0.0    0     2.6      0.0    0     0    0       0    142  26.6
   eco round 2 leaves 0 slew, capacitance, hold and setup items, 0 markers
   eco eco              16.5       0.0     5.8      0.0    0     2.6      0.0    0     0    0       0     22  26.6
   eco shift setup     436.9       0.0

Every figure equals r09's; only the seconds and memory differ.


Sign-off
--------

::

   PASS  lvs          7 of 7 items passed, 510 s
   PASS  slack        36 of 36 items passed, 520 s
   PASS  electrical   13 of 13 items passed, 519 s
   PASS  drc          3 of 3 items passed, 1069 s
   PASS  ir           3 of 3 items passed, 1099 s
   PASS  clocks       10 of 10 items passed, 1281 s
   PASS  routing      6 of 6 items passed, 1286 s
   SIGNOFF PASS txb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The items that bound the design, from the run's report:

::

   setup/func/SS: 0.01645 ns (at least 0), u_conflict_solver.pending_q[3]_reg/QN to u_request_intake.main_addr_q[207]_reg/D
   hold/func/SS: 0.006336 ns (at least 0), scan_in[13] to g_bank[10].u_bank_slice.read_data_q[62]_reg/SI
   hold/func/TT: 0.008076 ns (at least 0), scan_in[13] to g_bank[10].u_bank_slice.read_data_q[62]_reg/SI
   hold/func/FF: 0.002603 ns (at least 0), u_texel_output.head_data_q[178]_reg/QN to u_texel_crossbar.g_lane_pair[6].texel_q[29]_reg/SI
   slew/func/SS: 0 pins over; worst _41452_/B1 0.3069 ns (at most 0.32)
   drop/VDD: 2.4131 % (at most 3), 16.9 mV at u_staging_buffer.g_lane_pair[5].u_staging_ram.gen_64.u_ram (233.41, 97.44)
   drop/VSS: 2.3271 % (at most 3), 16.3 mV at u_staging_buffer.g_lane_pair[3].u_staging_ram.gen_64.u_ram (213.05, 41.376)

Hold in ``shift`` gives the same figures as in ``func``. The run wrote the
same 15 figures to ``runs/signoff.csv`` as r09 did, so that file is
unchanged. Its notes, as in r09: the kit's deck ran on 89 of the die's 442
windows (68,507 markers in the 15 rules that stock blocks break too, not
judged); nets with a non-default rule were held to the LEF's spacing, not
to that rule's; power and drop are estimates, since the macros' power is
what their Liberty and the configuration state. The extracted parasitics
differ from r09's only in the date line of each SPEF.

The lock check was not applicable in the clone, which has no copy of the
locked limits beside it.

Release
-------

``signoff run signoff/txb.toml --release --out build/signoff/release`` then
ran in the working checkout on r10's build folder, with the locked limits
beside it:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 520 s
   PASS  slack        36 of 36 items passed, 582 s
   PASS  drc          3 of 3 items passed, 1180 s
   PASS  ir           3 of 3 items passed, 1157 s
   PASS  routing      6 of 6 items passed, 1248 s
   PASS  clocks       10 of 10 items passed, 1429 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 25 minutes, and gave the same figures as the run. Its reports are
in ``build/signoff/release``, apart from the run's own in
``build/signoff/txb``, which ``make views`` read at the same time.

Own checks
----------

``make own-checks`` in the same run, on the sign-off run's extraction:

::

   XPROP PASS
   chain  9  length   511  parity 1  checked  129  mismatches    0
   (the other fifteen chains: length 512, 128 checked, 0 mismatches)
   SS insertion 321.6 ps (limit 350) skew 68.4 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass
   TT insertion 261.2 ps (limit 350) skew 58.1 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass
   FF insertion 233.3 ps (limit 350) skew 55.8 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass
   PASS  cells            50324 cells, 7535 um2, utilization 52.7% with the macros (0 unplaced instances)
   PASS  outline          die 250.29 x 166.86 um, 41763 um2, aspect 1.5000 (1.5 +/- 0.002)
   PASS  slvt-share       3.4% of 50324 cells are SLVT (1701; at most 35%)
   PASS  sensor-centroid  14.9 um from the centroid (159.8, 82.2) of 18705 crossbar cells, 852 of them registers (at most 20)
   PASS  sensor-drop  0.33% (2.32 mV) at u_sensor on VDD_SENSOR (at most 2% of 0.7 V), from build/signoff/txb/ir/VDD_SENSOR.voltage.csv
   own checks: all passed

``alarm`` stayed low through the scan shift. The clock check's dump of each
sink's arrival (``SINK_DUMP``) was not run again for r10: its database and
parasitics equal r09's, whose dump puts the 32 SRAM clock pins 24.1 to
47.9 ps ahead of the register mean at SS.

Views
-----

``make views`` ran on r10's database in the working checkout after the
run, in 10 minutes, beside the release run, and read every view back; all
44 read-back lines passed, among them:

::

   PASS  gds-outline      250.290 x 166.860 um from (0.000, 0.000), abstract 250.290 x 166.860 um
   PASS  sensor-supply    VDD_SENSOR reaches u_sensor/VDD_SENSOR
   PASS  netlists         50349 instances in each netlist, the same cells
   PASS  scan-chains      16 chains of 511 to 512 cells, every cell in the netlist
   PASS  lib-insertion-max SS 296.17722 ps, TT 242.43552 ps, FF 217.49036 ps
   PASS  lib-insertion-min SS 222.90822 ps, TT 180.29546 ps, FF 158.28944 ps
   PASS  lib-clock-out    clock-to-output falls from SS to FF on every output

The Liberty figures equal those of r09's views.

The layout picture drawn by ``scripts/layout_picture.py`` from r10's
final DEF is byte for byte the one committed from r09.

After the release run, sign-off's ``drc`` alone ran on r10's layout with
``--seed`` 4 and 5 (``--only drc``, each with its own ``--out``, on 7 cores
each, side by side), two more draws of 89 windows each:

::

   seed 4: PASS  drc          3 of 3 items passed, 1267 s
           note: 73487 markers lie in 16 rules that stock blocks break too, and are not judged
   seed 5: PASS  drc          3 of 3 items passed, 1251 s
           note: 69218 markers lie in 15 rules that stock blocks break too, and are not judged

Not done: the kit's deck has not run on every window of the final layout.
It has run on five draws of 89 of the 442 windows (the default draw, and
``--seed`` 2 and 3 on r09's layout, which is r10's, and 4 and 5 here), and
draws may overlap, so some windows are still unread.
