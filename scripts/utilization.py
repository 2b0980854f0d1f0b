import argparse
import os
import sys

import odb

ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
START_UTILIZATION = (0.44, 0.48)
FINAL_UTILIZATION = 0.70

PHYSICAL = {"fill": "__fill_", "tap": "__tapvpwrvgnd_", "decap": "__decap_"}


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"utilization: {path} does not exist")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
        return db
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    odb.read_lef(db, os.path.join(platform, "sky130_fd_sc_hd.tlef"))
    odb.read_lef(db, os.path.join(platform, "sky130_fd_sc_hd_merged.lef"))
    odb.read_def(db.getTech(), path)
    return db


def kind(master):
    if master.isBlock():
        return "macro"
    for name, pattern in PHYSICAL.items():
        if pattern in master.getName():
            return name
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="ODB, or DEF on the sky130hd cells")
    parser.add_argument("--stage", choices=["start", "final"], required=True)
    args = parser.parse_args()

    block = load(args.database).getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width = core.dx() / dbu
    height = core.dy() / dbu
    core_area = width * height

    areas = dict.fromkeys(["macro", "logic", "fill", "tap", "decap"], 0.0)
    counts = dict.fromkeys(areas, 0)
    for inst in block.getInsts():
        master = inst.getMaster()
        group = kind(master)
        areas[group] += master.getWidth() * master.getHeight() / dbu / dbu
        counts[group] += 1
    cells = areas["logic"] + areas["tap"] + areas["decap"] + areas["fill"]

    print(f"database       {args.database}")
    print(f"core           {width:.2f} x {height:.2f} um = {core_area / 1e6:.4f} mm2, aspect {width / height:.4f}:1")
    print(f"{'area':<14} {'instances':>9} {'um2':>12} {'of core':>8}")
    rows = [
        ("macros", counts["macro"], areas["macro"]),
        ("logic cells", counts["logic"], areas["logic"]),
        ("tap cells", counts["tap"], areas["tap"]),
        ("decap cells", counts["decap"], areas["decap"]),
        ("fill cells", counts["fill"], areas["fill"]),
        ("all std cells", sum(counts.values()) - counts["macro"], cells),
    ]
    for name, count, area in rows:
        print(f"{name:<14} {count:>9} {area:>12.0f} {100 * area / core_area:>7.1f}%")

    failed = False
    aspect = width / height
    if abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE:
        print(f"PASS aspect: {aspect:.4f}:1 is within 1% of {ASPECT}:1")
    else:
        print(f"FAIL aspect: {aspect:.4f}:1 is not within 1% of {ASPECT}:1")
        failed = True

    # The starting figure counts what synthesis gave, so the tap cells that the floorplan adds are left out.
    if args.stage == "start":
        utilization = (areas["logic"] + areas["macro"]) / core_area
        low, high = START_UTILIZATION
        verdict = "PASS" if low <= utilization <= high else "FAIL"
        print(f"{verdict} start utilization: logic cells and macros fill {100 * utilization:.1f}% of the core "
              f"(limits {100 * low:.0f}% to {100 * high:.0f}%)")
    else:
        utilization = (cells - areas["fill"] + areas["macro"]) / core_area
        verdict = "PASS" if utilization < FINAL_UTILIZATION else "FAIL"
        print(f"{verdict} final utilization: every cell but fill and the macros fill {100 * utilization:.1f}% "
              f"of the core (limit {100 * FINAL_UTILIZATION:.0f}%)")
    failed = failed or verdict == "FAIL"
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
