r06: balanced clock tree, detailed route, GDS and the first full sign-off
========================================================================

``make signoff RECORD=--record`` ran in ``build/txb`` on commit 8f6c10b. The
stages through detailed placement were those of r04 (their inputs had not
changed); the clock tree, repair and global route were run again by make on
commits 70fd43d to bce1026, whose scripts those stages have not changed
since. The run decided that the balanced clock tree and the repair without
setup violations reach the routes with timing met on global-route parasitics,
and it is the first to produce a routed, filled GDS and a full sign-off run.

Clock tree
----------

The macro clock pins hang on macro taps beside the register taps (an SRAM tap
for each quadrant, one for the sensor), each pin through a ``BUFx12f`` of its
own, and every subtree root is delayed to a common aim
(*Pukeko-TXB implementation plan*, Clocking). From the clock stage's log:

::

   latest register subtree before balancing: g_bank\[8\].u_bank_slice.u_clock_gate.u_icg at 328.8 ps
   balancing round 0: register aim 328.8 ps, roots from -130.6 to +0.0 ps of their aim, 132 delayed
   balancing round 3: register aim 328.8 ps, roots from -65.0 to +11.4 ps of their aim, 3 delayed
   balancing round 6: register aim 328.8 ps, roots from -9.4 to +11.4 ps of their aim, 0 delayed
   delay buffers in front of subtree roots: 241

The project's clock check on placement parasitics (``make check-clock``):

::

   SS insertion 349.1 ps (limit 350) skew 64.6 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass
   TT insertion 280.2 ps (limit 350) skew 57.4 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass
   FF insertion 245.2 ps (limit 350) skew 55.5 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass

Against r05 (356.4 / 97.8 ps at SS) both figures now pass, but insertion at SS
has 0.9 ps to spare on this estimate. The latest sinks are registers of the
crossbar's lane pairs, whose gate subtrees end up to 11 ps after the aim.

Two trials on the way, from the clock stage's development runs: an aim taken
again in every round crept from 328.8 to 350.2 ps in three rounds, since each
buffer can overshoot its root's aim and the overshot root then sets the next
aim, so the aim is now fixed before any delay is added. SRAM taps built by the
tree builder came 100 ps late on the east side, so each macro pin has a buffer
of its own and is delayed on its own.

Repair and global route
-----------------------

::

   after the tree slow: setup wns -48.2 tns -373.7, hold wns -48.2 tns -19216.1
   after the tree fast: setup wns 168.4 tns 0.0, hold wns -41.9 tns -33215.9
   after setup repair slow: setup wns 24.9 tns 0.0, hold wns -48.2 tns -19216.1
   after repair slow: setup wns 23.5 tns 0.0, hold wns 14.3 tns 0.0
   after repair fast: setup wns 195.0 tns 0.0, hold wns 3.2 tns 0.0
   cells 49631, SLVT 1687 (3.4%), hold cells 3274
   global route before repair slow: setup wns -4.4 tns -17.6, hold wns 7.5 tns 0.0
   global route before repair fast: setup wns 192.7 tns 0.0, hold wns -11.2 tns -206.0
   global route after repair slow: setup wns 7.8 tns 0.0, hold wns 7.8 tns 0.0
   global route after repair fast: setup wns 192.7 tns 0.0, hold wns 1.7 tns 0.0

The first try of this repair, with hold repair allowed to break setup, put a
111 ps delay cell on ``reg_req`` and ended at -91.7 ps of setup at SS; hold
repair now keeps setup. Hold cells are counted as the ``HB`` delay cells and
buffers named ``hold*``: 3,274 after the tree and 342 more on the global
routes, against the plan's estimate of about 2,300.

The global route has no overflow (excerpt in ``r06/congestion.txt``). Worst
paths on the global routes after repair: setup at SS from ``reg_addr[2]`` to a
counter register (+7.8 ps), hold at FF from ``fill_data[360]`` to its intake
register (+1.7 ps); the first twenty of each are in ``r06/setup_paths.txt``
and ``r06/hold_paths.txt``.

Detailed route
--------------

A first try ran the router without an iteration limit on 8 threads. Its
markers after each iteration:

::

   iteration  0: 34113   (29.6 min)
   iteration  1: 12867   (32.1 min)
   iteration  2: 12730   (22.7 min)
   iteration  3:  1447   (13.1 min)
   iteration  4:   399    (6.1 min)
   iteration  5:   283    (3.2 min)
   iteration  6:   256
   iteration  9:   193
   iteration 12:   182    (3.5 min)

Its report after ten iterations lists 188 markers, 183 of them Rect Only,
three Metal Spacing and two Short, and every one is on one of 23 nets that
carry the trunk's double-width rule (``clk_h_south`` 39, the four
``clk_macro_tap_*`` 53, delay nets in front of the register taps, the trunk).
ASAP7's technology LEF allows only rectangles, and the joints of wires twice
the default width are not. That try was stopped at the thirteenth iteration,
since the rest would have taken two more hours, and the stage now stops after
six iterations on 14 threads.

With the limit, on 14 threads (``build/txb/detail_route.log``):

::

   [INFO DRT-0199]   Number of violations = 256.
   router markers after the last iteration: 256

The router ran iterations 0 to 6 (the limit counts the last one) in 88
minutes. The final stage placed fillers in every free site and renamed 51
nets that the clock stage had named after their buffers (see below); the GDS
streams with the kit's layer table, the fakeram, fakeregfile and sensor
macros staying black boxes, since the kit has no layout for them.

Sign-off
--------

``signoff run signoff/txb.toml --record`` (signoff 1.6d), in ``func`` and
``shift`` at SS, TT and FF. A first start read a final netlist in which the
clock stage's nets shared their buffers' names, and Yosys refused it
(``Cannot add cell `\clk_gate_tap_north_east' because a signal with the same
name was already created``) in ``rtl``, ``structure``, ``crossings`` and
``equiv``; it was stopped, the final stage now renames those nets, and the
run started again. Its last line:

::

   SIGNOFF FAIL txb (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, corners, parasitics, clocks, sdc, constrained, exceptions, record; open: routing, ir, drc, lvs, slack, electrical

Every check under "failed" failed only on its pending row ("nothing fails
under the pending row ...: remove the row"), since those rows were written
before any layout existed; their items all passed. The rows were removed, and
``signoff run --only structure,antenna,crossings,equiv,rtl,placement,gatesim,grid,parasitics,corners,clocks,constrained,sdc,exceptions --out build/signoff/recheck``
then ran them again: 13 passed and ``antenna`` was not applicable (the kit
has no antenna rules), ending

::

   SIGNOFF PARTIAL txb (not signed off): 13 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, size, frozen, macros, routing, power, ir, drc, lvs, slack, electrical, rebuilt, levels, goals, faults, record

 ``macros``, ``power`` and ``record`` were not
run again. The open checks, with the tool's own lines:

::

   fail rules/Rect_Only/M5: 141 in .../routing/violations.txt: clk_delay_0_122_net11646 at 84.390 162.884 um ...
   fail rules/Rect_Only/M4: 63 ...   fail rules/Rect_Only/M2: 30 ...
   fail shorts: 2 shorts: _16171_ to net7376 on M2 at 192.456 70.281 um, net5965 to net7256 on M3 at 174.969 101.331 um
   fail drop/VSS: 6.5116 % (at most 3), 45.6 mV at u_staging_buffer.g_lane_pair[6].u_staging_ram.gen_64.u_ram (232.546, 70.08)
   fail rule/M6.W.2: 322 of 'Max. vertical width of M6 : 640nm' ... stock blocks have none
   fail rule/M4.W.3: 70 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   fail hold/func/FF: -0.0155 ns (at least 0), scan_in[12] to u_staging_buffer.g_slot[31].tag_q[10]_reg/SI; 38 of 18811 endpoints miss, by 0.09985 ns in all
   fail hold/func/SS: -0.012239 ns (at least 0), scan_in[12] to u_staging_buffer.g_slot[31].tag_q[10]_reg/SI; 3 of 18811 endpoints miss
   fail slew/func/SS: 81 pins over; worst _43048_/A 0.4191 ns (at most 0.32), place7201/A 0.4146 ns (at most 0.32)

Routing: all 234 Rect Only markers and the 6 Metal Spacing markers on M4 lie
on clock nets with the trunk's double-width rule (see the first try above);
the other 14 spacing and end-of-line markers and the 2 shorts are on signal
nets. ``opens`` (0 of 51,796 signal nets), ``inside`` and the top layers
pass. lvs finds the same 2 shorts. drc: 475 markers in 7 rules on 85 of the
die's 425 windows (60,434 more in 17 rules that stock blocks also break are
not judged). The bends and even-multiple widths on M4 to M7 are what
double-width wires make; where the 322 M6 maximum-width markers come from is
not yet traced. ir: VDD 2.52% and VDD_SENSOR 0.33% pass; VSS drops 6.51%, and
the drop map (``r06/drop_vss.png``, ``r06/drop_vss.txt``) puts the whole miss
at the east edge, around the staging columns, whose VSS feed is thin. Hold:
the worst paths are from scan inputs and between bank and crossbar registers
(``r06/signoff_hold_ff.txt``); no hold repair ran on the extracted
parasitics. Slew: no design repair ran after routing. Setup passes in every
mode and corner, +9.0 ps at SS in ``func`` (``r06/signoff_setup_ss.txt``).

Figures written to ``runs/signoff.csv`` include power_mw = 166.84,
setup_slack_ns = 0.009023, hold_slack_ns = -0.0155, wire_length_um = 655,039
and cell_area_um2 = 7,481.2.

Own checks
----------

``make own-checks``, run by ``make signoff`` after the sign-off run:

::

   XPROP PASS
   alarm seen high 0 times
   SCAN SHIFT PASS
   SS insertion 358.6 ps (limit 350) skew 77.0 ps (limit 80) sinks 8226 off tree 0 unclocked 0 fail
   TT insertion 294.9 ps (limit 350) skew 69.8 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass
   FF insertion 266.0 ps (limit 350) skew 70.3 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass
   PASS  cells            50000 cells, 7481 um2, utilization 52.3% with the macros (0 unplaced instances)
   PASS  slvt-share       3.4% of 50000 cells are SLVT (1692; at most 35%)
   PASS  sensor-centroid  15.4 um from the centroid (159.0, 83.0) of 18610 crossbar cells, 852 of them registers (at most 20)
   PASS  sensor-drop  0.33% (2.32 mV) at u_sensor on VDD_SENSOR (at most 2% of 0.7 V), from build/signoff/txb/ir/VDD_SENSOR.voltage.csv

The scan shift simulation ran on the final netlist, sixteen chains of 511 or
512 cells, each with 128 bits checked and no mismatch. The clock check read
the sign-off run's extracted SPEF, one session a corner: at SS the latest
sink is a register of the output queue's gated subtree, 358.6 ps, so insertion
misses by 8.6 ps on the routes although it met on placement parasitics
(349.1 ps); skew passes at every corner. A dump of every sink's arrival at SS from the
same script (``SINK_DUMP``) gives the registers a mean of 336.5 ps, from
309.4 to 358.6, and the 32 SRAM clock pins 36.4 ps before that mean on
average, but from 16.5 to 55.0 ps before it, so not all lie in the planned 30
to 40 ps; the sensor's pin is at 327.9 ps. The final database holds 3,616 hold
cells (``HB`` delay cells and ``hold*`` buffers).

Checks first seen failing on a bad input this session: ``check_final.tcl`` on
the floorplan database (cells unplaced, 2 of 3 fail), ``check_sensor_drop.py``
on a missing file and on a hand-made file with a 20 mV drop (both fail).

Release run from a clean clone
------------------------------

``make signoff`` was also started in a fresh clone of the repository on
commit 754486c, with an empty build folder; the clone was fast-forwarded to
bce1026 before its repair stage (the Makefile and every input of the stages
it had run were unchanged by that). Synthesis to global route took 35
minutes, and the synthesized netlist and the databases after scan stitching,
the clock tree, repair and global route were byte for byte those of
``build/txb``. Its detailed route was held at its start, since two routers of
about 24 GB each do not fit in this machine's 47 GB, and was stopped when the
router's settings changed; the clean run to GDS and sign-off is still to be
made.
