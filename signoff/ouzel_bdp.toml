include = "signoff/ouzel_bdp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/ouzel_bdp/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/ouzel_bdp/base/6_final.odb"
gds = "build/flow/results/sky130hd/ouzel_bdp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and the scan outputs are tied low in the RTL until then"
