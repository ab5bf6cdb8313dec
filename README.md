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

*Run r10 (commit b06d7b5), the layout of release 1.1, drawn by
`scripts/layout_picture.py` from the final DEF: signal and clock wires on M2 to
M7, each layer in a colour of its own; bank rows north and south, staging
columns east (grey), the sensor and its keep-out (red) in the crossbar band.*

**The design is signed off.** Run r10, a clean-clone `make signoff` of commit
b06d7b5 with an empty build folder and nothing else running on the machine,
rebuilt every stage through the ECO to GDS; `signoff run` gave SIGNOFF PASS
(27 checks passed, 7 not applicable), every own check passed, and
`signoff run --release` on its build gave SIGNOFF PASS with the lock and the
record. Its databases are those of run r09 (commit afec3b0), the layout of
release 1.1. `signoff/pending` is empty.

**Main is ahead of release 1.1 and not signed off.** It adds spare cells,
put in by a stage of their own after global placement, and a metal-only ECO
stage (implementation plan, sections Spare cells and Metal-only ECO). These
change the layout, not the RTL. Release 1.2, the layout with the spares, has
not yet passed sign-off; until it does, release 1.1 (commit afec3b0) is the
signed-off layout, and the figures below are release 1.1's. The first
clean-clone run of the flow with spares, r11 (commit 9db0043), gave SIGNOFF
FAIL: two pins at FF were 0.3 and 0.4 ps over the 320 ps slew limit after
the ECO's second and last round; every other check and every own check
passed, and its clock insertion at SS had 19.4 ps to spare against release
1.1's 28.4 ps. The ECO now runs up to four rounds (commit a7974c2); no run of
that commit has finished.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS with 5% OCV, 30 ps uncertainty | 1.0 GHz, WNS >= 0 | +16.5 ps in `func` (sign-off, extracted parasitics); met in `shift` and at TT and FF | r10, b06d7b5 |
| Placed timing before routing | within 50 ps of the period | met (-26.4 ps, ideal clock) | r10, b06d7b5 |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +6.3 ps at SS, +8.1 ps at TT, +2.6 ps at FF, in both modes | r10, b06d7b5 |
| Sustained throughput | >= 0.85 quads per cycle | 0.908 | r10 (bench `+test=workload`), b06d7b5 |
| Latency without conflicts | <= 12 cycles | 9 | r10 (bench `+test=peak`), b06d7b5 |
| Solver grant and pending update | one cycle | one cycle, by construction | bench `+test=conflicts` |
| Cells as placed | about 48,000 | 50,324 in the final layout, with 3,413 hold cells before the ECO | r10, b06d7b5 |
| Outline, starting utilization | 1.5:1, 48%, die at most 42,000 um2 | die 250.29 x 166.86 um (1.5000:1), 41,763 um2; 48.2% at floorplan, 52.7% final | r10, b06d7b5 |
| Clock insertion delay, skew over every sink | <= 350 ps, <= 80 ps | SS 321.6 / 68.4 ps, TT 261.2 / 58.1, FF 233.3 / 55.8 on the extracted parasitics | r10, b06d7b5 |
| SLVT share | <= 35% of cells | 3.4% (1,701 of 50,324) | r10, b06d7b5 |
| Sensor to crossbar centroid | <= 20 um | 14.9 um | r10, b06d7b5 |
| Static IR drop, VDD and VSS | <= 3% | VDD 2.41% (16.9 mV), VSS 2.33% (16.3 mV), both at the east staging column | r10, b06d7b5 |
| Static IR drop, VDD_SENSOR | <= 2% | 0.33% (2.3 mV) | r10, b06d7b5 |
| Slew | <= 320 ps | 0 pins over (worst 306.9 ps at SS) | r10, b06d7b5 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals and clock on M2 to M7, the clock above its leaves on M6 and M7, supply straps to M9 | r10, b06d7b5 |
| Layout rules | no marker | 0 router markers; the kit's deck finds no marker outside the classes that stock blocks break (89 of 442 windows); LVS passes | r10, b06d7b5 |
| Scan | 16 chains, shift at 100 MHz | 16 chains of 511 or 512 cells; the shift simulation of the final layout passes on every chain, with `alarm` low throughout | r10, b06d7b5 |
| Port budgets, both modes | per interface | sign-off `sdc`, `constrained`, `exceptions` and `clocks` pass in both modes | r10, b06d7b5 |
| Power | estimate | 167.3 mW at TT on the workload (140.1 mW macros, 7.8 mW clock) | r10, b06d7b5 |

Power and drop rest on the workload's activity without cell delays (no
glitches) and on the macros' stated power, and are estimates. Timing through
the SRAMs rests on the kit's typical-only views, derated by 10%, and is an
estimate too. The kit's DRC deck ran on 89 of the die's 442 windows.

## Status

Closed:

- RTL of every unit at full size, with the reference model, the Murphi models
  (`make model`) and the self-checking testbench. The RTL is frozen at commit
  e087609. Sign-off's `bench`, `coverage`, `mutants`, `rtl`, `equiv`,
  `gatesim`, `structure` and `crossings` pass on the final netlist of r10.
- The flow from synthesis to GDS, driven by make: floorplan, power grid, scan,
  placement, the clock tree with its measured balancing, repair at SS and FF,
  global route with repair on its own parasitics, detailed route to zero
  markers, the ECO in rounds on the extracted routes, filler, GDS, and the
  hand-off views.
- Sign-off of run r10: SIGNOFF PASS, with `ir`, `slack` and `electrical`,
  open in r08, passing (as in r09). `lock`, `frozen`, `antenna`, `rebuilt`, `levels`,
  `faults` and `record` were not applicable in the clone (the lock check
  passes in the working checkout, which has the locked limits beside it).
- Own checks on the final layout of r10: four-state simulation, scan shift
  through all sixteen chains with `alarm` low, clock insertion and skew at
  SS, TT and FF over every sink, SLVT share, sensor place, outline, drop on
  `VDD_SENSOR`.

Open (no sign-off item is open; these are margins and limits of coverage):

- Hold at FF has 2.6 ps to spare, at a scan input of a crossbar register,
  and setup at SS 16.5 ps. Paths through the SRAMs rest on their
  typical-only views.
- The SRAM clock pins lead the registers' mean by 24.1 to 47.9 ps at SS in
  r09 (the same database as r10), inside the plan's 20 to 55 ps window but with 4.1 ps to spare at the
  low end.
- The kit's DRC deck ran on sign-off's default draw of 89 of the die's 442
  windows, and passed on four more draws (`--seed` 2 to 5); draws may
  overlap, and it has not run on every window.
- `make ci` took 17 minutes at commit 208b987 and 18 to 24 minutes before,
  about the 20 minutes it aims at.

The figures above come from run r10 (commit b06d7b5), recorded in the run
table's record *r10: the closing run, from a clean clone, alone on the
machine* and in `runs/signoff.csv`.

## Releases

| Release | Commit | Run | Status |
|---|---|---|---|
| 1.0 | 5beb1f2 | r08 | not signed off: static drop, hold at FF and slew open |
| 1.1 | afec3b0 | r09; rebuilt unchanged by r10 at b06d7b5 | signed off: SIGNOFF PASS in both runs and in `signoff run --release` on each |
| 1.2 | not yet | r11 at 9db0043 failed | in progress: release 1.1 with spare cells; not signed off |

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
| `make ci` | bench with coverage and mutants, the four-state simulation, the flow through scan stitching and the spares, the floorplan check, the spare check and its failing test, and sign-off's early run |
| `make signoff` | everything from synthesis to GDS, then `signoff run signoff/txb.toml` and `make own-checks`; 4 h 24 min in run r10, on a machine where the router ran about 1.5 times slower than in r09 |
| `make views` | the hand-off views of the final database, each read back |
| `make own-checks` | four-state simulation, scan shift through every chain, clock insertion and skew on the extracted parasitics, SLVT share, sensor place, outline, drop on `VDD_SENSOR`, spare cells |
| `make place`, `make cts check-clock`, `make groute check-clock-groute` | the flow to a stage, with the clock check on placement or global-route parasitics |
| `make route eco final gds` | detailed route (14 threads, up to 30 iterations, fails on any marker), the ECO on the extracted routes, filler, GDS |
| `make spare-map spares`, `make check-spares` | the congestion map of the placement and the spare clusters after global placement; the spare check (mix, reach, ties, clock, scan, congestion) on the final database or on `SPARE_DB` |
| `make eco-metal PATCH=...`, `make eco-signoff` | the metal-only ECO on the final database (`RELEASE_ODB`) into `build/eco`, and its sign-off with `signoff/txb_eco.toml` |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder elsewhere; each stage is redone when the
content of its inputs changes. The detailed router runs on 14 threads and the
other stages on 4, so that runs repeat exactly.

## Documents

The implementation plan (*Pukeko-TXB implementation plan*), the port and
register specification (*Pukeko-TXB interface*), the integration notes
(*Pukeko-TXB integration*) and the design review table (*Pukeko-TXB design
review*) are in `doc/`, and the run table with its records in `runs/`.
