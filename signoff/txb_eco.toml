# Sign-off of a metal-only ECO on the released layout: the same limits,
# modes and checks as signoff/txb.toml, on the ECO stage's database and GDS
# (make eco-metal), with the release's final database as the frozen start.
# The ECO may change wires, vias and connections, and the spares it uses;
# cells, their places, the pins, the outline and the clock tree stay as
# released. After a functional change, files.synth must be the netlist
# synthesised from the changed RTL; a patch that keeps the function (the
# trial) is compared with the release's own synthesis netlist.
include = ["signoff/txb.limits.toml", "signoff/txb_sources.toml", "signoff/txb_common.toml"]
design = "design.json"
# about 50,000 cells and half a million fillers: every tool gets four times its time-out
patience = 4

[files]
synth = "build/txb/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

[frozen]
start = "build/txb/final.odb"
keep = ["base_layers", "placement", "pins", "outline", "clock_tree"]
