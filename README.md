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

![Routed txb](doc/figures/txb_routed.png)

*Routed design of run r06 (commit 80c9e57): signal and clock wires on M2 to M7,
each layer in a colour of its own and drawn over one another (M4 blue and M7
yellow show most); bank rows north and south, staging columns east (grey),
the sensor and its keep-out (red) in the crossbar band. The placed design of
r04 is in `doc/figures/txb_placed.png`.*

**The design is not signed off.** The first full pass (run r06) reaches a
routed, filled and extracted GDS from `make signoff`, and every check of
`signoff run` has run in `func` and `shift` at SS, TT and FF. Setup is met in
every mode and corner; hold at FF, slew, static drop on VSS, the kit's DRC
deck, two shorts and the router's last markers are open, each listed in
`signoff/pending` with its figure and cause.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS with 5% OCV, 30 ps uncertainty | 1.0 GHz, WNS >= 0 | +9.0 ps in `func` (sign-off, extracted parasitics); met in `shift` and at TT and FF | r06, 80c9e57 |
| Placed timing before routing | within 50 ps of the period | met (+13.8 ps, ideal clock) | r04, 042e3f9 |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | **miss**: -15.5 ps at FF (38 endpoints), -12.2 ps at SS (3), in both modes; worst `scan_in[12]` to a staging slot's scan input | r06, 80c9e57 |
| Sustained throughput | >= 0.85 quads per cycle | 0.908 | bench `+test=workload`, 042e3f9 |
| Latency without conflicts | <= 12 cycles | 9 | bench `+test=peak`, 042e3f9 |
| Solver grant and pending update | one cycle | one cycle, by construction | bench `+test=conflicts` |
| Cells as placed | about 48,000 | 50,000 in the final layout, with 3,616 hold cells; 44,590 before the clock tree | r06, r04 |
| Starting utilization, outline | 48%, 1.5:1 rectangle | 48.0% at floorplan, 52.3% final; core 244.0 x 162.8 um | r04, r06 |
| Clock insertion delay, skew over every sink | <= 350 ps, <= 80 ps | **miss** at SS: 358.6 / 77.0 ps on the extracted parasitics; TT 294.9 / 69.8, FF 266.0 / 70.3 pass; sign-off `clocks` passes | r06, 80c9e57 |
| SLVT share | <= 35% of cells | 3.4% (1,692 of 50,000), final layout | r06, 80c9e57 |
| Sensor to crossbar centroid | <= 20 um | 15.4, final layout | r06, 80c9e57 |
| Static IR drop, VDD and VSS | <= 3% | VDD 2.52%; **miss**: VSS 6.51% (45.6 mV) at the east staging column (sign-off `ir`) | r06, 80c9e57 |
| Static IR drop, VDD_SENSOR | <= 2% | 0.33% (2.3 mV), from sign-off's IR output | r06, 80c9e57 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals and clock on M2 to M7, supply straps to M9; sign-off `routing` finds no wire above M7 | r06, 80c9e57 |
| Layout rules | no marker | **miss**: router stopped with 256 markers after seven iterations; kit deck 475 markers in 7 rules on 85 of 425 windows; 2 shorts | r06, 80c9e57 |
| Scan | 16 chains, shift at 100 MHz | 16 chains of 511 or 512 cells; the shift simulation of the final layout passes on every chain, with `alarm` low throughout | r06, 80c9e57 |
| Port budgets, both modes | per interface | sign-off `sdc`, `constrained` and `exceptions` pass in both modes | r06, 80c9e57 |

Power and drop rest on the workload's activity without cell delays (no
glitches) and on the macros' stated power, and are estimates. Timing through
the SRAMs rests on the kit's typical-only views, derated by 10%, and is an
estimate too. The kit's DRC deck ran on 85 of the die's 425 windows.

## Status

Closed:

- RTL of every unit at full size, with the reference model, the Murphi models
  (`make model`) and the self-checking testbench. The RTL is frozen at commit
  e087609 (see below). Sign-off's `bench`, `coverage`, `mutants`, `rtl`,
  `equiv`, `gatesim`, `structure` and `crossings` pass on the final netlist of
  r06; coverage (90% of lines and branches, no exclusions) runs in CI.
- The flow from synthesis to GDS, driven by make (`make signoff`): floorplan,
  power grid, scan, placement, the clock tree with its measured balancing,
  repair at SS and FF, global route with repair on its own parasitics,
  detailed route, filler, GDS.
- In the sign-off run of r06: `placement`, `macros`, `grid`, `antenna` (the
  kit has no antenna rules), `power` (166.8 mW), `parasitics`, `corners`,
  `clocks`, `sdc`, `constrained`, `exceptions`, `size` and `goals`; setup in
  every mode and corner, and no open net. In that run these checks failed
  only on their pending rows, which were written before the layout existed and
  had to be removed; all of them but `macros` and `power` were run again with
  `--only` after the removal (`build/signoff/recheck`), as the run record says.
- Own checks on the final layout: four-state simulation, scan shift through
  all sixteen chains with `alarm` low, SLVT share, sensor place, drop on
  `VDD_SENSOR`; clock insertion and skew at TT and FF.

Open (each listed in `signoff/pending` with its figure and cause):

- Hold at FF: -15.5 ps, 38 endpoints (3 at SS and TT), mostly scan inputs; no
  hold repair on the extracted parasitics yet.
- Slew: 81 pins over 320 ps at SS; no design repair after routing yet.
- Clock insertion at SS on the extracted parasitics: 358.6 ps against 350.
  The SRAM clock pins lead the registers' mean by 36.4 ps on average, but
  from 16.5 to 55.0 ps, not all within the planned 30 to 40 ps.
- Static drop on VSS: 6.51% at the east staging column, against 3%.
- Routing and layout rules: the router stops after seven iterations with 256
  markers, 240 of them on the clock trunk's double-width wires, which ASAP7's
  rectangle-only and width rules refuse; the kit's DRC deck finds 475 markers
  in 7 rules on a fifth of the die, and lvs 2 shorts at router markers.
- The clean-clone run of `make signoff`: it reproduced every stage through
  global route byte for byte, but its detailed route was not run this time
  (two routers do not fit in this machine's memory together).
- `make ci` takes 18 to 24 minutes here, about the 20 minutes it aims at.

RTL freeze: the RTL (`rtl/`, the macro models and `design.json`) is frozen at
commit e087609, the last that changed it; no run, review row or failing test
of the first full pass called for a change. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit and in `runs/`.

The figures above come from run r06 on commit 80c9e57, recorded in
`runs/r06_routed_signoff.rst` with excerpts of the reports in `runs/r06/`
(worst paths, congestion, drop maps), and in `runs/signoff.csv`.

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
| `make route final gds` | detailed route (14 threads, iterations 0 to 6), filler and the final database, DEF and netlist, GDS |
| `make signoff` | everything from synthesis to GDS, then `signoff run signoff/txb.toml` and `make own-checks` |
| `make own-checks` | the project's own checks on the final layout: four-state simulation, scan shift through every chain, clock insertion and skew on the extracted parasitics, SLVT share and sensor place, drop on `VDD_SENSOR` |
| `make scan-sim` | the scan shift simulation through every chain of the placed design |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder elsewhere; each stage is redone when the
content of its inputs changes. The detailed router runs on 14 threads and the
other stages on 4, so that runs repeat exactly.

## Documents

The implementation plan (*Pukeko-TXB implementation plan*), the port and
register specification (*Pukeko-TXB interface*) and the design review table
(*Pukeko-TXB design review*) are in `doc/`, and the run table with its records
in `runs/`.
