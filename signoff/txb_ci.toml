# Sign-off's macro and grid checks on the detailed placement with the spares,
# which CI runs with --only macros,grid (make ci-flow). The final layout is
# judged by signoff/txb.toml.
include = ["signoff/txb.limits.toml", "signoff/txb_sources.toml", "signoff/txb_common.toml"]
design = "design.json"
# about 50,000 cells: every tool gets four times its time-out
patience = 4

[vars]
build = "build/txb"

[files]
synth = "$build/synth.v"
odb = "$build/4_place.odb"
