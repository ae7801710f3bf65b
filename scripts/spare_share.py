"""Share of the spare cells and their ties in the placed cells, cell area and sign-off power of a block.

openroad -python -no_splash -exit scripts/spare_share.py DB build/signoff/full/power/instances.tsv
"""
import csv
import sys

from database import load_database

tech, design = load_database(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
placed = spare_count = 0
area = spare_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("FILLER", "TAPCELL")):
        continue
    cell_area = master.getWidth() * master.getHeight() / dbu / dbu
    placed += 1
    area += cell_area
    if inst.getName().startswith("spare_"):
        spare_count += 1
        spare_area += cell_area
if spare_count == 0:
    sys.exit("no spare cell in the database")
print(f"spares and ties: {spare_count} of {placed} cells without fill and taps ({100 * spare_count / placed:.2f}%), "
      f"{spare_area:.1f} of {area:.1f} um2 ({100 * spare_area / area:.2f}%)")

total = {"internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0, "total_w": 0.0}
spare = dict(total)
with open(sys.argv[2]) as table:
    rows = list(csv.DictReader(table, delimiter="\t"))
if not rows or set(total) - set(rows[0]):
    sys.exit(f"{sys.argv[2]}: no power columns")
for row in rows:
    for column in total:
        value = float(row[column])
        total[column] += value
        if row["instance"].startswith("spare_"):
            spare[column] += value
print("spare power: " + ", ".join(f"{column[:-2]} {1e6 * spare[column]:.1f} uW" for column in total)
      + f"; {100 * spare['total_w'] / total['total_w']:.3f}% of the {1e3 * total['total_w']:.2f} mW of the cells listed")
