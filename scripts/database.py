import os

from openroad import Design, Tech


def load_database(path):
    # the caller keeps both, because the block is freed with them
    tech = Tech()
    if path.endswith(".def"):
        lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
        for lef in lefs:
            tech.readLef(lef)
        design = Design(tech)
        design.readDef(path)
    else:
        design = Design(tech)
        design.readDb(path)
    return tech, design
