Pukeko-TXB design review
========================

The implementation plan was reviewed before design work began, against the
statement of work alone, by readings that each looked for one kind of fault
(ordinary operation, limits and mode changes, budgets). A second reading of the
plan added DR-19 to DR-22. Each row gives the failing case that was shown, its
severity, the change to the plan and the test or run that covers it. Bench
runs are named by their plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - At full rate two staging reads are in flight. A filter stall of three
       cycles leaves a third texel set with no output entry, so a request is
       lost or overwrites another.
     - The output buffer has three entries and a staging read is launched
       only with an entry reserved. ``tex_ready`` acts on the output buffer
       alone.
     - ``+test=stalls``: stalls of 1, 2 and 3 or more cycles in back-to-back
       streams, every tag and texel checked; Murphi pipeline model
   * - DR-02
     - minor
     - With ``tex_valid`` at edge 9 and three wire registers the latency
       becomes 13.
     - Latency is counted transfer to transfer with ``tex_ready`` high, the
       idle edge between landing and read is removed (9 cycles), and at most
       two wire registers may be added.
     - ``+test=peak`` prints ``latency_cycles``; goal
       ``bench_max_latency_cycles`` at most 12
   * - DR-03
     - minor
     - The kit's fakeram model ORs each write into the old word, so a refill
       of 0x11223344 with 0x55667788 reads back 0x556677CC, and first fills
       leave unknown bits.
     - The project's own overwriting models of both SRAMs are the macros'
       models everywhere.
     - ``+test=fills``: refill of a resident line read back; four-state
       Icarus run
   * - DR-04
     - serious
     - A fill accepted between two quads' acceptances cannot give each the
       line it expects for any fixed fill latency, and a quad between the two
       beats sees a torn line.
     - Fills are written two edges after acceptance, a quad accepted at or
       after the second beat reads the new line, and the address unit's two
       rules bound the rest; a broken rule returns old or new per lane and
       disturbs nothing else.
     - Murphi pipeline and message models; ``+test=fills`` (quad right after
       the second beat); ``+test=rules`` (rules broken on purpose)
   * - DR-05
     - serious
     - Gated slot flags, output flags and counters never see the synchronous
       reset while their gate enables are 0, so from an all-ones start
       ``tex_valid`` rises with a phantom request.
     - Every clock gate's enable includes the reset.
     - ``+test=reset`` with ``tex_ready`` held low; sign-off gate simulation
       from all ones; four-state Icarus run
   * - DR-06
     - serious
     - A quad transfers at the edge that resets the block, and
       ``fill_credit`` sends extra credits.
     - The synchronized reset gates ``req_ready``, ``tex_valid``,
       ``fill_credit`` and ``reg_ack`` low from the edge at which it takes
       effect. The synchronizer was changed to plain flip-flops by DR-20.
     - ``+test=reset``: traffic on every port while ``rst_n`` falls, no
       transfer or credit until the reset ends
   * - DR-07
     - serious
     - A quad with ``req_mask`` = 0 never gets a grant, so the solver never
       takes the next quad and ``req_ready`` stays low.
     - The solver advances at once on an empty pending mask, and the slot is
       complete at allocation.
     - ``+test=conflicts`` and ``+test=random``: all-masked quads in a
       stream; ``+test=fills``: quad whose lanes sit on fill-busy banks
   * - DR-08
     - serious
     - A fill beat delays a conflict-free quad by a cycle, and with three wire
       registers it returns at 13.
     - A collision with a fill beat counts as a conflict, and at most two
       wire registers are allowed.
     - ``+test=fills``: peak stream with fills, latency of fill-delayed quads
       checked against 12
   * - DR-09
     - minor
     - An L2 that keeps its credits across the block's reset sends a beat
       that is dropped, and then holds twice the credits.
     - The L2 counts its credits from zero after the reset, and the block
       returns its four credits. A model check later placed the L2's reset of
       its count at the first edge with ``rst_n`` high, since credits still
       return until the reset takes effect.
     - ``+test=reset``: first credit in the first cycle after reset and a
       beat on it; the bench's L2 flags any beat without a credit
   * - DR-10
     - serious
     - Two dedicated sensor bumps cannot both lie over the 22 um keep-out.
     - The two VDD lattice sites nearest the sensor are given to
       ``VDD_SENSOR``, with its own straps of under 16 ohm.
     - Floorplan IR run on ``VDD_SENSOR``; sign-off ``ir`` in run r13
       (0.33% on ``VDD_SENSOR``, own check passes) and ``lvs`` (passes)
   * - DR-11
     - minor
     - ``alarm`` comes from a scan flip-flop and toggles during shift.
     - ``alarm`` is held low while ``scan_en`` is high.
     - ``+test=registers``; scan shift simulation
   * - DR-12
     - serious
     - The tree builder puts the SRAMs on a separate, early macro tree, and
       with 33 macro sinks skew exceeds 80 ps.
     - Macro clock pins are detached before tree synthesis and fed from
       macro taps through a buffer each; every subtree root is delayed to a
       common aim after the tree, the SRAMs 35 ps early; skew is measured over
       every sink.
     - Clock tree stage and own clock script: run r05 (hung on leaves) missed
       at SS with 97.8 ps; run r13 (release 1.2, with the 80 spare
       flip-flops among the sinks) gives 70.1 ps at SS, 52.5 at TT and 47.2
       at FF over every sink on the extracted parasitics (release 1.1, run
       r10: 68.4, 58.1 and 55.8)
   * - DR-13
     - serious
     - 2,320 SRAM inputs need about 27 ps of hold each at FF, beyond the
       repair cap and the channels.
     - SRAMs are clocked 20 to 55 ps early (first planned as 30 to 40, set
       again from run r08), HB delay cells are allowed, and the channels are
       12 um wide.
     - Sign-off ``slack`` in run r13: hold is met at FF in both modes, by
       2.3 ps at worst (a scan input of an output-queue register); 3,629
       hold cells before the ECO, above the 2,300 estimated; the SRAM clock
       pins lead the register mean by 18.2 to 43.8 ps at SS (the clock
       script's sink dump on r13's final database and parasitics), bank 1
       under the 20 ps end of the window, which stays open (release 1.1,
       run r09: 24.1 to 47.9 ps)
   * - DR-14
     - serious
     - Point-fed bumps over the bank rows and staging columns give about 4%
       drop.
     - Each pad feeds the M9 straps under its footprint, two straps under
       every pad, M8 and M9 are widened over the macros, the M5-to-M8 stacks
       have eight rows of cuts, and static IR is run on the floorplan's grid
       with the macros' sign-off power.
     - Floorplan IR run; sign-off ``ir`` in run r13: VDD 2.42%, VSS 2.33%,
       both at the east staging column (r08: 3.68% and 4.63%, r06: 2.52%
       and 6.51%)
   * - DR-15
     - minor
     - An LVT tree from the south-west pin sums to about 363 ps, over 350.
     - SLVT is allowed in the tree, the clock nets above the leaves route on
       M6 and M7 and are estimated with M7, and the gate taps hang a level
       ahead of the register taps.
     - Own clock script at SS in run r13: 330.6 ps on the extracted
       parasitics, with 19.4 ps to spare against release 1.1's 28.4 ps
       (r10: 321.6 ps, r06: 358.6 ps)
   * - DR-16
     - minor
     - The die centre, where the trunk would end, lies in the sensor's
       keep-out.
     - The trunk ends at a buffer outside the keep-out and the H-tree is
       offset from it.
     - Floorplan check in CI; clock stage in runs r05 to r13 (the trunk ends
       at ``clk_trunk_2``, outside the keep-out)
   * - DR-17
     - minor
     - A south row mirrored only in x sends read data the wrong way past the
       write-data pins.
     - The south row uses MX and R180.
     - Floorplan check of macro orientation in CI
   * - DR-18
     - minor
     - The unit estimates leave out port buffers, hold cells and some flops.
     - Estimates raised to about 40,000 cells synthesized and 50,000 placed;
       ``STAGE_DEPTH`` is set from the first synthesis.
     - First synthesis, recorded in the run table
   * - DR-19
     - serious
     - A reset discards a fill beat between its acceptance and its write, but
       the address unit keeps the line as resident, so a later quad reads
       half an old and half a new line.
     - A reset leaves the line store undefined, and the address unit marks
       every line absent and fills it again before reading.
     - ``+test=reset``: reset between a beat's acceptance and its write, then
       refill and read back
   * - DR-20
     - serious
     - An asynchronously asserted reset changes ``tex_valid``, ``req_ready``
       and ``reg_ack`` at any time in the cycle, inside the setup window of a
       neighbour that is not in reset.
     - The synchronizer is made of plain flip-flops, so the reset and the
       port gating are applied and removed only at edges.
     - ``+test=reset``: outputs checked to change only after edges
   * - DR-21
     - serious
     - The texel order inside a fill beat was not given, and raster and bank
       order disagree, so a real L2 could scramble every line while the bench
       and model agree with the RTL.
     - Texel (x, y) is at ``fill_data[32*(8*y[0]+x) +: 32]`` of beat
       ``y[1]``, stated in the interface specification.
     - ``+test=fills`` and every run that fills lines, checked against the
       reference model written from the specification
   * - DR-22
     - serious
     - The register handshake could be read as four-phase or as
       valid/ready, and a requester of the other reading takes one
       register's data for the next or loses a write.
     - An access completes at the edge where ``reg_req`` and ``reg_ack`` are
       both high, ``reg_ack`` lasts one cycle per access, and inputs are held
       until then.
     - ``+test=registers``: back-to-back reads and writes with ``reg_req``
       held high
