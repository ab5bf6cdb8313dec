# Pukeko-TXB

Pukeko-TXB is the texel return crossbar of a GPU texture unit. Each cycle it
takes one pixel quad (sixteen texel addresses) from the address unit, reads the
texels from a 32 KB line store of sixteen 256x64 SRAM banks, resolves bank
conflicts among the quad's four bilinear footprints, returns the texels through
a 16-by-16, 32-bit crossbar to a staging buffer of eight 64x64 register-file
macros, and releases complete requests in order to the filter unit. The L2
fills lines in two 512-bit beats with credits, and a register port reads event
counters and a temperature and droop sensor. The block is one flat level,
`txb`, in ASAP7 at 1.0 GHz, built with the project's own Yosys and OpenROAD
scripts.

<img src="doc/figures/txb_routed.png" alt="Routed txb" width="480">

*Run r14 (commit 7e73cc5), the layout of release 1.2, drawn by
`scripts/layout_picture.py` from the final DEF (the picture is byte for byte
the one drawn from run r13's): signal and clock wires on M2 to M7, each layer
in a colour of its own; bank rows north and south, staging columns east
(grey), the sensor and its keep-out (red) in the crossbar band.*

**The design is signed off: release 1.2, built by run r14 from commit
7e73cc5.** Run r14, a clean-clone `make signoff` of commit 7e73cc5 with an
empty build folder and nothing else running on the machine, rebuilt every
stage from synthesis through the spare cells and the ECO to GDS; `signoff
run` gave SIGNOFF PASS (27 checks passed, 7 not applicable), every own check
passed, and `signoff run --release` on its build gave SIGNOFF PASS with the
lock and the record. Every database of r14, the final one, its DEF and
netlist included, has the MD5 checksum of a rebuild of release 1.2's commit
ed5f10a, and KLayout finds the GDS geometry identical (the files differ only
outside the geometry), so r14's layout is release 1.2's. Release 1.2 is release 1.1 with 680 spare
cells in 40 clusters in its base layers (implementation plan, section Spare
cells); the RTL is that of release 1.1. `signoff/pending` is empty.

**State of main.** Main's flow is that of commit 7e73cc5, which r14 signed
off; later commits change only records and documents. Against release 1.2's
first build (commit ed5f10a, run r13) it adds to CI sign-off's macro and
grid checks and a placed check on the detailed placement, and every ECO
round now repairs with the cells of the first; neither changed the layout.
The metal-only ECO stage (implementation plan, section Metal-only ECO),
which `make signoff` and CI do not run, is as at commit 617abc8, and its
trial patch `eco/trial.patch` was made from release 1.2's final database at
commit ed5f10a. The trial (run record *r13t: trial of the metal-only ECO on
release 1.2*) is not a release, and release 1.2's layout does not carry its
patch; its sign-off fails on four corner-spacing markers of the rerouted
nets (see Open). One margin is smaller than in release 1.1: the clock
insertion at SS has 19.4 ps to spare against release 1.1's 28.4 ps (see Open
below).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS with 5% OCV, 30 ps uncertainty | 1.0 GHz, WNS >= 0 | +15.0 ps in `func` (sign-off, extracted parasitics); met in `shift` and at TT and FF | r14, 7e73cc5 |
| Placed timing before routing | within 50 ps of the period | met (-26.4 ps, ideal clock) | r14, 7e73cc5 |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +7.2 ps at SS, +8.0 ps at TT, +2.3 ps at FF, in both modes | r14, 7e73cc5 |
| Sustained throughput | >= 0.85 quads per cycle | 0.908 | r14 (bench `+test=workload`), 7e73cc5 |
| Latency without conflicts | <= 12 cycles | 9 | r14 (bench `+test=peak`), 7e73cc5 |
| Solver grant and pending update | one cycle | one cycle, by construction | bench `+test=conflicts` |
| Cells as placed | about 48,000 | 51,034 in the final layout, of which 680 are spare cells; 3,629 hold cells before the ECO and 3,810 after it | r14, 7e73cc5 |
| Outline, starting utilization | 1.5:1, 48%, die at most 42,000 um2 | die 250.29 x 166.86 um (1.5000:1), 41,763 um2; 48.2% at floorplan, 52.9% final | r14, 7e73cc5 |
| Clock insertion delay, skew over every sink | <= 350 ps, <= 80 ps | SS 330.6 / 70.1 ps, TT 262.2 / 52.5, FF 230.6 / 47.2 on the extracted parasitics, over 8,306 sinks with the 80 spare flip-flops; at SS 19.4 ps to spare against release 1.1's 28.4 (open) | r14, 7e73cc5 |
| SLVT share | <= 35% of cells | 3.4% (1,713 of 51,034) | r14, 7e73cc5 |
| Sensor to crossbar centroid | <= 20 um | 15.0 um | r14, 7e73cc5 |
| Static IR drop, VDD and VSS | <= 3% | VDD 2.42% (16.9 mV), VSS 2.33% (16.3 mV), both at the east staging column | r14, 7e73cc5 |
| Static IR drop, VDD_SENSOR | <= 2% | 0.33% (2.3 mV) | r14, 7e73cc5 |
| Slew | <= 320 ps | 0 pins over (worst 308.6 ps at FF) | r14, 7e73cc5 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals and clock on M2 to M7, the clock above its leaves on M6 and M7, supply straps to M9 | r14, 7e73cc5 |
| Layout rules | no marker | 0 router markers; the kit's deck finds no marker outside the classes that stock blocks break (89 of 442 windows); LVS passes | r14, 7e73cc5 |
| Scan | 16 chains, shift at 100 MHz | 16 chains of 511 or 512 cells; the shift simulation of the final layout passes on every chain, with `alarm` low throughout | r14, 7e73cc5 |
| Port budgets, both modes | per interface | sign-off `sdc`, `constrained`, `exceptions` and `clocks` pass in both modes | r14, 7e73cc5 |
| Power | estimate | 167.4 mW at TT on the workload (140.1 mW macros, 7.9 mW clock) | r14, 7e73cc5 |

Power and drop rest on the workload's activity without cell delays (no
glitches) and on the macros' stated power, and are estimates. Timing through
the SRAMs rests on the kit's typical-only views, derated by 10%, and is an
estimate too. The kit's DRC deck ran on 89 of the die's 442 windows.

## Status

Closed:

- RTL of every unit at full size, with the reference model, the Murphi models
  (`make model`) and the self-checking testbench. The RTL is frozen at commit
  e087609. Sign-off's `bench`, `coverage`, `mutants`, `rtl`, `equiv`,
  `gatesim`, `structure` and `crossings` pass on the final netlist of r14.
- The flow from synthesis to GDS, driven by make: floorplan, power grid, scan,
  placement, spare cells after global placement, the clock tree with its
  measured balancing, repair at SS and FF, global route with repair on its
  own parasitics, detailed route to zero markers, the ECO in up to four
  rounds on the extracted routes, filler, GDS, and the hand-off views.
- CI (`make ci`) runs the flow through detailed placement and fails on an
  unconstrained endpoint or a constraint that matches nothing (sign-off's
  early run), and on an illegal macro or a supply pin that is open or on
  the wrong net (sign-off's `macros` and `grid` checks and the placed check
  on the detailed placement). Two overlapping banks and a spare with its
  VDD pin open each made it fail (run record *r14: macro and supply checks
  in CI, one cell set in every ECO round, from a clean clone*).
- Sign-off of run r14: SIGNOFF PASS. `lock`, `frozen`, `antenna`, `rebuilt`,
  `levels`, `faults` and `record` were not applicable in the clone (the lock
  and record checks pass in the release run in the working checkout, which
  has the locked limits beside it).
- Own checks of r14: the four-state simulation of the RTL, and on the final
  layout scan shift through all sixteen chains with `alarm` low, clock
  insertion and skew at SS, TT and FF over every sink, SLVT share, sensor place, outline, drop on
  `VDD_SENSOR`, and the spare check (680 cells in 40 clusters, every kind in
  every cluster, the farthest register 21.9 um from a cluster against the
  plan's 25 um). The spares as placed: NAND2x1, NOR2x1, INVx1, BUFx2,
  DFFHQNx1 and TIELOx1 80 each, INVx4, BUFx4, AO21x1, OA21x2 and XOR2x1 40
  each, all at the regular threshold.
- The metal-only ECO stage (`make eco-metal`), its test of bad patches
  (`make test-eco-metal`) and its sign-off configuration
  (`signoff/txb_eco.toml`, `make eco-signoff`), with a trial on release 1.2
  recorded in *r13t: trial of the metal-only ECO on release 1.2* (its
  sign-off fails; see Open).

Open (no sign-off item of release 1.2 is open; the first item is the
metal-only ECO stage's, the rest are margins and limits of coverage):

- The metal-only ECO's trial on release 1.2 fails its sign-off
  (`make eco-signoff`): the frozen check passes (base layers, placement,
  pins, outline and clock tree unchanged), `equiv` and `lvs` pass, but
  `routing` finds four corner-spacing markers on M2 and M3 between rerouted
  nets and held wires (the kit's deck sees two of them), which the router in
  the stage's scratch session, where held wires are special wiring, did not
  report; and `record` has no row for the trial, which is not recorded as a
  release. The stage now checks its new M2 and M3 wires for corner spacing
  against the held wires and fails on a conflict (it finds all four on the
  trial patch, which it therefore refuses); a route that keeps that spacing
  without moving held wires was not found, so the trial has no passing
  sign-off.

- Clock insertion at SS is 330.6 ps, 19.4 ps under the 350 ps limit, against
  28.4 ps of margin in release 1.1; skew at SS has 9.9 ps to spare (release
  1.1: 11.6 ps). At TT and FF both have more margin than in release 1.1.
  The latest sinks are in crossbar lane pair 4, whose gated branch the clock
  stage delays on placement estimates and which comes out late once routed;
  balancing on global-route parasitics was not tried (run record *r13:
  release 1.2, spare cells, from a clean clone*, section Clock margin).
- The SRAM clock pins lead the registers' mean by 18.2 to 43.8 ps at SS in
  r13 (37.1 ps on average), and r14's layout is r13's; bank 1's 18.2 ps and
  bank 3's 21.9 ps lie below or near the plan's 20 ps lower end, which was
  set below the 24.5 ps at which run r08 met hold at every SRAM input. Sign-off's hold, which times
  every SRAM input at every corner, passes.
- Hold at FF has 2.3 ps to spare, at a scan input of an output-queue
  register, and setup at SS 15.0 ps. Paths through the SRAMs rest on their
  typical-only views.
- The kit's DRC deck ran on sign-off's default draw of 89 of the die's 442
  windows for release 1.2's layout; release 1.1's passed on four more draws
  (`--seed` 2 to 5), which were not run on release 1.2. It has not run on
  every window.
- `make ci` took 20.6 minutes at commit 40a6d0d, about the 20 minutes it
  aims at. Commit 7e73cc5 adds about two minutes to it (detailed placement
  68 s, sign-off's `macros` and `grid` 34 s, the placed check and its test
  16 s, on this machine), and the whole target has not been timed since.

The figures above come from run r14 (commit 7e73cc5), recorded in the run
table's record *r14: macro and supply checks in CI, one cell set in every ECO
round, from a clean clone* and in `runs/signoff.csv`; each equals run r13's.

## Releases

| Release | Commit | Run | Status |
|---|---|---|---|
| 1.0 | 5beb1f2 | r08 | not signed off: static drop, hold at FF and slew open |
| 1.1 | afec3b0 | r09; rebuilt unchanged by r10 at b06d7b5 | signed off: SIGNOFF PASS in both runs and in `signoff run --release` on each |
| 1.2 | ed5f10a | r13 (r11 at 9db0043 failed `electrical`); rebuilt unchanged by r14 at 7e73cc5 | signed off: SIGNOFF PASS in r13 and r14 and in `signoff run --release` on each; release 1.1 with 680 spare cells |

The hand-off views of a release are built by `make views` from its final
database and the sign-off run's extraction, into `build/txb/views`: the GDS,
a LEF abstract, Liberty timing models at SS, TT and FF, the netlist with and
without supply pins, SPEF for each corner, the SDC of both modes, and the
sensor's views. Each view is read back, and the target fails if a tool cannot
write or read one. *Pukeko-TXB integration* (in `doc/`) is the
reference for the chip's integration team.

## Tools

The project needs, on the path: `signoff` (the sign-off command; only its
SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD and
OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout's Python module in
`$PYTHON_EXE` (GDS stream, layout pictures, the views' read-back), and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also
needs `rumur` (Debian package).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | bench with coverage and mutants, the four-state simulation, the flow through scan stitching, the spares and detailed placement, the floorplan check, the spare check and its failing test, sign-off's early run (constraints in both modes, taps), and on the detailed placement sign-off's `macros` and `grid` checks (`signoff/txb_ci.toml`) and the placed check (25 macros, each fixed and inside the core, every supply pin on its own net) with its failing test |
| `make signoff` | everything from synthesis to GDS, then `signoff run signoff/txb.toml` and `make own-checks`; 1 h 53 min in run r14 (detailed route 36 minutes, three ECO rounds 50 minutes; 3 h 40 min in run r13 on a slower machine) |
| `make views` | the hand-off views of the final database, each read back |
| `make own-checks` | the four-state simulation of the RTL, and on the final layout scan shift through every chain, clock insertion and skew on the extracted parasitics, SLVT share, sensor place, outline, drop on `VDD_SENSOR`, spare cells |
| `make place`, `make cts check-clock`, `make groute check-clock-groute` | the flow to a stage, with the clock check on placement or global-route parasitics |
| `make route eco final gds` | detailed route (14 threads, up to 30 iterations, fails on any marker), the ECO on the extracted routes, filler, GDS |
| `make spare-map spares`, `make check-spares` | the congestion map of the placement and the spare clusters after global placement; the spare check (mix, reach, ties, clock, scan, congestion) on the final database or on `SPARE_DB` |
| `make eco-metal PATCH=...`, `make eco-signoff` | the metal-only ECO on the final database (`RELEASE_ODB`) into `build/eco`, and its sign-off with `signoff/txb_eco.toml` |
| `make trial-patch`, `make test-eco-metal` | the trial patch (function kept) from the final database and the sign-off run's SS parasitics, written to `eco/trial.patch`; the ECO stage's test: five bad patches it must refuse and the trial patch it must apply, without routing |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder elsewhere; each stage is redone when the
content of its inputs changes. The detailed router runs on 14 threads and the
other stages on 4, so that runs repeat exactly.

## Documents

The implementation plan (*Pukeko-TXB implementation plan*), the port and
register specification (*Pukeko-TXB interface*), the integration notes
(*Pukeko-TXB integration*) and the design review table (*Pukeko-TXB design
review*) are in `doc/`, and the run table with its records in `runs/`.
