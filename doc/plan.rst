Pukeko-TXB implementation plan
==============================

Pukeko-TXB is the texel store and return path of one GPU texture unit. It takes
one pixel quad per cycle from the address unit, reads sixteen texels from a
32 KB line store held in sixteen SRAM banks, resolves bank conflicts among the
quad's four bilinear footprints, returns the texels through a 16-by-16
crossbar to a staging buffer, and releases complete requests in order to the
filter unit. The L2 writes lines into the store, and a register port reads
event counters and a temperature and droop sensor. The block is built once and
placed 96 times on the GPU.

The design is one flat level, ``txb``, in ASAP7 at 1.0 GHz, with one clock
``clk``. The ports, registers and their behaviour are specified in
*Pukeko-TXB interface*. This document gives the implementation: pipeline,
units, memories, clocking, reset, scan, floorplan, power grid and timing
budgets, with the sizes and margins derived.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Clock
     - 1.0 GHz, one domain, SS 0.63 V 100 C with 5% OCV for setup, SS and FF
       for hold
   * - Uncertainty
     - 30 ps setup, 8 ps hold
   * - Modes
     - ``func`` (1.0 ns) and ``shift`` (scan shift at 100 MHz, 16 chains)
   * - Port budgets in ``func``
     - request 450 ps, fill 550 ps, texels 400 ps, register port and alarm
       500 ps, other ports 500 ps, each in both directions
   * - Port budgets in ``shift``
     - 2.0 ns on every port
   * - Clock tree
     - insertion delay at most 350 ps, skew within 80 ps over every sink
   * - SLVT share
     - at most 35% of cells
   * - Outline
     - rectangle of aspect 1.5:1 at 48% starting utilization
   * - Layers
     - signals M1 to M7, power M8 and M9
   * - Static IR drop
     - 3% on VDD, 2% on ``VDD_SENSOR``
   * - Throughput
     - at least 0.85 quads per cycle on the sustained workload
   * - Latency
     - at most 12 cycles without conflicts, solver loop in one cycle
   * - Size
     - about 48,000 standard cells as placed

The sustained workload is defined with the testbench (see Verification).

Pipeline
--------

Edges are counted after the request transfer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
     - Unit
   * - 0
     - quad in the request register, one-entry skid behind it
     - ``request_intake``
   * - 1
     - lane decode (bank, line, half) and the pairwise same-bank and
       same-word matrices, in the solver's held-quad register; a staging slot
       is allocated
     - ``request_intake``
   * - 2
     - grant and pending-mask update; bank address and read enable in each
       bank's input register, fill over read
     - ``conflict_solver``, ``bank_slice``
   * - 3
     - bank SRAM samples the address
     - ``bank_slice``
   * - 4
     - read data registered beside each bank
     - ``bank_slice``
   * - 5
     - crossbar output registered beside the staging macros
     - ``texel_crossbar``
   * - 6
     - masked staging write; the quad's last round sets the slot's complete
       flag
     - ``staging_buffer``
   * - 7
     - staging macros read the head slot, enabled from the registered
       complete flag and an output-buffer reservation
     - ``staging_buffer``
   * - 8
     - texels and tag in the output buffer, ``tex_valid`` high
     - ``texel_output``
   * - 9
     - texel transfer
     -

A quad without conflicts therefore takes 9 cycles from transfer to transfer.
Each extra solver round adds one, and the 12-cycle bound leaves room for one
fill collision and up to two wire registers that the floorplan may need.

The solver holds one quad. In each cycle every bank serves the word of its
highest-priority pending lane, and every pending lane that reads the same word
is merged into that read. A quad that reads R different lines from one bank
takes R cycles. The priority pointer rotates by one lane for each quad. The
next quad enters in the cycle after the current quad's last grant, so a
conflict-free stream is accepted at one quad per cycle. A quad with no lane
enabled leaves the solver after one cycle with no bank read. Its last round,
like that of any quad, travels down the pipeline and completes its slot at
edge 6, so it returns its tag with zero texels nine cycles after its transfer.

The grant, the pending-mask update and the load of the next quad form a loop
of one cycle that the filter unit's schedule fixes, so its logic depth is
fixed in the RTL. The precedence of lanes is decoded from the priority pointer
a cycle ahead, and the same-bank and same-word matrices are registered at
edge 1, leaving the grant cycle two AND-OR trees of sixteen inputs, the
pending update and the bank address select.

Fill beats are written two edges after their acceptance. A beat takes its
eight banks in the cycle that loads their input registers, so the solver sees
those banks as busy in that cycle. The credit of a beat is due at its write.
The block holds four credits, which covers the four-cycle loop from a credit's
return to the write of the beat that spends it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``request_intake``
     - request register and skid at the west edge, lane decode, same-bank and
       same-word matrices
   * - ``conflict_solver``
     - pending mask, rotating priority, merge, grant, fill-busy banks
   * - ``bank_slice`` (16)
     - input register with the fill-over-read select, ``bank_ram``, read-data
       register
   * - ``fill_intake``
     - fill register at the north edge, beat steering, credit return
   * - ``texel_crossbar``
     - lane control pipeline and sixteen 32:1 selects of 32 bits
   * - ``staging_buffer``
     - slot allocation, lane masks, tags, complete flags, in-order release,
       eight ``staging_ram``
   * - ``texel_output``
     - three-entry output buffer at the east edge
   * - ``register_port``
     - register decode and six 32-bit event counters
   * - ``sensor_interface``
     - sensor enable, temperature capture, droop alarm register
   * - ``bank_ram``, ``staging_ram``
     - SRAM wrappers
   * - ``clock_gate``, ``sync_cell``
     - integrated clock gate and synchronizer wrappers

Memories and sensor
-------------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram_256x64``
     - 16
     - 16.72 x 42.0
     - line store banks, single port
   * - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.0
     - staging, masked write, separate read and write ports
   * - ``thermal_droop_sensor``
     - 1
     - 14 x 14
     - temperature and droop sensor, black box

Texel (x, y) of line L lives in bank ``{y[1:0], x[1:0]}``, word L, and a word
holds texels x and x+4 of one row. Any 2x2 footprint touches four banks, and
two lanes conflict only when they read one bank at different lines.

Staging macro ``m`` holds lanes 2m and 2m+1 of every slot, so a masked write
stores the lanes that arrive in one cycle. ``STAGE_DEPTH`` sets the number of
slots, planned at 64 and accepted from 48 to 96. Above 64 the macros become
``fakeregfile_128x64``.

The kit's SRAM views are typical only (218 ps clock to output, 50 ps setup and
hold), so timing through them is derated by 10% and is an estimate. The kit's
simulation model of ``fakeram_256x64`` ORs a write into the old word and its
``fakeregfile_64x64`` model has other ports than the macro, so the project's
own overwriting models stand for both macros in sign-off and in every
simulation. A bank's output is unknown after a cycle without ``ce_in``, so
read data is captured only in the cycle after a read.

The sensor's views are written from its figures: 150 ps clock to output, 80 ps
setup, 20 ps hold, 15 fF on ``clk`` and 0.6 mW. Its signal pins are on M6 and
its supply pins on M7, since M1 to M5 are blocked over it and its 4 um halo.

Clocking
--------

``clk`` enters at the south-west corner, far from the banks and staging columns
that hold most registers. A buffered trunk runs from the pin towards the die
centre and ends at a buffer outside the sensor's keep-out, where an H-tree,
offset from the keep-out, feeds four quadrant taps. The trunk, the H-tree and
the taps have double spacing at the default width. Every clock net above the
leaves is routed on M6 and M7 and estimated with M7 resistance, and the leaves
route with the signals. The trunk and tree may use SLVT buffers.

Each quadrant has a register tap and a clock-gate tap. The register tap
drives four buffers, one for each quarter of the quadrant's registers split
at their median position, and the tree builder builds a subtree under each.
The clock-gate taps hang on the trunk's last net, a level ahead of the
register taps, because a gate and its own subtree follow them. A gate with
more than 256 registers is fed straight from its side's H-tree branch. In run
r07 a tree over a whole quadrant spread its registers over 40 ps, and gate
taps on the branches made the gated subtrees 60 ps later than the others.

The tree builder balances the registers alone. The 33 macro clock pins (16
banks, 16 staging ports, the sensor) are detached before tree synthesis. Each
gets a buffer of its own beside it, fed from a macro tap beside its quadrant's
register tap (the sensor has a tap of its own). Run r05 hung these buffers on
the registers' leaves instead; their wires, up to 180 um long, loaded those
nets, and skew at SS reached 98 ps.

The tree builder builds each subtree on its own, and their mean arrivals
differ by up to 90 ps. After the tree, every subtree root (a register group's
buffer, a clock gate, a macro's buffer) that arrives early gets delay buffers
in front of it, one per round, re-timed after each round, until the mean
arrival of its sinks is within half a buffer's delay (about 10 ps at SS) of
its aim. A root that ends a round more than that late loses its last delay
buffer and gets no more. The aim is the latest register subtree's mean, taken
before any delay is added, and 35 ps less for the SRAMs, so that their 50 ps
hold is met with few delay cells. The SRAMs' lead may lie between 20 and
55 ps. The upper end keeps the skew within 80 ps, since the registers' latest
arrival is 23 ps after their mean at SS on the routes of run r08. The lower
end is below the 24.5 ps at which r08 still met hold at every SRAM input at
FF. In r08 the leads were 24.5 to 47.9 ps, 37.2 ps on average. A register that still arrives more than
half a step ahead of the SRAMs' aim gets a delay buffer of its own. Insertion
delay must stay at or under 350 ps and skew, this offset included, within
80 ps over every sink at every corner.

The budget from the pin to the farthest sink is about 250 um of trunk and
tree. An idealized LVT tree sums to about 363 ps, over the limit, so SLVT
buffers are allowed on the trunk and the tree, and wire delay is taken at the
M7 resistance of the layers on which the tree is routed.

Clock gates sit on the bank read-data registers, the crossbar's lane pairs,
the staging slot state, the output buffer and the counters. Each gate's
enable includes the internal reset, so gated control state is reset, and its
test enable is ``scan_en``.

Reset
-----

``rst_n`` is taken through a two-flop synchronizer of plain flip-flops
(``u_reset_sync``), kept off the scan chains. Its output is the synchronous
reset of all control state and gates ``req_ready``, ``tex_valid``,
``fill_credit`` and ``reg_ack`` low. Because the reset is applied and removed
only at edges, those outputs change only just after an edge, and a neighbour
that is not in reset never sees them change inside its setup window. The
sequence at the ports is given in *Pukeko-TXB interface*, Reset.

Datapath registers are not reset. No ASAP7 scan flip-flop has an asynchronous
reset, which is another reason for the synchronous reset.

Scan
----

Every flip-flop except the reset synchronizer's is replaced by an ``SDFH``
scan flip-flop after the floorplan, and sixteen chains of equal length are
stitched by placement after global placement, from ``scan_in`` to
``scan_out`` on the south edge. ``SDFH`` cells have only an inverted output,
so the chains invert. There is one clock and one edge, so no lockup latch is
needed. In ``shift`` mode ``scan_en`` is held at 1 and the clock runs at
10 ns; at-speed capture is timed as ``func``. ``alarm`` is held low while
``scan_en`` is high.

Spare cells
-----------

The block is built once and placed 96 times, so a logic fix found after its
base layers are fixed must be made in metal alone. Spare cells, placed, tied
off and spread over the registers, make that possible; the metal-only ECO
stage connects them (section Metal-only ECO below).

Mix. Every cluster holds the same seventeen cells, all at the regular
threshold (``_R``), none of them of the drives that repair may not use:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
   * - two-input NAND
     - ``NAND2x1``
     - 2
   * - two-input NOR
     - ``NOR2x1``
     - 2
   * - inverter, low drive
     - ``INVx1``
     - 2
   * - inverter, high drive
     - ``INVx4``
     - 1
   * - buffer, low drive
     - ``BUFx2``
     - 2
   * - buffer, high drive
     - ``BUFx4``
     - 1
   * - AND-OR
     - ``AO21x1``
     - 1
   * - OR-AND
     - ``OA21x2``
     - 1
   * - XOR
     - ``XOR2x1``
     - 1
   * - flip-flop
     - ``DFFHQNx1``
     - 2
   * - tie low
     - ``TIELOx1``
     - 2

Each input is tied low through one of its cluster's two tie cells, each output
is left open, and the combinational spares, the tie cells and the tie nets are
marked dont_touch. The spare flip-flops are left free: their clock pins join
the clock root before the tree is built, so the tree builder clocks them from
a leaf like any register and a patch needs no clock edit. They are plain
flip-flops, not on the scan chains: a patch that uses one adds an untested
register, and chains of equal length stay as they were. The own checks fail
on a spare flip-flop found on a chain, and the scan shift through all sixteen
chains shows the chains unchanged in length.

Clusters. The core is cut into 8 by 6 tiles of about 31 by 27 um; every tile
with 20 registers or more gets a cluster at its registers' centroid, and
clusters are then added at the registers that are still furthest from one,
until every register lies within 22 um of a cluster site. On release 1.1's
placement this gives 40 clusters of 17 cells, 680 cells, about 1.4% of the
50,324 cells of release 1.1.

Places. Because the sites follow the registers, clusters fall in the request
intake and conflict solver at the west edge, across the crossbar band, in the
output queue and staging lanes at the east edge, and along the register port
and sensor interface at the south edge, and in the bank channels; none is
over a macro. Each site is moved to the nearest point that lies 2 um inside
the core, 2 um outside every macro, outside the sensor's 4 um halo by 2 um
more, and in a 5 um window whose global-route use of M2 to M5 is under 80%.
That use comes from a short global route of the global placement, made for
the purpose before the spares go in. The own checks read the same use from
the run's own global route and fail on a cluster in a window used 90% or
more, the congested channels of this design (the crossbar band around the
sensor, and the mouths of the bank channels).

Reach. No register may be more than 25 um from the centre of its nearest
cluster; the stage aims at 22 um and leaves 3 um for legalisation. A patch
runs from the neighbourhood of a register to a spare and back, so it adds at
most two 25 um legs, about 50 um of wire. At the platform's mean signal wire
values (32 ohm and 0.17 fF per um) that is 1.6 kohm and 8.7 fF, about 7 ps of
wire delay by Elmore's estimate, less than 1% of the 1,000 ps cycle. The
figure bounds the wire only: a patch also adds its gates' delay, which needs
a path with that slack, read from the path report when the fix is made.

Stages. ``make spare-map`` routes the scan-stitched placement globally and
writes the use of each 5 um window; ``make spares`` inserts the clusters and
writes ``3_spare.odb``, which detailed placement legalises with everything
else. ``make check-spares`` prints the spares of each kind, the clusters and
the largest distance from a register to its cluster, and fails on a kind
missing from a cluster, a distance over 25 um, a fault in the ties, outputs,
dont_touch marks, clocks or scan, or a cluster in a congested window.

Metal-only ECO
--------------

A logic fix after the base layers are fixed is a patch: a short text file of
connections to break and make on spare cells and existing nets (``net NAME``,
``disconnect INST PIN``, ``connect INST PIN NET``). ``make eco-metal
PATCH=FILE`` applies it to the released final database (``RELEASE_ODB``,
``build/txb/final.odb`` by default) with ``flow/scripts/eco_metal.tcl``:

- it refuses an unknown line, a missing cell, pin or net, a connect to a pin
  that is still connected, a clock net, and a touched net left with no
  driver, two drivers or no load;
- it lifts the dont_touch marks of the touched spares and tie nets for the
  edit and puts them back after it;
- it destroys the wires of the touched nets only and routes them again. The
  detailed router rips up and moves neighbouring wires, the clock's too,
  whatever their wire type, but leaves special wiring alone; so the touched
  nets are routed in a scratch session (``flow/scripts/eco_metal_route.tcl``)
  from the patched DEF, where every other wire has been made special wiring
  of the same shapes, and their new wires are encoded back into the
  release's database by layer, point, via and rule name. It fails on any
  router marker, on a wire that came back for a net the patch did not touch,
  and on any other wire that changed;
- it keeps every cell's master, place and orientation, filler and taps
  included, and fails if any differs from the release;
- it extracts with sign-off's rules, reports setup and hold at SS and FF,
  and writes ``final.odb``, ``final.def``, ``final.v`` and ``final.spef`` into
  ``build/eco``, and the GDS beside them.

In the trial on release 1.2 (run record *r13t: trial of the metal-only ECO
on release 1.2*) the router of the scratch session reported no marker, but
sign-off found four corner-spacing markers on M2 and M3 between the
rerouted nets and held wires: the router keeps its spacing to special
wiring but does not check corner spacing against it. The scratch session
therefore checks each new M2 and M3 rectangle against the held shapes near
the touched nets (gaps under 20 nm in both x and y) and fails the stage on
a conflict; it found all four of sign-off's. Mending such a conflict without
moving a held wire was not found, so a patch that meets one is refused, and
the stage stays open on this point.

``make test-eco-metal`` applies five bad patches without routing (an
unknown line, a pin still connected, a net without a driver, a clock pin, a
missing cell), each of which the stage must refuse, and the trial patch,
which it must apply.

``make eco-signoff`` signs the result off with the same limits and checks as
the release, and with the release's final database as the frozen start: the
base layers, the placement, the pins, the outline and the clock tree must be
those of the release. A patch that uses a spare flip-flop needs no clock
edit, since its clock pin is already on a leaf of the tree.

Floorplan
---------

Data flows from west to east, and fills enter from the north.

The die is a 1.5:1 rectangle with the core 2.7 um inside it, at 48%
utilization, counting cells and macros over the core. The specification limits
the die to 42,000 um\ :sup:`2`. The macros cover 13,300 um\ :sup:`2` (16 banks of
702 um\ :sup:`2`, 8 staging macros of 234 um\ :sup:`2` and the sensor). With
about 6,700 um\ :sup:`2` of standard cells the core is
(6,700 + 13,300) / 0.48 = 41,700 um\ :sup:`2`, or about 250 by 167 um. The
floorplan script computes the outline from the synthesized netlist's area.

- Banks 0 to 7 form a row along the north edge, next to the fill pins, and
  banks 8 to 15 a row along the south edge. In each row the banks stand in
  facing pairs, so that both banks' pins open onto a shared channel of about
  12 um holding their input and read-data registers and their hold delay
  cells. Four pairs of 2 x 16.72 + 12 um take about 182 um of each row.
- The north row uses R0 and MY and the south row MX and R180, so that the
  read-data pins, lowest on each macro's left edge, face the crossbar band in
  both rows.
- The band between the rows, about 80 um tall, holds the crossbar. The sensor
  sits at the centre of the crossbar's cells, within 20 um of their centroid,
  and the crossbar's region is guided around its keep-out.
- The request register, decode and solver sit in a column at the west edge.
- The eight staging macros stand in two columns of four near the east edge,
  their pins facing a shared channel that holds the write registers, with the
  output buffer between them and the texel pins.
- The register port, counters, sensor interface and alarm register sit along
  the south edge, and the reset synchronizer and clock root at the south-west
  corner.

Signals route on M2 to M7. Pins sit on M4 or M6 on the west and east edges and
on M5 or M7 on the north and south edges. The east edge carries 530 texel pins
over about 167 um, so it uses both of its layers.

Power grid
----------

The cluster feeds the block through 16 um bump pads on M9, on a 50 um lattice
for each of VDD and VSS, the two offset by 25 um. VSS sits 25 um north of VDD,
and half the M9 pitch (5 um) east of it, so that both nets have a column within
about 30 um of the east and west edges and a row within about 30 um of the north
and south edges, and so that every pad lies over two M9 straps of its own net.
The lattice is aligned to the sensor, which stands on a VDD row midway between
two VDD columns. Each pad feeds the M9 straps of its net under its footprint,
and those strap points are the sources for IR analysis. (In run r08 the VSS
pads stood in the VDD columns over one VSS strap each, and VSS dropped 4.63%.)
Standard-cell rails on M1 and M2 rise through M5 straps of 216 nm to a mesh on
M8 (horizontal) and M9 (vertical), widened over the bank rows and staging
columns. No signal uses M8 or M9. The macros' M4 supply pins are strapped up
through macro grids on M5, twice as dense over the staging macros as over the
banks. The via stacks from M5 to M8 have at most eight rows of cuts, a 578 nm
M6 pad, because horizontal M6 may be no taller than 640 nm and no even multiple
of 32 nm.

At sign-off each macro draws its Liberty power at the workload's activity on
top of the figure below: 5.35 mW a bank and 6.74 mW a staging macro in run
r08, 139 of the block's 167 mW, about 3.5 W/mm\ :sup:`2` over the core. Static
IR is run on the floorplan's grid before placement with those sums.

The two VDD lattice sites nearest the sensor are given to ``VDD_SENSOR``. The
sensor draws 0.6 mW, or 0.86 mA at 0.7 V, and its 2% limit is 14 mV, so its own
straps, at least 1 um wide on M9 and M8, must give a path under 16 ohm. The
core VDD straps stop short of those straps and of the keep-out and ring them,
while VSS continues through. VDD drop is analysed without the two sites it
gave up, with each bank drawing 2.5 mW, each staging macro 1.2 mW and the
sensor 0.6 mW.

Timing and Vt
-------------

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% OCV derates, 30 ps setup and 8 ps hold uncertainty, in both
modes. Port budgets count from the mean clock arrival at the block's
registers, because neighbouring clusters match their insertion delay to this
block's. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
drives 10 fF.

LVT is the primary flavour, for flip-flops too. Repair may move cells to SLVT,
which the clock tree may also use, at most 35% of all cells, and RVT serves
paths with slack to spare. Placed timing at SS with scan flip-flops, clock
gates, OCV and uncertainty must come within 50 ps of the period before routing
begins.

Verification
------------

The reference model (SystemVerilog, transaction level) and the Murphi models
of the fill credits, the solver's defer and replay of reads and the staging
buffer's in-order release come before the RTL that they check. The
self-checking testbench is written from *Pukeko-TXB interface* by an author
other than the RTL's. Its run ``+test=peak`` prints ``latency_cycles`` and
``+test=workload`` prints ``quads_per_cycle``.

The sustained workload is 2,000 quads after a 100-quad warm-up. Each quad is a
2x2 pixel block of a textured surface with a texel-to-pixel scale drawn
log-uniformly from 0.5 to 2.0, a random rotation and a random sub-texel
origin, with all lanes enabled. All lines are resident except one new line
every 32 quads on average, which the L2 fills as two beats at a random time
into a line that no outstanding quad reads. Quads read it only after its
second beat. The filter unit is always ready.

Model checking
--------------

Two Murphi models, run by ``make model``, check the protocols at the smallest
size at which requests collide. The messages model (one lane, two banks, two
lines, two tags, four credits, one reset) checks tag and credit ownership,
in-order return, the data each lane returns under the address unit's rules and
when it breaks them, and that the block can always return to no tag
outstanding with all credits home. The pipeline model (two lanes, two banks,
two lines, two slots, three output entries) steps the request register and
skid, the solver, the bank reads, the staging slots, the output reservations
and the fill path cycle by cycle, and checks single in-order return, the data
of each lane, that no slot or output entry is overwritten, that a quad takes
exactly R solver cycles without a fill collision and at most one more for each
cycle in which a fill holds one of its pending banks, credit conservation, and
a texel transfer at least every 11 edges while ``tex_ready`` is high.

The pipeline model found no fault. The messages model found three when the
neighbours dropped their state as ``rst_n`` fell: a texel transfer for a
dropped tag, a tag reused in the edges before the reset took effect and then
lost, and a fifth credit. Transfers still complete until the reset takes
effect, so the neighbours now drop their state at the first edge at which they
see ``rst_n`` high, and ``rst_n`` is held low for at least three edges. The
models also fixed the edge rules between quads and fill beats given in
*Pukeko-TXB interface*, Reads and fills of one line, and showed that a fill
written three edges after acceptance would still be correct while four would
not, so the two-edge write has one edge of margin.

The messages model leaves out bank conflicts, all timing, the register port,
the sensor and scan, and models one lane per quad, since two lanes did not
finish in 15 minutes. The pipeline model leaves out reset, the counters, wire
registers, the half select and crossbar steering (data is one bit per quad, so
the zeroing of disabled lanes is not checked there), a careless address unit,
and throughput, since two slots cannot sustain one quad per cycle. The
testbench covers reset, the counters, lane zeroing, a careless address unit
and throughput. The design has no wire registers yet.

RTL freeze
----------

The RTL (``rtl/``, the macro models and ``design.json``) is frozen at commit
e087609, the last commit that changed it. The first full pass, run r06, called
for no RTL change: the bench, coverage, mutants and the sign-off checks of the
final netlist against the RTL (``rtl``, ``equiv``, ``gatesim``, ``structure``
and ``crossings``) pass, and no row of *Pukeko-TXB design review* asks for
one. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit and in the run records.

