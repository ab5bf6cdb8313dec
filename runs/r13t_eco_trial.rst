r13t: trial of the metal-only ECO on release 1.2
==================================================

**This trial is not a release, and release 1.2's layout does not carry its
patch.** It exercises the metal-only ECO stage (implementation plan, section
Metal-only ECO) on release 1.2's final database with a patch that keeps the
function, so that the edits, the routing of the touched nets, extraction, GDS
and the frozen check are run once without an RTL change. Its database and
GDS were written to ``build/eco`` of run r13's build folder and are not a
hand-off view; the later runs of the stage below overwrote them.

It ran in the working checkout at commit ed5f10a's flow, on run r13's build
(``build/`` linked to it), after r13 had ended, beside the release run
and ``make views`` of release 1.2.

The patch
---------

``eco/trial.patch`` was written by ``scripts/trial_patch.tcl`` (the recipe of
``make trial-patch``) from release 1.2's final database and the sign-off
run's SS parasitics. In the westmost cluster, the cluster nearest the core's
centre and the eastmost cluster, it puts spares in front of the data input of
the nearest register with at least 150 ps of setup slack:

.. list-table::
   :header-rows: 1

   * - Place
     - Spares
     - Register (its D pin moves to the spares' output)
     - Distance to the cluster
     - Setup slack at SS before
   * - west
     - ``spare_00_inv1_0``, ``spare_00_inv1_1`` (inverter pair)
     - ``u_request_intake.skid_addr_q[177]_reg``
     - 2.0 um
     - 269.9 ps
   * - centre
     - ``spare_18_buf2_0`` (buffer)
     - ``u_texel_crossbar.lane_bank_e4[9]_reg``
     - 1.0 um
     - 859.1 ps
   * - east
     - ``spare_39_inv1_0``, ``spare_39_inv1_1`` (inverter pair)
     - ``u_texel_output.head_data_q[282]_reg``
     - 0.3 um
     - 332.4 ps

The stage
---------

``make eco-metal`` (``flow/scripts/eco_metal.tcl`` with
``eco/trial.patch``), from 16:47 to 16:55, 14 router threads. Its log
(``build/eco/eco_metal.log``):

::

   patch: 5 nets made, 8 connections broken, 13 made
   wires held: 52193
   eco_metal_route: 13 nets written to build/eco/wires.tcl, 0 markers
   wires encoded: 13, 68.8 um
   held wires that changed: 0
   cells changed, moved, added or removed: 0
   [INFO ANT-0002] Found 0 net violations.
   eco_metal slow: setup wns 15.0 tns 0.0, hold wns 3.3 tns 0.0
   eco_metal fast: setup wns 161.5 tns 0.0, hold wns 2.3 tns 0.0
   eco_metal: done

The 13 nets routed again: the five new nets (``eco_trial_west_0``,
``eco_trial_west_1``, ``eco_trial_centre_0``, ``eco_trial_east_0``,
``eco_trial_east_1``), the three registers' former data nets (``_00086_``,
``u_texel_crossbar.lane_bank_e3[9]``, ``u_texel_output.head_data_next[282]``)
and the five tie nets whose loads the patch took off (``spare_00_tie0_net``,
``spare_00_tie1_net``, ``spare_18_tie1_net``, ``spare_39_tie0_net``,
``spare_39_tie1_net``), 68.8 um of wire in all, the longest 11.0 um. The
cells used are the five spares above; no cell was added, moved or resized,
and no other wire changed.

Setup at SS through the patched pins after extraction
(``build/eco/patched_paths.rpt``): ``skid_addr_q[177]`` 227.9 ps (269.9
before), ``main_addr_q[177]`` (a load that stays on ``_00086_``) 235.9 ps,
``lane_bank_e4[9]`` 826.8 ps, ``head_data_q[282]`` 300.3 ps.

The GDS was streamed from the stage's DEF (``build/eco/gds.log``: 190 cells,
0 errors).

Sign-off of the trial
---------------------

``make eco-signoff`` (``signoff run signoff/txb_eco.toml``), with release
1.2's final database as the frozen start. Its verdict and the frozen check as
the tool printed them:

**SIGNOFF FAIL**, from 16:55 to 17:17:

::

   SIGNOFF FAIL txb_eco (not signed off): 27 passed; failed: routing, drc, record; not applicable: antenna, rebuilt, levels, faults

The frozen check passed, as printed in ``build/signoff/eco/report.json``:

::

   PASS  frozen       5 of 5 items passed
      base_layers  0 changes
      placement    0 changes
      pins         0 changes
      outline      0 changes
      clock_tree   0 changes

``equiv`` proved the patched netlist equal to release 1.2's synthesis
netlist (565 of 565 outputs, 8,193 of 8,193 registers' next states, 2,354
of 2,354 macro inputs), ``lvs`` passed (0 shorts, 0 of 52,209 nets open),
and ``slack``, ``electrical``, ``ir`` and the other checks passed.

The three failures:

- ``routing``: four corner-spacing markers between a rerouted net and a held
  wire, which the router in the stage's scratch session did not report:

  ::

     Corner Spacing/M3: net5565 and u_texel_output.head_data_next[282] at 244.539 107.940 um
     Corner Spacing/M3: net8556 and spare_00_tie0_net at 10.827 76.782 um
     Corner Spacing/M3: quad_mask[4] and spare_00_tie0_net at 13.095 76.074 um
     Corner Spacing/M2: net11479 and spare_39_tie0_net at 242.058 106.857 um

- ``drc``: the kit's deck found two of them, ``M3.S.6`` (corner-to-corner
  spacing of 20 nm on M3) at (10.83, 76.78) and (13.09, 76.07); the other
  two lie outside the 89 windows it ran on.
- ``record``: ``runs/signoff.csv`` has no row for ``txb_eco``. The trial's
  figures were not recorded there, since it is not a release.

The stage routes the touched nets in a scratch session in which every other
wire is special wiring, so that no other wire moves; the router there keeps
its spacing to special wiring but did not check corner-to-corner spacing
against it. The stage's own marker check reads the scratch router's markers
only, so it passed a patch that sign-off fails. This stays open: the stage
needs a rule check of the encoded wires against their neighbours, and a
route that keeps that spacing.

Test of bad patches
-------------------

``make test-eco-metal`` on release 1.2's final database:

::

   PASS  unknown-line: the stage fails (eco_metal: line 1 of the patch is not an edit: swap spare_00_inv1_0 A)
   PASS  still-connected: the stage fails (eco_metal: line 1: spare_00_inv1_0/A is on spare_00_tie0_net already; disconnect it first)
   PASS  no-driver: the stage fails (eco_metal: net eco_bad_0 has 0 drivers and 1 loads after the patch)
   PASS  clock-net: the stage fails (eco_metal: line 1: spare_00_dff_0/CLK is on the clock net clknet_4_3_0_clk_tap_south_west_nw_net)
   PASS  missing-cell: the stage fails (eco_metal: line 1: no cell spare_99_none_0)
   PASS  trial.patch applies (patch: 5 nets made, 8 connections broken, 13 made)

Notes
-----

- The first ``make trial-patch`` started while ``make views`` ran in the same
  build folder; the two makes raced on a stage's checksum file, and the
  second make stopped and deleted it. The file was written again with its
  content and time unchanged (nothing was rebuilt), and the patch was then
  written by the target's recipe run by hand. Two makes must not share a
  build folder.
- The trial uses no spare flip-flop, so a patch's use of one (which needs no
  clock edit) has not been tried on the layout.

After the trial: the stage checks corner spacing
------------------------------------------------

The scratch session of the stage (``flow/scripts/eco_metal_route.tcl``) now
keeps the held M2 and M3 shapes within 10 um of the touched nets' cells and
checks every new M2 and M3 rectangle against them: two rectangles that
overlap in neither x nor y, with both gaps under 20 nm (the kit's
``LEF58_CORNERSPACING`` on M2 and M3), are a conflict, and the session fails
with status 3, which fails the stage. It takes each rectangle's corners as
convex, so it can report corners that the rule does not count.

On the trial patch it found 11 conflicts at 6 places, the four that sign-off
reported among them (``net8556``, ``quad_mask[4]``, ``net11479`` and
``net5565``); the other two places (``net5448`` at (12.474, 76.877) um and
``spare_18_tie0_net`` at (126.499, 95.418) um) sign-off did not report.

Two ways of mending them were tried on the trial in this session and
dropped:

- An obstruction in the scratch session on the square of the rule's size
  outside each held corner, and the net routed again: after one round 10 of
  the 11 conflicts were still there, since most lie at a spare's pin access,
  which does not move.
- The named held neighbours routed again with the touched nets: the first
  pass took 6 neighbours and left 29 conflicts with 17 further neighbours,
  two clock nets among them; the run was stopped.

So the stage now refuses the trial patch (``make eco-metal`` fails) instead
of writing wires that sign-off fails, and a patch whose new wires come
closer than 20 nm corner to corner to a held wire cannot yet be made in
metal by this stage. This stays open.

``make eco-metal`` with the trial patch, from 18:05 to 18:09, in
``build/eco/route.log`` and ``build/eco/eco_metal.log``:

::

   corner-spacing conflicts with held wires: 11
     eco_trial_west_1 and held net5448 on M3 at 12.474 76.877 um
     spare_00_tie0_net and held net8556 on M3 at 10.836 76.783 um
     spare_00_tie0_net and held net8556 on M3 at 10.836 76.788 um
     spare_00_tie0_net and held quad_mask\[4\] on M3 at 13.086 76.068 um
     spare_00_tie0_net and held quad_mask\[4\] on M3 at 13.086 76.073 um
     spare_18_tie1_net and held spare_18_tie0_net on M2 at 126.499 95.418 um
     spare_18_tie1_net and held spare_18_tie0_net on M2 at 126.504 95.418 um
     spare_39_tie0_net and held net11479 on M2 at 242.059 106.848 um
     spare_39_tie0_net and held net11479 on M2 at 242.064 106.848 um
     u_texel_output.head_data_next\[282\] and held net5565 on M3 at 244.530 107.941 um
     u_texel_output.head_data_next\[282\] and held net5565 on M3 at 244.530 107.946 um
   eco_metal_route: 11 corner-spacing conflicts with 6 held neighbours
   eco_metal: the scratch route failed (see build/eco/route.log): child process exited abnormally

