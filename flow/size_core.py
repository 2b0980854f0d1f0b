import math
import sys

import odb

UTILIZATION = 0.46
ASPECT = 1.4
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MARGIN_X = 10 * SITE_WIDTH
MARGIN_Y = 4 * ROW_HEIGHT


def main(synth_odb, output_mk):
    db = odb.dbDatabase.create()
    odb.read_db(db, synth_odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area

    core_area = (cell_area + macro_area) / UTILIZATION
    width = math.sqrt(core_area * ASPECT)
    height = width / ASPECT
    width = math.ceil(width / SITE_WIDTH) * SITE_WIDTH
    height = math.ceil(height / ROW_HEIGHT) * ROW_HEIGHT

    core = (MARGIN_X, MARGIN_Y, MARGIN_X + width, MARGIN_Y + height)
    die = (0.0, 0.0, core[2] + MARGIN_X, core[3] + MARGIN_Y)
    with open(output_mk, "w") as out:
        out.write("# written by flow/size_core.py\n")
        out.write(f"# cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {UTILIZATION}\n")
        out.write("export DIE_AREA = " + " ".join(f"{v:.2f}" for v in die) + "\n")
        out.write("export CORE_AREA = " + " ".join(f"{v:.2f}" for v in core) + "\n")
    print(f"core {width:.2f} x {height:.2f} um for {cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
