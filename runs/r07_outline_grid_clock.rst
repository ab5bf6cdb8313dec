r07: outline, bump lattice, clock layers and the clock tree
==========================================================

``make signoff`` ran from a clean clone of commit 05a8bbe with an empty build
folder. It was stopped in the detailed router's second iteration, once the
clock tree that it had built was found to miss its limit, and run r08 took
its place. The tree experiments below ran on r07's placed database.

Outline
-------

The die was 249.4 x 168.2 um (1.483:1) in run r06, because the core and not
the die was made 1.5:1. The floorplan now solves for a 1.5:1 die with the
core 2.7 um inside it, and rounds the height down to a 0.54 um step so that
both core edges stay on the site and row grids:

::

   outline: cells 5746 um2, macros 13304 um2, core 39689 um2 -> 244.890 x 161.460 um (48.2%), die 250.290 x 166.860 um (41763 um2)

Rounding up gave a die of 42,034 um\ :sup:`2`, over the specification's
42,000. The first grid on this outline failed its connectivity check:

::

   [WARNING PSM-0038] Unconnected shape on net VSS at (152.388um, 94.491um) - (152.496um, 94.509um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The sensor's keep-out now ended exactly on a row boundary, and the rail along
that boundary was cut under the M1 and M2 blockage, leaving a tap cell's
ground pin alone. The keep-out's lower and upper edges are now moved out to
the middle of a row, and row pieces shorter than 6 um (less than the M5 strap
pitch) are no longer made beside it.

Grid and bumps
--------------

In run r06 the sign-off drop map put the VSS worst point (6.51%) at the east
staging columns. VSS bumps stood 25 um east and north of VDD's, so the east-most
VSS column was at x = 193.7 um, 55 um from the staging columns, and the next
column would not fit on the die. VSS now stands 25 um north of VDD in the
same columns (18.7 to 218.7 um), so both nets have a column within 30 um of
each edge. A VSS pad has only the column's centre strap of its net under it,
against two for a VDD pad.

The deck's 322 M6.W.2 markers (M6 wider than 640 nm) were 54 x 1,536 nm
shapes at the M5 strap crossings under the M8 straps: the pad that pdngen
leaves on M6 in an M5-to-M8 stack was as tall as the 1.6 um M8 strap. The
stacks now have at most four rows of cuts, and their M6 pads are 266 nm tall.

Static drop on the floorplan's grid (50 mW of cells spread evenly with the
macros' own figures):

.. list-table::
   :header-rows: 1

   * - Net
     - r06 floorplan
     - r07 floorplan
     - Limit
   * - VDD
     - not kept
     - 1.63%
     - 3%
   * - VSS
     - 2.00% at (244.2, 165.2)
     - 1.80% at (45.5, 163.6)
     - 3%
   * - VDD_SENSOR
     - not kept
     - 0.34%
     - 2%

The floorplan estimate read 2.00% for VSS in r06 where sign-off read 6.51%,
so it ranks grids but does not predict sign-off's figure.

Clock layers
------------

The trunk's rule now doubles spacing only, at the default width, and every
clock net above the leaves (trunk, H-tree, taps, delay buffers and the tree
builder's upper levels) routes on M6 and M7; the global router applies a
clock layer range only to such nets. Those nets are estimated with M7's
resistance. Placement timing at SS was -26.4 ps (r06: +13.8 ps). After the
tree, repair and global route:

::

   Total          4849550       1111390           22.92%             0 /  0 /  0
   global route after repair slow: setup wns 7.2 tns 0.0, hold wns 11.4 tns 0.0
   global route after repair fast: setup wns 169.7 tns 0.0, hold wns -3.8 tns -42.4

The detailed router's first iteration left 32,973 violations (r06: 34,113).
The run was stopped during the second.

Clock tree
----------

The tree as run missed insertion at SS already on placement parasitics:

::

   SS insertion 359.0 ps (limit 350) skew 77.2 ps (limit 80) sinks 8226 off tree 0 unclocked 0 fail
   TT insertion 289.8 ps (limit 350) skew 66.1 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass
   FF insertion 254.6 ps (limit 350) skew 61.7 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass

Three causes were read from the sink arrivals and clock paths:

- The gated subtrees were the latest. A gate's clock ran through the branch
  buffer, the gate tap at the quadrant (40 ps with its wire), two levels of
  the tree builder and the gate, 60 ps behind a register tap's path. The
  balancing aim, the latest gated subtree, was 326.8 ps.
- Delay buffers in front of some roots lightened the leaf nets that they
  shared with others, whose arrivals then read earlier. Bank 10's gate read
  323.5 ps in the first round, early enough to be left alone, was delayed in
  the third and ended at 342.5 ps, 16 ps over the aim.
- The tree builder's tree over a whole quadrant spread its registers by
  40 ps, and one register in the north-east sat 21 ps behind its leaf
  buffer.

Each change was tried on r07's placed database and judged by the clock check
on placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - Tree
     - Aim (ps)
     - Insertion (ps)
     - Skew (ps)
   * - as run
     - 326.8
     - 359.0
     - 77.2
   * - balancing both ways
     - 326.8
     - 357.9
     - 77.7
   * - and four register groups a quadrant
     - 326.7
     - 353.0
     - 75.3
   * - and gate taps on the trunk's last net
     - 305.4
     - 327.0
     - 78.1
   * - and each large gate's registers in groups
     - 366.8
     - not measured
     - not measured
   * - and registers ahead of the SRAMs delayed (committed)
     - 308.9
     - 329.2
     - 65.6

The fourth row limited leaf clusters to 25 um across; the committed tree
keeps the tree builder's 50 um, which gave the same insertion. Its earliest
sink was a register of the fill intake's large gate, hung two levels above
its neighbours at 248.9 ps. Splitting each large gate's 520 to 544 registers
into groups under buffers of their own made those subtrees 40 to 60 ps later,
through the gate's long wires to the groups, and was dropped. A first version
of the register delay also put delay in front of clock gates, which it took
for registers (insertion 342.7 ps), and was corrected. The committed tree on
r07's placement, at every corner:

::

   SS insertion 329.2 ps (limit 350) skew 65.6 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass
   TT insertion 261.7 ps (limit 350) skew 52.3 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass
   FF insertion 227.5 ps (limit 350) skew 46.4 ps (limit 80) sinks 8226 off tree 0 unclocked 0 pass

At SS the register mean is 304.3 ps and the SRAM clock pins lead it by 20.9
to 40.6 ps (34.9 on average). In r06 the placement estimate was 9.5 ps below
the routed figure (349.1 against 358.6 ps).

Not run: detailed routing to the end, the ECO, sign-off and the own checks on
r07. They ran on r08.

The floorplan check and the final check now hold the die to 1.5:1 within
0.002. Both fail on run r06's database:

::

   FAIL  outline          die 249.43 x 168.21 um, aspect 1.4828 (core 1.499; 1.5 +/- 0.002)
   FAIL  outline          die 249.43 x 168.21 um, 41956 um2, aspect 1.4828 (1.5 +/- 0.002)
