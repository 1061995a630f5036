# GDS of one level: the final DEF over the kit's cell layouts and the blocks'
# own GDS. Run as klayout -zz -r flow/gds.py -rd platform=... -rd design=...
# -rd def_file=... -rd lefs="..." -rd blocks="..." -rd out=...
import re
import sys

import klayout.db as db

METALS = {f"M{level}": number for level, number in
          zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
DRAWN, PIN = 0, 251
# The SRAM macro ships with its abstract only, so its cell stays empty.
EMPTY_ALLOWED = re.compile(r"^fakeram")

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
] + lefs.split()

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells come in from the DEF as their LEF views: empty them and mark them as
# unresolved, so that the first layout read for each name fills it once.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for source in blocks.split() + [
        f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
        f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds"]:
    print(f"merging {source}")
    layout.read(source, merge)

# Pin shapes of the top cell are metal too: the level above connects to the
# whole pin, not only to the wire that the router left inside it.
for name, number in METALS.items():
    pins = layout.find_layer(number, PIN)
    if pins is None:
        continue
    drawn = layout.layer(number, DRAWN)
    copied = top.shapes(pins).size()
    top.shapes(drawn).insert(top.shapes(pins))
    print(f"{name}: {copied} pin shapes copied to {number}/{DRAWN}")

# the top cell and what it uses, alone
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
result.write(out)
print(f"wrote {out}: {sum(1 for _ in result.each_cell())} cells, {errors} without layout")
sys.exit(1 if errors else 0)
