import sys

import pya

expected = {
    "rfs_slice": {"RM_IHPSG13_2P_512x32_c2_bm_bist": 4},
    "rfs_top": {"rfs_slice": 4, "RM_IHPSG13_2P_512x16_c2_bm_bist": 2},
}
failures = []

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    failures.append(f"top cells {tops}, {level} expected")
else:
    top = layout.top_cell()
    box = top.dbbox()
    print(f"{level}: {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
    if abs(box.width() - float(width)) > 0.001 or abs(box.height() - float(height)) > 0.001:
        failures.append(f"outline {box.width():.3f} x {box.height():.3f}, {width} x {height} expected")

    # macros placed in the level, and none of the withdrawn shape
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    for name, count in expected[level].items():
        print(f"  {name}: {counts.get(name, 0)}")
        if counts.get(name, 0) != count:
            failures.append(f"{counts.get(name, 0)} instances of {name}, {count} expected")
    withdrawn = [cell.name for cell in layout.each_cell() if "1024x32" in cell.name]
    if withdrawn:
        failures.append(f"withdrawn SRAM cells present: {withdrawn}")

for failure in failures:
    print(f"FAIL {failure}")
print(f"check-gds {level}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
