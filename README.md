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

![Placed txb](doc/figures/txb_placed.png)

*Placed design of run r04 (commit 042e3f9): bank rows north and south, staging
columns east, the sensor and its keep-out (red) in the crossbar band.*

**The design is not signed off.** The flow reaches global routing; detailed
routing, GDS, extraction and the full sign-off run are still to come.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS with 5% OCV, 30 ps uncertainty | 1.0 GHz, WNS >= 0 | +13.8 ps after detailed placement (TNS 0), ideal clock, placement parasitics | r04, 042e3f9 |
| Placed timing before routing | within 50 ps of the period | met (+13.8 ps) | r04, 042e3f9 |
| Setup at SS after the clock tree and repair | WNS >= 0 | -14.1 ps (TNS -129.6) on global-route parasitics | r05, 887ee90 |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | SS +4.5 ps, FF -11.9 ps (TNS -120.6) on global-route parasitics | r05, 887ee90 |
| Sustained throughput | >= 0.85 quads per cycle | 0.908 | bench `+test=workload`, 042e3f9 |
| Latency without conflicts | <= 12 cycles | 9 | bench `+test=peak`, 042e3f9 |
| Solver grant and pending update | one cycle | one cycle, by construction | bench `+test=conflicts` |
| Cells as placed | about 48,000 | 44,590 before the clock tree; 50,008 after it, with 3,897 hold cells | r04, r05 |
| Starting utilization, outline | 48%, 1.5:1 rectangle | 48.0% at floorplan, 51% placed; core 244.0 x 162.8 um | r04, 042e3f9 |
| Clock insertion delay, skew over every sink | <= 350 ps, <= 80 ps | SS 356.4 / 97.8 ps (miss), TT 278.9 / 75.2, FF 239.8 / 65.6, placement parasitics | r05, 887ee90 |
| SLVT share | <= 35% of cells | 2.9% (1,453 of 50,008) after repair | r05, 887ee90 |
| Sensor to crossbar centroid | <= 20 um | 15.3 | r04, 042e3f9 |
| Static IR drop, VDD | <= 3% | 1.39%, floorplan grid estimate | r04, 042e3f9 |
| Static IR drop, VDD_SENSOR | <= 2% | 0.34%, floorplan grid estimate | r04, 042e3f9 |
| Routing layers | signals M1 to M7, power M8 and M9 | as set in the flow; checked by the floorplan check | r04, 042e3f9 |
| Scan | 16 chains, shift at 100 MHz | 16 chains of 511 or 512 cells; shift simulation passes on every chain | r04, 042e3f9 |
| Port budgets, both modes | per interface | constrained; early sign-off passes sdc, constrained and exceptions | r04, 042e3f9 |

The IR figures rest on the floorplan's grid with an assumed 50 mW of standard
cell power and are estimates. Timing through the SRAMs rests on the kit's
typical-only views, derated by 10%, and is an estimate too.

## Status

Closed:

- RTL of every unit at full size, with the reference model, the Murphi models
  (`make model`) and the self-checking testbench. All nine bench runs pass, with
  coverage and mutants, in `signoff run --only lock,design,bench,coverage,mutants`.
- Synthesis, floorplan, power grid, scan insertion, global and detailed
  placement, driven by make, with placed timing within 50 ps of the period.
- Clock tree, setup and hold repair at SS and FF, and global route with no
  overflow (`make groute`).

Open (each listed in `signoff/pending` with its figure):

- Detailed routing, GDS, extraction and the full sign-off run; RTL freeze.
- Clock insertion delay and skew at SS (356.4 and 97.8 ps); the SRAM clock
  pins are not hung early as planned, and hold repair added 3,897 delay cells.
- Setup at SS (-14.1 ps) and hold at FF (-11.9 ps) on the global routes.
- The sensor's distance to the crossbar centroid rests on a trial placement,
  and has ranged from 15.3 to 24 um over the runs.
- `make ci` takes 18 to 24 minutes here, about the 20 minutes it aims at; timing-driven
  global placement takes 14 of them.

## Tools

The project needs, on the path: `signoff` (the sign-off command; only its
SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE` (GDS
stream and layout pictures), and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs `rumur` (Debian
package).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | bench with coverage and mutants, the four-state simulation, the flow through scan stitching, the floorplan check and sign-off's early run |
| `make place` | the flow through detailed placement, in `build/txb` |
| `make cts check-clock repair groute` | clock tree, the clock check on placement parasitics, repair and global route |
| `make route final gds` | detailed route (8 threads), filler and the final database, DEF and netlist, GDS |
| `make signoff` | everything from synthesis to GDS, then `signoff run signoff/txb.toml` and `make own-checks` |
| `make own-checks` | the project's own checks on the final layout: four-state simulation, scan shift through every chain, clock insertion and skew on the extracted parasitics, SLVT share and sensor place, drop on `VDD_SENSOR` |
| `make scan-sim` | the scan shift simulation through every chain of the placed design |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder elsewhere; each stage is redone when the
content of its inputs changes. The detailed router runs on 8 threads and the
other stages on 4, so that runs repeat exactly.

## Documents

The implementation plan (*Pukeko-TXB implementation plan*), the port and
register specification (*Pukeko-TXB interface*) and the design review table
(*Pukeko-TXB design review*) are in `doc/`, and the run table with its records
in `runs/`.
