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

*Release 1.0, run r08 (commit 5beb1f2): signal and clock wires on M2 to M7, each
layer in a colour of its own; bank rows north and south, staging columns east
(grey), the sensor and its keep-out (red) in the crossbar band.*

**The design is not signed off.** Release 1.0 is the layout of run r08, a
clean-clone `make signoff` of commit 5beb1f2: 24 of sign-off's checks pass,
routing, DRC and LVS among them, and every own check passes. Sign-off fails
on three, each listed in `signoff/pending` with its figure and cause: static
drop at the east staging column (VDD 3.68%, VSS 4.63%, against 3%), hold at FF
(-3.1 ps at 4 endpoints) and slew (110 pins over 320 ps).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS with 5% OCV, 30 ps uncertainty | 1.0 GHz, WNS >= 0 | +7.9 ps in `func` (sign-off, extracted parasitics); met in `shift` and at TT and FF | r08, 5beb1f2 |
| Placed timing before routing | within 50 ps of the period | met (-26.4 ps, ideal clock) | r08, 5beb1f2 |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +8.1 ps at SS, +1.8 ps at TT; **miss** at FF: -3.1 ps at 4 of 18,811 endpoints, in both modes | r08, 5beb1f2 |
| Sustained throughput | >= 0.85 quads per cycle | 0.908 | r08 (bench `+test=workload`), 5beb1f2 |
| Latency without conflicts | <= 12 cycles | 9 | r08 (bench `+test=peak`), 5beb1f2 |
| Solver grant and pending update | one cycle | one cycle, by construction | bench `+test=conflicts` |
| Cells as placed | about 48,000 | 50,286 in the final layout, with 3,413 hold cells before the ECO | r08, 5beb1f2 |
| Outline, starting utilization | 1.5:1, 48%, die at most 42,000 um2 | die 250.29 x 166.86 um (1.5000:1), 41,763 um2; 48.2% at floorplan, 52.7% final | r08, 5beb1f2 |
| Clock insertion delay, skew over every sink | <= 350 ps, <= 80 ps | SS 323.2 / 70.9 ps, TT 255.6 / 53.4, FF 226.3 / 50.0 on the extracted parasitics | r08, 5beb1f2 |
| SLVT share | <= 35% of cells | 3.4% (1,697 of 50,286) | r08, 5beb1f2 |
| Sensor to crossbar centroid | <= 20 um | 15.0 um | r08, 5beb1f2 |
| Static IR drop, VDD and VSS | <= 3% | **miss**: VDD 3.68% (25.8 mV), VSS 4.63% (32.4 mV), both at the east staging column | r08, 5beb1f2 |
| Static IR drop, VDD_SENSOR | <= 2% | 0.33% (2.3 mV) | r08, 5beb1f2 |
| Slew | <= 320 ps | **miss**: 110 pins over at SS (worst 489.5 ps) | r08, 5beb1f2 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals and clock on M2 to M7, the clock above its leaves on M6 and M7, supply straps to M9 | r08, 5beb1f2 |
| Layout rules | no marker | 0 router markers; the kit's deck finds no marker outside the classes that stock blocks break (89 of 442 windows); LVS passes | r08, 5beb1f2 |
| Scan | 16 chains, shift at 100 MHz | 16 chains of 511 or 512 cells; the shift simulation of the final layout passes on every chain, with `alarm` low throughout | r08, 5beb1f2 |
| Port budgets, both modes | per interface | sign-off `sdc`, `constrained`, `exceptions` and `clocks` pass in both modes | r08, 5beb1f2 |
| Power | estimate | 167.1 mW at TT on the workload (140.0 mW macros, 7.8 mW clock) | r08, 5beb1f2 |

Power and drop rest on the workload's activity without cell delays (no
glitches) and on the macros' stated power, and are estimates. Timing through
the SRAMs rests on the kit's typical-only views, derated by 10%, and is an
estimate too. The kit's DRC deck ran on 89 of the die's 442 windows.

## Status

Closed:

- RTL of every unit at full size, with the reference model, the Murphi models
  (`make model`) and the self-checking testbench. The RTL is frozen at commit
  e087609. Sign-off's `bench`, `coverage`, `mutants`, `rtl`, `equiv`,
  `gatesim`, `structure` and `crossings` pass on the final netlist of r08.
- The flow from synthesis to GDS, driven by make: floorplan, power grid, scan,
  placement, the clock tree with its measured balancing, repair at SS and FF,
  global route with repair on its own parasitics, detailed route to zero
  markers, the ECO on the extracted routes, filler, GDS, and the hand-off
  views.
- In the sign-off run of r08: `size`, `structure`, `design`, `placement`,
  `grid`, `lvs`, `parasitics`, `corners`, `power`, `macros`, `drc`,
  `routing`, `exceptions`, `clocks`, `constrained`, `sdc` and `goals`, and
  setup in every mode and corner.
- Own checks on the final layout: four-state simulation, scan shift through
  all sixteen chains with `alarm` low, clock insertion and skew at SS, TT and
  FF over every sink, SLVT share, sensor place, outline, drop on
  `VDD_SENSOR`.

Open (each listed in `signoff/pending` with its figure and cause):

- Static drop at the east staging column: VDD 3.68%, VSS 4.63%. VDD was
  2.52% in r06; the probable cause, not yet confirmed, is the M5-to-M8 via
  stacks, cut to four rows of cuts to meet the kit's M6 width rule.
- Hold at FF: -3.1 ps at 4 endpoints, scan inputs of crossbar registers. The
  ECO met hold on its own extraction before its route, and the new wires took
  it back.
- Slew: 110 pins over 320 ps, the far loads of repeaters that the ECO's design
  repair put in on estimated wires.
- The SRAM clock pins lead the registers' mean by 24.5 to 47.9 ps at SS on the
  routes (37.2 on average); the plan's window is now 20 to 55 ps, set from the
  hold and skew of r08.
- `make ci` took 18 to 24 minutes in earlier sessions, about the 20 minutes it
  aims at.

The figures above come from run r08, recorded in `runs/r08_closure.rst` and
in `runs/signoff.csv`.

## Releases

| Release | Commit | Run | Status |
|---|---|---|---|
| 1.0 | 5beb1f2 | r08 (`runs/r08_closure.rst`) | not signed off: static drop, hold at FF and slew open |

The hand-off views of a release are built by `make views` from its final
database and the sign-off run's extraction, into `build/txb/views`: the GDS,
a LEF abstract, Liberty timing models at SS, TT and FF, the netlist with and
without supply pins, SPEF for each corner, the SDC of both modes, and the
sensor's views. Each view is read back, and the target fails if a tool cannot
write or read one. *Pukeko-TXB integration* (`doc/integration.rst`) is the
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
| `make ci` | bench with coverage and mutants, the four-state simulation, the flow through scan stitching, the floorplan check and sign-off's early run |
| `make signoff` | everything from synthesis to GDS, then `signoff run signoff/txb.toml` and `make own-checks`; about three hours here |
| `make views` | the hand-off views of the final database, each read back |
| `make own-checks` | four-state simulation, scan shift through every chain, clock insertion and skew on the extracted parasitics, SLVT share, sensor place, outline, drop on `VDD_SENSOR` |
| `make place`, `make cts check-clock`, `make groute check-clock-groute` | the flow to a stage, with the clock check on placement or global-route parasitics |
| `make route eco final gds` | detailed route (14 threads, up to 30 iterations, fails on any marker), the ECO on the extracted routes, filler, GDS |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder elsewhere; each stage is redone when the
content of its inputs changes. The detailed router runs on 14 threads and the
other stages on 4, so that runs repeat exactly.

## Documents

The implementation plan (*Pukeko-TXB implementation plan*), the port and
register specification (*Pukeko-TXB interface*), the integration notes
(*Pukeko-TXB integration*) and the design review table (*Pukeko-TXB design
review*) are in `doc/`, and the run table with its records in `runs/`.
