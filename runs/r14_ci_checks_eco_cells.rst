r14: macro and supply checks in CI, one cell set in every ECO round, from a clean clone (SIGNOFF PASS)
======================================================================================================

``make signoff RECORD=--record`` ran from a clean clone of commit 7e73cc5
with an empty build folder, as the only run on the machine, from 00:46:59 to
02:39:56 (113 minutes). Commit 7e73cc5 adds two things to release 1.2's
flow (commit ed5f10a): CI runs sign-off's macro and grid checks and a check
of its own on the detailed placement, and the ECO restores its starting
dont-use list at the top of every round. The global-route and timing-repair
stages restore the list after their hold step. The RTL is that of release
1.1.

Result: **SIGNOFF PASS**, 27 checks passed, with ``lock``, ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
applicable in the clone. Every own check passed. ``--record`` rewrote
``runs/signoff.csv`` with the same 15 figures as r13.

ECO cell classes
----------------

Before this change the hold step of the first round barred SLVT and freed
the HB delay cells, and nothing set the list back, so the design and setup
repairs of later rounds ran with LVT and RVT cells and the delay cells. Now
each round starts from the list the script begins with. The log prints the
usable cells of each class before the setup and the hold repair, the same in
all three rounds (``build/txb/eco.log``):

::

   eco round 2
   ...
   eco cells for setup repair: LVT 120 of 202 RVT 120 of 202 SLVT 120 of 202 HB 0 of 12
   eco cells for hold repair: LVT 124 of 202 RVT 124 of 202 SLVT 0 of 202 HB 8 of 12

Setup at SS stayed above the 10 ps margin after the first round, so rounds
2 and 3 ran no setup repair, as in r13. Their design repair, which before
ran with the hold step's list, gave r13's figures:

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
   * - round 1, extracted
     - +13.4
     - +6.3
     - +2.3
     - 83
     - 0
   * - round 2, extracted
     - +13.6
     - +6.1
     - +2.3
     - 2
     - 0
   * - round 3, extracted
     - +13.6
     - +6.1
     - +2.3
     - 0
     - 0

As in r13, OpenROAD's incremental global route of round 2 wrote its
congestion report to a file named ``\002`` in the clone's root.

Comparison with release 1.2
---------------------------

Release 1.2's commit ed5f10a was built again from a clean clone with an
empty build folder (``make build/txb/final.gds``, 02:41 to 04:46, beside the
release run and the views below), and each of its stage outputs was compared
with r14's by MD5 checksum:

.. list-table::
   :header-rows: 1

   * - Stage output
     - Same as ed5f10a's
   * - synthesis netlist, floorplan, scan swap, grid
     - yes
   * - global placement, scan stitching, spare map, spares, detailed placement
     - yes
   * - clock tree, repair, global route and its guides, scan chain list
     - yes
   * - detailed route (``7_route.odb``)
     - yes
   * - ECO (``8_eco.odb``)
     - yes
   * - final database, DEF and netlist
     - yes
   * - GDS
     - 1,128 bytes differ; KLayout's layout comparison (``LayoutDiff``)
       finds the geometry identical, and reports a difference on a copy of
       ed5f10a's GDS with one box added

So the changed restore of the dont-use list left every database as it was:
the design repair of rounds 2 and 3 chose the same cells with either list.
r14's layout is release 1.2's. The router's count at the end of each
detailed-route iteration was r13's (29,651, 12,595, 12,772, 976, 124, 19, 13,
13, 0), and the layout picture drawn from r14's DEF is byte for byte the one
committed from r13's.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (clock time)
   * - synthesis
     - 00:47
   * - floorplan, scan swap, grid
     - 00:49
   * - global placement, spare map, spares, scan stitching, detailed placement
     - 00:54
   * - clock tree, repair
     - 00:58
   * - global route
     - 01:01
   * - detailed route
     - 01:37 (36 minutes)
   * - ECO (three rounds)
     - 02:27 (50 minutes)
   * - final, GDS
     - 02:27
   * - sign-off run, own checks
     - 02:40

The machine was faster than r13's: the detailed route took 36 minutes
against 65, and the whole run 113 minutes against 220.

Sign-off and own checks
-----------------------

Every figure in ``build/signoff/txb/report.json`` equals r13's: setup at SS
+14.99 ps, hold at SS, TT and FF +7.2, +8.0 and +2.3 ps, static drop 2.42%
(VDD), power 167.4 mW, 51,034 cells placed with 7,613 um2, 662,109 um of
wire, 0 router markers. The own checks:

::

   XPROP PASS
   SS insertion 330.6 ps (limit 350) skew 70.1 ps (limit 80) sinks 8306 off tree 0 unclocked 0 pass
   TT insertion 262.2 ps (limit 350) skew 52.5 ps (limit 80) sinks 8306 off tree 0 unclocked 0 pass
   FF insertion 230.6 ps (limit 350) skew 47.2 ps (limit 80) sinks 8306 off tree 0 unclocked 0 pass
   PASS  slvt-share       3.4% of 51034 cells are SLVT (1713; at most 35%)
   PASS  sensor-centroid  15.0 um from the centroid (159.8, 82.2) of 18733 crossbar cells, 852 of them registers (at most 20)
   PASS  sensor-drop  0.33% (2.32 mV) at u_sensor on VDD_SENSOR (at most 2% of 0.7 V), from build/signoff/txb/ir/VDD_SENSOR.voltage.csv
   PASS  spare-reach      21.9 um from u_texel_output.head_data_q\[496\]_reg to its nearest cluster, over 8193 registers (at most 25)
   own checks: all passed

The scan shift passed on all sixteen chains. The four-state simulation runs
on the RTL.

The clock at SS keeps r13's 19.4 ps of insertion margin against release
1.1's 28.4 ps, and bank 1's SRAM clock lead stays at 18.2 ps.

CI checks of macros and supplies
--------------------------------

``make ci-flow`` now runs detailed placement after the spares and, on that
database, sign-off's ``macros`` and ``grid`` checks (``signoff run
signoff/txb_ci.toml --only macros,grid``) and ``scripts/check_placed.tcl``.
On the global placement alone those two checks fail on a good layout (341
overlaps of cells with macros, 2,000 supply pins off the rails), so the
detailed placement (68 s) joins CI. On main's build at commit 7e73cc5:

::

   PASS  grid         9 of 9 items passed, 23 s
   PASS  macros       15 of 15 items passed, 32 s
   PASS  macro count      25 macros (16 banks, 8 staging macros and the sensor make 25)
   PASS  macros fixed     0 not fixed
   PASS  macros in core   0 outside the core
   PASS  supply pins      105602 pins, 0 open or on another net

Bad inputs, each run once by hand in a scratch copy:

- Bank width 15.0 um and bank channel 0 in the floorplan script. ``make
  ci-flow`` failed before its checks, in global placement (GPL-0305, the
  placer diverged), so the flow itself stops on this input here. The same
  overlap was then made on the good detailed placement by moving bank 1 to
  15.0 um east of bank 0 (1.72 um of overlap). The placed check passed, as
  it judges no overlap, and sign-off's ``macros`` check failed:

  ::

     FAIL  macros       14 of 15 items passed, 31 s
             fail overlap: 1164 overlaps: g_bank[0].u_bank_slice.u_bank_ram.u_ram and g_bank[1].u_bank_slice.u_bank_ram.u_ram at (34.11, 122.16), ...

- The VDD pin of spare ``spare_00_xor2_0`` disconnected after
  ``global_connect`` in the detailed-placement script. ``make ci-flow``
  failed at the placed check, and sign-off's ``grid`` check, run on the same
  database, failed too:

  ::

     FAIL  supply pins      105602 pins, 1 open or on another net {spare_00_xor2_0/VDD open}
     FAIL  grid         8 of 9 items passed, 22 s
             fail pins: 1 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_00_xor2_0/VDD

``scripts/test_check_placed.sh``, which CI runs, holds the placed check's
own failing cases: a bank unfixed and moved out of the core, a spare's open
VDD pin and a spare's VDD pin on ``VDD_SENSOR``.

Views and release run
---------------------

``make views`` on this build wrote and read back every view. ``signoff run
signoff/txb.toml --release --out build/signoff/release`` on this build in the
working checkout, with the locked limits beside it and ``runs/signoff.csv``
as this run recorded it, from 02:41 to 02:56:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both ran beside the rebuild of commit ed5f10a described above, after r14
had ended. This layout and its views are release 1.2, rebuilt unchanged.

Not run
-------

The kit's DRC deck ran on sign-off's default draw of 89 of the 442 windows,
and not on other draws. ``make ci-flow`` of commit 7e73cc5 ran whole on a
build whose stages were already made, and passed; ``make ci`` as a whole
was not timed on this commit. Its new steps took 68 s (detailed placement),
8 s (placed check), 8 s (its failing test) and 34 s (sign-off's ``macros``
and ``grid``) on this machine.
