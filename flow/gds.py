# Illkirch-MTT GDS from the final DEF and the kit's cell layouts (klayout -zz -r flow/gds.py -rd platform=DIR -rd build=DIR)
import os
import pya

cell_lefs = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
macro_lefs = ["fakeram_256x64.lef", "fakeram_256x128.lef", "fakeregfile_32x46.lef"]
cell_gds = ["asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF paths are given in full, because the technology's own count from the DEF's folder.
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in ["asap7_tech_1x_201209.lef"] + cell_lefs + macro_lefs]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.join(platform, "gds", name) for name in cell_gds]

layout = pya.Layout()
layout.read(os.path.join(build, "6_final.def"), options)

# Standard cells must come from the kit's layouts. The SRAMs are abstracts only, as the kit
# ships no layout for them.
missing = []
for cell in layout.each_cell():
    if cell.is_top() or cell.name.startswith("fakeram") or cell.name.startswith("fakeregfile"):
        continue
    if cell.name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) and cell.bbox().empty():
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without layout: " + ", ".join(sorted(missing)[:10]))

layout.write(os.path.join(build, "6_final.part.gds"))
os.replace(os.path.join(build, "6_final.part.gds"), os.path.join(build, "6_final.gds"))
print("gds: %s, %d cells" % (os.path.join(build, "6_final.gds"), layout.cells()))
