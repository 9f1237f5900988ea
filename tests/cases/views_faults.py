# Hand-off view faults

import os
import re
import shutil
import sys

import klayout.db as kdb

views, cases = sys.argv[1], sys.argv[2]
design = "ouzel_bdp"
files = [f"{design}.lef", f"{design}_ss.lib", f"{design}_ff.lib", f"{design}.v", f"{design}_lvs.v", f"{design}.gds",
         f"{design}_max.spef", f"{design}_min.spef"]
files += [f"{design}_{mode}_{corner}.sdc" for mode in ("func", "shift") for corner in ("ss", "ff")]


def case(name, changed):
    folder = os.path.join(cases, name)
    os.makedirs(folder, exist_ok=True)
    for file in files:
        target = os.path.join(folder, file)
        if os.path.lexists(target):
            os.remove(target)
        if file not in changed:
            os.symlink(os.path.abspath(os.path.join(views, file)), target)
    return folder


def edit(source, target, changes):
    text = open(source).read()
    for old, new, count in changes:
        text, made = re.subn(old, new, text, count=count)
        if made == 0:
            raise SystemExit(f"views_faults: {old} not found in {source}")
    open(target, "w").write(text)


shutil.rmtree(cases, ignore_errors=True)

# Rename a stream pin, move clk to met4, obstruct met3 past the outline
# and move clk in the notes' pin map
folder = case("abstract", [f"{design}.lef"])
edit(os.path.join(views, f"{design}.lef"), os.path.join(folder, f"{design}.lef"), [
    (r"PIN s_axis_tlast\n", "PIN s_axis_last\n", 1),
    (r"END s_axis_tlast\n", "END s_axis_last\n", 1),
    (r"(?m)^(    LAYER met3 ;\n)", r"\1      RECT 0 0 4000 4000 ;\n", 1),
    (r"(PIN clk\n(?:.*\n){3}\s*LAYER )met3", r"\1met4", 1),
])
edit("doc/integration.rst", os.path.join(folder, "integration.rst"), [
    (r"(?m)^(clk +left +met3 +1 +)(\d+\.\d+)", r"\g<1>1000.00", 1),
])
print("views_faults: abstract with s_axis_tlast renamed, clk on met4 and met3 obstructed beyond the outline, "
      "notes with clk moved in the pin map")

# Rename a clock in the slow model, and give the fast model the slow delays
folder = case("model", [f"{design}_ss.lib", f"{design}_ff.lib"])
edit(os.path.join(views, f"{design}_ss.lib"), os.path.join(folder, f"{design}_ss.lib"), [
    (r'pin\("axil_clk"\)', 'pin("axi_clk")', 1),
    (r'related_pin : "axil_clk"', 'related_pin : "axi_clk"', 0),
])
edit(os.path.join(views, f"{design}_ss.lib"), os.path.join(folder, f"{design}_ff.lib"), [
    (r"library \(ouzel_bdp_ss\)", "library (ouzel_bdp_ff)", 1),
])
print("views_faults: slow model with axil_clk renamed, fast model with the slow delays")

# Rename an SRAM instance and a port in the netlist
folder = case("netlist", [f"{design}.v"])
edit(os.path.join(views, f"{design}.v"), os.path.join(folder, f"{design}.v"), [
    (r"\\g_bank\[5\]\.u_bank\.u_sram\.u_macro ", r"\\g_bank[5].u_bank.u_sram.macro ", 1),
    (r"\btest_mode\b", "test_mod", 0),
])
print("views_faults: netlist with bank 5's SRAM and test_mode renamed")

# Put a cell's supply pin on ground
folder = case("lvs", [f"{design}_lvs.v"])
edit(os.path.join(views, f"{design}_lvs.v"), os.path.join(folder, f"{design}_lvs.v"), [
    (r"\.VPWR\(VDD\)", ".VPWR(VSS)", 1),
])
print("views_faults: LVS netlist with one cell's VPWR on VSS")

# Rename a pin label, and draw met5 off the straps and met1 in the notch
folder = case("gds", [f"{design}.gds"])
layout = kdb.Layout()
layout.read(os.path.join(views, f"{design}.gds"))
top = layout.top_cell()
label = layout.find_layer(70, 5)
renamed = 0
for shape in top.shapes(label).each():
    if shape.is_text() and shape.text.string == "s_axis_tvalid":
        shape.text = kdb.Text("s_axis_valid", shape.text.trans)
        renamed += 1
if renamed != 1:
    raise SystemExit("views_faults: no label s_axis_tvalid on met3")
box = top.bbox()
top.shapes(layout.layer(72, 20)).insert(kdb.Box(100000, 100000, 110000, 101000))
top.shapes(layout.layer(68, 20)).insert(kdb.Box(box.right - 20000, box.top - 20000, box.right - 10000, box.top - 10000))
layout.write(os.path.join(folder, f"{design}.gds"))
print("views_faults: GDS with s_axis_tvalid's label renamed, met5 off the straps and met1 in the notch")

# Move one stream input's setup delay by 0.2 ns and drop a beam output's
# hold delay in the functional constraints of the slow corner
folder = case("sdc", [f"{design}_func_ss.sdc"])
edit(os.path.join(views, f"{design}_func_ss.sdc"), os.path.join(folder, f"{design}_func_ss.sdc"), [
    (r"(?m)^set_input_delay (-?[0-9.]+)( -clock \[get_clocks \{clk\}\] -max .*\[get_ports \{s_axis_tvalid\}\])$",
     lambda match: f"set_input_delay {float(match.group(1)) + 0.2:.4f}{match.group(2)}", 1),
    (r"(?m)^set_output_delay \S+ -clock \[get_clocks \{clk\}\] -min .*\[get_ports \{beam_valid\}\]\n", "", 1),
])
print("views_faults: functional constraints of the slow corner with s_axis_tvalid's setup delay 0.2 ns later "
      "and no hold delay at beam_valid")
