include = ["signoff/txb.limits.toml", "signoff/txb_sources.toml", "signoff/txb_common.toml"]
design = "design.json"
# about 50,000 cells and half a million fillers: every tool gets four times its time-out
patience = 4

[files]
synth = "build/txb/synth.v"
odb = "build/txb/final.odb"
gds = "build/txb/final.gds"
