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
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAM Liberty sets a 0.04 ns input slew limit on these pins that no cell
# of the kit meets. The constraints hold them to 0.75 ns instead.
[[timing.macro_pin]]
name = ["g_bank*.u_bank.u_sram.u_macro/addr0*", "g_bank*.u_bank.u_sram.u_macro/addr1*", "g_bank*.u_bank.u_sram.u_macro/wmask0*"]
reason = "the kit's typical-only SRAM view limits input slew to 0.04 ns, which no driver meets; the SDC's 0.75 ns limit holds them"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and the scan outputs are tied low in the RTL until then"

# The slave answers OKAY or SLVERR only, so bit 0 of each response is 0
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the responses are OKAY (00) or SLVERR (10), so bit 0 is always 0"

# Registers are 32-bit words, so the byte offset is not decoded
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a 32-bit word on a word address, so the byte offset is not decoded"

# Resets from the chip
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous resets from the chip, each through a synchronizer in its own domain (three stages for rst_n, two for axil_rst_n)"
