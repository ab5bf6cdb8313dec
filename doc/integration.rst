Pukeko-TXB integration
======================

Pukeko-TXB (``txb``) is a flat hard block in ASAP7, clocked at 1.0 GHz, that
returns texels from sixteen SRAM banks through a crossbar to the filter unit
of one texture unit. The GPU places it 96 times, once in each shader cluster.
This document gives what the chip's top needs to place, supply, clock and
time those copies, and the views that ``make views`` writes for it. The ports
and their behaviour are specified in *Pukeko-TXB interface*, and the design
itself in *Pukeko-TXB implementation plan*.

Figures marked (run r13) come from the routed layout of run r13, release
1.2, which run r14 rebuilt unchanged, and are replaced by those of each new
layout. Release 1.2 keeps release
1.1's floorplan, pins, grid and bump sites, so the figures of those are
release 1.1's too.

Outline and orientation
-----------------------

The die is 250.290 by 166.860 um, 41,763 um\ :sup:`2` and exactly 1.5:1, with
its origin at the lower-left corner. The core sits 2.7 um inside each edge. The
views describe the block in R0 (N), and the abstract carries no SYMMETRY
statement. A mirrored copy would move its pins to the opposite edge and its
bump sites with them, which the cluster's floorplan and bump lattice would
then have to follow.

Nothing of the top may route over the block. The abstract obstructs M1 to M9
over the whole outline, less the pin shapes, since the block uses M1 to M7
for its cells and signals and M8 and M9 for its supply mesh.

Pins
----

Signal pins sit on the die's edge on the layers below. Data enters from the
west and north and leaves to the east, as in *Pukeko-TXB implementation
plan*, Floorplan. A position is the pins' span of x on the north and south
edges and of y on the west and east edges.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layers
     - Position (run r13)
   * - request
     - ``req_valid``, ``req_ready``, ``req_addr``, ``req_mask``, ``req_tag``
     - west
     - M4, M6
     - 69.1 to 98.4 um
   * - fill
     - ``fill_valid``, ``fill_beat``, ``fill_line``, ``fill_data``,
       ``fill_credit``
     - north
     - M5, M7
     - 34.6 to 183.8 um
   * - texels
     - ``tex_valid``, ``tex_ready``, ``tex_tag``, ``tex_data``
     - east
     - M4, M6
     - 20.8 to 126.3 um
   * - register port and alarm
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``, ``alarm``
     - south
     - M5, M7
     - 178.4 to 207.0 um
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 2.0 to 75.7 um
   * - clock and reset
     - ``clk``, ``rst_n``
     - south
     - M5
     - 4.0 and 75.8 um

A pin is 24 nm wide and 84 nm deep on M4 and M5, and 32 nm wide and 69 nm
deep on M6 and M7. ``clk`` reaches 0.4 um into the die. The exact shapes are
in the abstract.

Supplies and bumps
------------------

The block has three supply nets, VDD and VSS for the logic and the memories,
and ``VDD_SENSOR`` for the thermal and droop sensor alone. Each is fed from
bumps on 16 um pads. A bump pin in the abstract is made of the M9
straps of its net under the pad's footprint: two straps 10 um apart under
every pad. A pad's footprint also covers a strap of the other net between
them, so a bump must reach the block's M9 only on the pin shapes.

The sites lie on a 50 um lattice for each net, with VSS 25 um north of VDD
and 5 um (half the M9 pitch) east of it. The lattice is aligned to the
sensor. The pad centres are
in um from the die's origin. The pins of the VSS rows nearest the north and
south edges cover only the part of the pad over the mesh, which ends at the
core's edge.

.. list-table::
   :header-rows: 1

   * - Net
     - x (run r13)
     - y (run r13)
     - Sites
   * - VDD
     - 19.883, 69.883, 119.883, 169.883, 219.883
     - 33.48, 83.48, 133.48
     - 13, all crossings but the two of ``VDD_SENSOR``
   * - ``VDD_SENSOR``
     - 119.883, 169.883
     - 83.48
     - 2
   * - VSS
     - 24.883, 74.883, 124.883, 174.883, 224.883
     - 8.48, 58.48, 108.48, 158.48
     - 20

``VDD_SENSOR`` is not joined to VDD anywhere, in the block or at the top. Its
two sites are the VDD lattice's two sites beside the sensor, but they carry
the sensor's supply, and the block's VDD straps stop short of them. The
netlist with supply pins connects ``VDD_SENSOR`` to the sensor's supply pin
and to nothing else, and ``make views`` fails if it does not. The sensor
shares VSS with the rest of the block.

The block takes part of the static IR drop budget, measured from its bump
pins to its cells at the workload's power: 3% on VDD and on VSS, and 2% on
``VDD_SENSOR``. Drops along a hierarchy add, so the top must hold its drop,
from the supply to these bumps, within what the chip allows beyond the
block's share. At TT (0.7 V) and the workload's 167.4 mW (run r13), the block
dropped 2.42% (16.9 mV) on VDD and 2.33% (16.3 mV) on VSS, both worst at a
staging macro and within its 3% share, and 0.33% (2.32 mV) on
``VDD_SENSOR`` (run r13).

Clock
-----

``clk`` is the only clock. It enters on M5 at the south-west corner and
drives a buffered trunk to an H-tree inside the block. The top delivers the
clock edge to the pin, and the block's tree adds its insertion delay.

.. list-table::
   :header-rows: 1

   * - Figure (run r13)
     - SS
     - TT
     - FF
   * - Mean arrival at the registers, sign-off
     - 282.6 ps
     - 225.8 ps
     - 197.0 ps
   * - Latest arrival over all sinks, macros included
     - 330.6 ps
     - 262.2 ps
     - 230.6 ps
   * - Skew over all sinks
     - 70.1 ps
     - 52.5 ps
     - 47.2 ps
   * - Clock tree path in the Liberty view, min to max (rise)
     - 230.0 to 304.8 ps
     - 186.6 to 243.4 ps
     - 164.1 to 215.0 ps

The first three rows are timed with a ``BUFx4_ASAP7_75t_R`` driving the pin
and with the 5% on-chip variation derates of sign-off. The mean arrival is
the sign-off run's, and the latest arrival and the skew are from the
project's clock check on the sign-off run's parasitics, within its 350 ps
and 80 ps limits. The Liberty views leave out the pin's driver and
the derates, which the top applies itself.

The port budgets count from the mean arrival at the block's registers, not
from the pin. The top must clock the neighbours' registers that exchange
data with the block at the block's pin arrival plus that mean, at each
corner. Sign-off found the registers on port paths within 15.2 ps (SS),
15.2 ps (TT) and 15.4 ps (FF) of the mean (run r13), against a limit of
50 ps.

Port budgets and neighbours
---------------------------

In ``func`` each port has the budget below for the neighbour's share of the
cycle, in both directions. An input's budget is its latest arrival after the
mean clock arrival (``set_input_delay -max``), and an output's budget is
what the block leaves the neighbour before the next edge
(``set_output_delay -max``). The block uses the rest of the 1,000 ps period
less its 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget in ``func``
     - Budget in ``shift``
   * - request
     - 450 ps
     - 2.0 ns
   * - fill
     - 550 ps
     - 2.0 ns
   * - texels
     - 400 ps
     - 2.0 ns
   * - register port and alarm
     - 500 ps
     - 2.0 ns
   * - scan
     - 500 ps
     - 2.0 ns

The block was signed off assuming that its neighbours:

- drive each input with a ``BUFx4_ASAP7_75t_R`` or stronger
- load each output with at most 10 fF
- change no input before the mean clock arrival, and take no output later
  than that arrival (a minimum delay of 0 ps on all ports, with 8 ps of hold
  uncertainty)
- keep to the reset sequence of *Pukeko-TXB interface*, Reset, holding
  ``rst_n`` low for at least three edges and dropping their own state at the
  first edge at which they see ``rst_n`` high

``rst_n`` is asynchronous to ``clk`` and has no port budget. Inside the block
its route from the pin to the first stage of the synchronizer is bounded to
500 ps. The Liberty views give ``rst_n`` the setup arc of that first stage
and no hold arc. For an asynchronous input the arc means nothing, and the top
bounds the route to the pin instead.

Scan
----

With ``scan_en`` high the block's flip-flops shift in sixteen chains, from
``scan_in[k]`` to ``scan_out[k]``. Chain 9 holds 511 cells and the others 512
(run r13), 8,191 in all, and the reset synchronizer is on none of them. The
chains invert between cells. The chain list among the views gives each
chain's cells in order from ``scan_in`` with the position's parity, which is
1 where the cell's output carries the shifted bit inverted. So ``scan_out``
shows each bit as shifted in after a chain of 512 cells and inverted after
chain 9 (run r13).

Shift runs at 100 MHz (``shift`` mode, 10 ns), with a 2.0 ns budget on all
ports, and capture at speed is timed as ``func``. ``alarm`` stays low while
``scan_en`` is high. The shift simulation of the final layout passed on all
sixteen chains (run r13).

Power
-----

Sign-off's power check ran the bench's workload (``+test=workload``) on the
final netlist with extracted parasitics, in ``func`` at TT, and gave the
figures below (run r13). They leave out glitches, since the activity comes
from a simulation without cell delays, and the memories and the sensor count
only with what their Liberty views and sign-off's configuration state
(2.5 mW a bank, 1.2 mW a staging macro, 0.6 mW the sensor).

.. list-table::
   :header-rows: 1

   * - Part (run r13)
     - Power
   * - macros
     - 140.1 mW
   * - clock network
     - 7.9 mW
   * - registers
     - 7.9 mW
   * - logic
     - 11.6 mW
   * - total
     - 167.4 mW, of which 3.2 mW leakage

The 0.6 mW of the sensor is drawn from ``VDD_SENSOR``, and the rest from VDD.
The 96 copies draw about 16.1 W at TT on this workload (run r13).

Sensor
------

The thermal and droop sensor (``thermal_droop_sensor``, instance
``u_sensor``) is a black box. Its views in the project, a LEF, a Liberty view
at each corner and a Verilog stub, are written from the sensor's figures and
copied among the block's views. It stands in R0 with its lower-left corner
at (137.883, 76.480) um (run r13), its centre 15.0 um from the centroid of
the crossbar's cells (run r13). Its signal pins are on M6 on its west and
east edges, and its ``VDD_SENSOR`` and VSS pins are straps on M7.

The views against the power-management team's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Team
     - Views
     - Agree
   * - size
     - 14 x 14 um
     - LEF 14.000 by 14.000 um, Liberty area 196 um\ :sup:`2`
     - yes
   * - keep-out
     - 4 um halo, M1 to M5 blocked
     - The LEF blocks M1 to M5 over the 14 um body only. The block's
       floorplan adds the halo as a placement blockage with M1 to M5
       obstructions, 4 um wide at the sides and a little more at the lower
       and upper edges, which end in the middle of a row.
     - in the layout, not in the LEF
   * - clock to output
     - 150 ps
     - 150 ps up to 5 fF, 165 ps at 20 fF and 195 ps at 50 fF
     - at up to 5 fF
   * - setup of ``enable``
     - 80 ps
     - 80 ps at all slews
     - yes
   * - hold of ``enable``
     - 20 ps
     - 20 ps at all slews
     - yes
   * - clock load
     - 15 fF
     - 15 fF on ``clk``
     - yes
   * - power
     - 0.6 mW on its separate supply
     - none in the Liberty views, which have no power groups and no leakage;
       sign-off's configuration adds 0.6 mW for power and drop
     - not in the views

The three Liberty views differ only in voltage and temperature, so the
sensor has one set of timing figures for all corners. The SDC derates it, like
the kit's typical-only SRAM views, by 10% instead of 5%.

Spare cells and metal-only fixes
--------------------------------

From release 1.2 the block carries spare cells for fixes made in metal alone,
so that a logic fix found after the base layers are fixed does not need new
base masks for the 96 copies. They sit in clusters of 17 regular-threshold
cells (two NAND2, two NOR2, two INVx1, an INVx4, two BUFx2, a BUFx4, an AO21,
an OA21, an XOR2, two flip-flops and two tie cells) placed where the
registers are, every register within 25 um of a cluster. Their inputs are
tied low and their outputs are open, so they add no path to the block's
timing; the combinational spares draw leakage only. The spare flip-flops are
clocked from leaves of the tree, so they load it, draw clock power and count
among its sinks in the clock figures; they are on no scan chain. The implementation plan (section Spare cells) gives the mix, the
places and the reach.

A fix is a patch of connections on the spares and existing nets, applied to
the released final database by ``make eco-metal`` and signed off by ``make
eco-signoff``, whose frozen check holds the base layers, placement, pins,
outline and clock tree to those of the release (implementation plan, section
Metal-only ECO). A patched block keeps the pins and outline of its release;
its netlist, parasitics and timing change, so its views must be written again
from the patched database before the top uses them.

Sign-off status
---------------

Release 1.2 is the layout of run r13, signed off with SIGNOFF PASS. All 27
checks that apply passed, routing, DRC and LVS among them, with setup met in
both modes at all corners (+15.0 ps at SS in ``func``). ``antenna`` does not
apply, since the kit has no antenna rules. Every own check passed, the spare
check among them. ``signoff run --release`` on its build passed with the
locked limits and the run's record. Release 1.2 is release 1.1 with 680
spare cells in its base layers; its function and ports are release 1.1's.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure (run r13)
   * - static drop
     - VDD 2.42%, VSS 2.33%, against 3%
   * - hold at FF
     - +2.3 ps at the worst endpoint
   * - slew
     - no pin over 320 ps, worst 308.6 ps at FF
   * - clock insertion at SS
     - 330.6 ps against 350 ps; release 1.1 had 321.6 ps

The run is recorded in *r13: release 1.2, spare cells, from a clean clone*.
Its clock insertion at SS has less margin than release 1.1's, and one SRAM's
clock lead (bank 1, 18.2 ps at SS) lies under the implementation plan's 20
ps; sign-off's hold at every SRAM input passes. The trial of the metal-only
ECO on release 1.2 (*r13t: trial of the metal-only ECO on release 1.2*) is
not a release, and its patch is not in release 1.2. Its sign-off failed on
four corner-spacing markers of the rerouted nets, so the metal-only ECO
stage is not yet fit for a patch to the 96 copies.

Release 1.1, the layout of run r09 (rebuilt unchanged by run r10), was
signed off with SIGNOFF PASS and has no spare cells. Release 1.0, the layout
of run r08, was not signed off: it missed the limits of static drop, hold at
FF and slew.

Views
-----

``make views`` writes the views of ``$(BUILD)`` (``build/txb`` unless given)
into ``$(BUILD)/views``, or into ``VIEWS_DIR`` if that is set. It needs the
final database and GDS, which make brings up to date first, and the sign-off
run's parasitics in ``build/signoff/txb/parasitics``. It reads each view
back and fails if a tool cannot write or read one, for which it needs
OpenSTA's ``sta`` on the path besides OpenROAD and KLayout's Python module.
Nothing it writes is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Read back
   * - ``txb.gds``
     - the routed and filled layout, a copy of the final GDS; the memories and
       the sensor are empty cells, since the kit has no layout for them
     - KLayout: one top cell ``txb``, the abstract's outline, the netlist's
       25 macros
   * - ``txb.lef``
     - the abstract: outline, signal pins on their edges and layers, bump
       pins on M9, M1 to M9 obstructed less the pins
     - OpenROAD: pins on the outline on M4 to M7, supplies on M9,
       obstructions and pins tiling the outline on each layer
   * - ``txb_SS.lib``, ``txb_TT.lib``, ``txb_FF.lib``
     - timing models in ``func``, clock insertion in the arcs, supplies as
       pg pins
     - OpenROAD: the abstract's pins and directions, a clock arc to every
       output, a setup check on every input but ``clk`` and ``scan_en``;
       insertion and clock-to-output falling from SS to FF
   * - ``txb.v``
     - the final netlist, without filler and tap cells
     - OpenSTA: linked at SS, with the ``func`` SDC and the three SPEF
   * - ``txb_pg.v``
     - the same netlist with supply pins
     - OpenSTA: linked at FF, with the ``shift`` SDC; ``VDD_SENSOR`` reaches
       the sensor alone
   * - ``txb_SS.spef``, ``txb_TT.spef``, ``txb_FF.spef``
     - the sign-off run's extracted parasitics, one set of RC rules for all
       three
     - OpenSTA: all drivers on a net annotated
   * - ``sdc/txb_func.sdc``, ``sdc/txb_shift.sdc``, ``sdc/txb_ports.sdc``
     - the constraints of both modes as sign-off reads them
     - OpenSTA, on the linked netlist
   * - ``txb_scan_chains.txt``
     - chain, position, instance and parity of each scan cell
     - sixteen chains of the netlist's cells
   * - ``sensor/``
     - the sensor's LEF, Liberty views and Verilog stub
     - OpenROAD: the stub's ports as the LEF's signal pins

The timing models come from ``write_timing_model`` on the final database
with the sign-off parasitics of their corner. Each corner has an OpenROAD
session of its own, because with several corners loaded the fast model would
get the slow clock-to-output and hide hold misses at the top. The models are
written from a copy of the ``func`` SDC without ``set_driving_cell``, since
the tool counts an input's driving cell into its arcs and the clock port's
into every arc, which would show the top less hold than flat timing does.
With the data inputs' drivers left in, the FF model of run r06 asked 2.4 to
9.9 ps less hold of those inputs. The models carry no on-chip variation
derates, input delays or output loads, and their output tables span 2.9 to
184 fF. ``scan_en`` has no arc, being held at 0 in ``func``, and ``rst_n`` has
no hold check. There is no model of ``shift`` mode.

The SDC files source ``/opt/signoff/sdc.tcl``, the sign-off tool's helper
for the mean clock arrival, which must be on hand where they are read. On a
run without ``::clock_tree_built`` set, the budgets count from the clock's
edge instead of the mean arrival.
