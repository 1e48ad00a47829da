# run as: klayout -zz -r scripts/prefix_gds_vias.py -rd input=IN.gds -rd output=OUT.gds -rd prefix=NAME_
import pya

layout = pya.Layout()
layout.read(input)

# each level's router names its generated vias by rows, columns and spacing
# alone, so a partition's via of another enclosure can share a name with the
# top's, and the merge would lay both shapes in one cell
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        cell.name = prefix + cell.name
        renamed += 1
if renamed == 0:
    raise RuntimeError(f"{input}: no via cells to rename")

layout.write(output)
print(f"{output}: {renamed} via cells renamed with the prefix {prefix}")
