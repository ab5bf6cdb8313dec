# What the sign-off configurations of the block share: its modes, macros,
# inserted scan, crossings and macro power. signoff/txb.toml signs off the
# built layout and signoff/txb_eco.toml a metal-only ECO made on it.

[[mode]]
name = "func"
sdc = ["constraints/txb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txb_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "thermal_droop_sensor"
lef = "macros/thermal_droop_sensor.lef"
lib = { slow = "macros/thermal_droop_sensor_ss.lib", typical = "macros/thermal_droop_sensor_tt.lib", fast = "macros/thermal_droop_sensor_ff.lib" }
model = ["macros/thermal_droop_sensor_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the sixteen chains are put in after placement, and the RTL ties scan_out low until then"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and enters only the two-flop reset synchronizer u_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset synchronizer is kept off the scan chains, so rst_n still reaches only its first stage while shifting"

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeregfile_64x64 = 1.2, thermal_droop_sensor = 0.6 }
