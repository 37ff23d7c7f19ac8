# Copy of a partition's GDS for merging into the top's
#
# Both levels' DEFs define generated vias, and KLayout names each VIA_<name> after its DEF. Two DEFs
# can give one name different shapes: VIA56_2_2_66_58 has M6 to +-72 nm in rtr_link's DEF and to
# +-83 nm in the top's. Reading the partition's GDS into the top's layout adds its shapes to the
# top's cell of that name, so every partition via of that name took the wider M6 and the partition
# was no longer drawn as in its library. This copy gives the partition's via cells its own prefix;
# the shapes are unchanged.
#
# klayout -zz -rd in_file=PARTITION.gds -rd out_file=COPY.gds -rd prefix=NAME_ -r flow/partition_gds.py
import pya

layout = pya.Layout()
layout.read(in_file)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = prefix + cell.name
        renamed += 1
if renamed == 0:
    raise SystemExit(f"partition_gds: no via cells in {in_file}")
layout.write(out_file)
print(f"partition_gds: renamed {renamed} via cells of {in_file} with the prefix {prefix} into {out_file}")
