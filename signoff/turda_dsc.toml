include = "signoff/turda_dsc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/turda_dsc.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "turda_adc"
lef = "views/turda_adc.lef"
lib = { slow = "views/turda_adc_ss.lib", typical = "views/turda_adc_tt.lib", fast = "views/turda_adc_ff.lib" }
model = ["models/turda_adc.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports and ties the outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the word-clock tree to the fabric-clock tree"

[[rebuilt]]
committed = "views/turda_adc.lef"
built = "build/views/turda_adc.lef"

[[rebuilt]]
committed = "views/turda_adc_*.lib"
built = "build/views/turda_adc_*.lib"
