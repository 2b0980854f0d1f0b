import argparse
import math
import os
import re
import sys

import odb

UTILIZATION = (0.42, 0.56)
ASPECT = 1.4
EDGE_INSET = 70.0
MACRO_GAP = 60.0
MAX_HALO = 10.0
MACRO_GRID = 6.9
MACRO_GRID_OFFSET = {"u_weight_ram": 0.0, "u_ref_ram0": 0.0, "u_ref_ram1": 0.0}

# west to east, with the face that each row turns its read or estimator port to
MACRO_ROWS = {
    "north": [("u_ref_ram0", "dout1", "S"), ("u_ref_ram1", "dout1", "S"), ("u_state_ram", "dout0", "S")],
    "south": [("u_obs_ram0", "dout1", "N"), ("u_obs_ram1", "dout1", "N"), ("u_weight_ram", "dout0", "N")],
}

PIN_SIDES = [
    (r"tx_in_data\[|tx_in_valid$|clk_tx$", "west"),
    (r"tx_out_data\[|tx_out_valid$", "east"),
    (r"orx_in_data\[|orx_in_valid$|clk_orx$|lb_select\[|lb_phase$", "south"),
    (r".*", "north"),
]

CHAIN_DOMAINS = ["tx"] * 4 + ["core"] * 3 + ["orx", "ring"]
BUFFERS = re.compile(r"__(buf|clkbuf|dlygate\w+|clkdlybuf4s\d+)_\d+$")
failures = []


def fail(group, item, message):
    failures.append(group)
    print(f"FAIL {group} {item}: {message}")


def passed(group, message):
    print(f"PASS {group}: {message}")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
        return db
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    odb.read_lef(db, os.path.join(platform, "sky130_fd_sc_hd.tlef"))
    odb.read_lef(db, os.path.join(platform, "sky130_fd_sc_hd_merged.lef"))
    sram = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    for name in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"):
        odb.read_lef(db, os.path.join(sram, name + ".lef"))
    odb.read_def(db.getTech(), args.def_file)
    return db


def microns(rect, dbu):
    return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]


def find_macro(block, name):
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and re.match(name + r"[./]", inst.getName()):
            return inst
    return None


def face(inst, bus, dbu):
    box = microns(inst.getBBox(), dbu)
    counts = {}
    for iterm in inst.getITerms():
        if not iterm.getMTerm().getName().startswith(bus + "["):
            continue
        pin = microns(iterm.getBBox(), dbu)
        x, y = (pin[0] + pin[2]) / 2, (pin[1] + pin[3]) / 2
        distance = {"W": x - box[0], "E": box[2] - x, "S": y - box[1], "N": box[3] - y}
        side = min(distance, key=distance.get)
        counts[side] = counts.get(side, 0) + 1
    return max(counts, key=counts.get) if counts else None


def check_core(block, dbu):
    core = microns(block.getCoreArea(), dbu)
    width, height = core[2] - core[0], core[3] - core[1]
    if abs(width / height - ASPECT) > 0.01:
        fail("core", "aspect", f"{width:.1f} x {height:.1f} um is {width / height:.3f}:1, not {ASPECT}:1")
    else:
        passed("core", f"{width:.1f} x {height:.1f} um, {width / height:.3f}:1")
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        area += master.getWidth() * master.getHeight() / dbu / dbu
    utilization = area / (width * height)
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        fail("core", "utilization", f"{100 * utilization:.1f}% of the core, planned 46% at the floorplan")
    else:
        passed("core", f"cells and macros fill {100 * utilization:.1f}% (46% at the floorplan, before scan and buffers)")
    return core


def check_macros(block, dbu, core, halo):
    rows = [microns(row.getBBox(), dbu) for row in block.getRows()]
    if not rows:
        fail("rows", "all", "the design has no rows")
    boxes = {}
    for side, row in MACRO_ROWS.items():
        previous = None
        for name, bus, want in row:
            inst = find_macro(block, name)
            if inst is None:
                fail("macro", name, "not found")
                continue
            box = microns(inst.getBBox(), dbu)
            boxes[name] = box
            status = inst.getPlacementStatus()
            if status not in ("FIRM", "LOCKED"):
                fail("macro", name, f"placement status {status}")
            got = face(inst, bus, dbu)
            if got != want:
                fail("macro", name, f"{bus} faces {got} in orientation {inst.getOrient()}, planned {want}")
            inset = core[3] - box[3] if side == "north" else box[1] - core[1]
            if not EDGE_INSET <= inset < EDGE_INSET + MACRO_GRID:
                fail("macro", name, f"{inset:.2f} um from the {side} core edge, planned {EDGE_INSET}")
            planned = MACRO_GRID_OFFSET.get(name, 0.8)
            offset = (box[3] - planned) % MACRO_GRID
            if min(offset, MACRO_GRID - offset) > 0.003:
                fail("macro", name, f"top edge {box[3]:.3f} um is not {planned} um above a multiple of 6.9 um")
            if previous is not None:
                gap = box[0] - boxes[previous][2]
                if not MACRO_GAP <= gap <= MACRO_GAP + 0.5:
                    fail("macro", name, f"{gap:.2f} um east of {previous}, planned {MACRO_GAP}")
            previous = name
            nearest = min((distance(box, row) for row in rows), default=None)
            if nearest is not None and not halo - 0.01 <= nearest <= MAX_HALO + 2.72:
                fail("macro", name, f"nearest row {nearest:.2f} um away, halo {halo} um and at most {MAX_HALO}")
    if "macro" not in failures:
        passed("macro", f"six macros in two rows, {EDGE_INSET} um in, {MACRO_GAP} um apart, ports toward the middle band")
    if halo > MAX_HALO:
        fail("macro", "halo", f"halo {halo} um is over {MAX_HALO}")
    return boxes


def distance(box, other):
    dx = max(other[0] - box[2], box[0] - other[2], 0.0)
    dy = max(other[1] - box[3], box[1] - other[3], 0.0)
    return math.hypot(dx, dy)


def check_taps(block, dbu, boxes):
    taps = [microns(inst.getBBox(), dbu) for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP"]
    for side, row in MACRO_ROWS.items():
        for (west, _, _), (east, _, _) in zip(row, row[1:]):
            if west not in boxes or east not in boxes:
                continue
            left, right = boxes[west][2], boxes[east][0]
            count = sum(1 for tap in taps if tap[0] >= left and tap[2] <= right and tap[1] >= boxes[west][1] - 1 and tap[3] <= boxes[west][3] + 1)
            if count == 0:
                fail("taps", f"{west}-{east}", "the rows in the gap have no tap cells")
    if "taps" not in failures:
        passed("taps", f"{len(taps)} tap cells, the rows in every macro gap tapped")


def check_pins(block, dbu, core, boxes):
    die = microns(block.getDieArea(), dbu)
    places = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            fail("pins", name, "not placed")
            continue
        box = microns(pins[0].getBBox(), dbu)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        edge = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(edge, key=edge.get)
        want = next(side for pattern, side in PIN_SIDES if re.match(pattern, name))
        if side != want:
            fail("pins", name, f"on the {side} edge, planned {want}")
        layer = pins[0].getBoxes()[0].getTechLayer()
        if layer.getRoutingLevel() > 4:
            fail("pins", name, f"on {layer.getName()}, above met4")
        places[name] = (x, y)
    if not places:
        fail("pins", "all", "no signal pins")
        return
    center_x = (core[0] + core[2]) / 2
    clocks = {"clk_scan": abs(places.get("clk_scan", (1e9, 0))[0] - center_x) <= 50}
    if {"u_obs_ram0", "u_ref_ram0", "u_ref_ram1", "u_state_ram", "u_obs_ram1"} <= boxes.keys():
        band = (boxes["u_obs_ram0"][3] + boxes["u_ref_ram0"][1]) / 2
        clocks["clk_tx"] = abs(places.get("clk_tx", (0, 1e9))[1] - band) <= 10
        clocks["clk_core"] = boxes["u_ref_ram1"][2] < places.get("clk_core", (0, 0))[0] < boxes["u_state_ram"][0]
        clocks["clk_orx"] = boxes["u_obs_ram0"][2] < places.get("clk_orx", (0, 0))[0] < boxes["u_obs_ram1"][0]
        clocks["clk_ring"] = places.get("clk_ring", (0, 0))[0] > boxes["u_state_ram"][2]
    for clock, good in clocks.items():
        if not good:
            fail("pins", clock, f"at {places.get(clock)}, away from its planned place")
    for bus, axis, sign in (("tx_in_data", 1, 1), ("tx_out_data", 1, 1), ("orx_in_data", 0, -1)):
        for chain in range(4 if bus.startswith("tx") else 1):
            bits = [places.get(f"{bus}[{24 * chain + bit}]") for bit in range(24)]
            if None in bits:
                fail("pins", bus, f"chain {chain} incomplete")
                continue
            steps = [sign * (b[axis] - a[axis]) for a, b in zip(bits, bits[1:])]
            if min(steps) <= 0:
                fail("pins", bus, f"chain {chain} bits out of order")
        if bus.startswith("tx"):
            tops = [places[f"{bus}[{24 * chain}]"][1] for chain in range(4)]
            if any(lower >= upper for upper, lower in zip(tops, tops[1:])):
                fail("pins", bus, "chains not stacked 0 to 3 from north to south")
    if "pins" not in failures:
        passed("pins", f"{len(places)} pins on their planned edges, buses in chain order, clock pins at their roots")


def check_layers(block, settings):
    layers = {name: settings.get(name) for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER")}
    if layers["MIN_ROUTING_LAYER"] != "met1" or layers["MAX_ROUTING_LAYER"] != "met4":
        fail("layers", "signal", f"flow routes signals on {layers['MIN_ROUTING_LAYER']} to {layers['MAX_ROUTING_LAYER']}, planned met1 to met4")
    if layers["MIN_CLK_ROUTING_LAYER"] not in ("met1", "met2", "met3", "met4"):
        fail("layers", "clock", f"clock routing starts on {layers['MIN_CLK_ROUTING_LAYER']}")
    supply_layers = set()
    dbu = block.getDbUnitsPerMicron()
    for name in ("VPWR", "VGND"):
        net = block.findNet(name)
        if net is None:
            fail("layers", name, "supply net missing")
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                # met2 and met3 carry only the landing pads of the stacked vias from the rails to met4
                pad = max(wire.xMax() - wire.xMin(), wire.yMax() - wire.yMin()) <= 2 * dbu
                if not (pad and layer in ("met2", "met3")):
                    supply_layers.add(layer)
    if not supply_layers or not supply_layers <= {"met1", "met4", "met5"}:
        fail("layers", "supply", f"power grid on {sorted(supply_layers)}, planned met1 rails and met4 and met5 straps")
    top = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = odb.dbWireShapeItr()
        shapes.begin(wire)
        shape = odb.dbShape()
        while shapes.next(shape):
            if not shape.isVia():
                top = max(top, shape.getTechLayer().getRoutingLevel())
    if top > 4:
        fail("layers", "signal wires", f"signal wiring reaches routing level {top}")
    if "layers" not in failures:
        passed("layers", f"signals on met1 to met4, supplies on {sorted(supply_layers)}")


def driver_through_buffers(net):
    while net is not None:
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                inst = iterm.getInst()
                if BUFFERS.search(inst.getMaster().getName()):
                    net = inst.findITerm("A").getNet()
                    break
                return iterm
        else:
            bterms = net.getBTerms()
            return bterms[0] if bterms else None
    return None


def check_clock_gates(block):
    scan_enable = block.findBTerm("scan_en")
    gates = 0
    for inst in block.getInsts():
        if "dlclkp" not in inst.getMaster().getName():
            continue
        gates += 1
        sce = inst.findITerm("SCE")
        if sce is None:
            fail("gates", inst.getName(), "clock gate without a test enable")
            continue
        source = driver_through_buffers(sce.getNet())
        if not isinstance(source, odb.dbBTerm) or source.getName() != scan_enable.getName():
            fail("gates", inst.getName(), "SCE is not driven by scan_en")
    if gates == 0:
        fail("gates", "all", "no clock gates")
    elif "gates" not in failures:
        passed("gates", f"{gates} clock gates, every SCE on scan_en")


def clock_domain(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst()
        match = re.search(r"(?:^|[./])u_(\w+?)_control[./]u_root_mux[./]u_cell$", source.getName())
        if match:
            return match.group(1)
        master = source.getMaster().getName()
        pin = "CLK" if "dlclkp" in master else "A"
        if not BUFFERS.search(master) and "inv" not in master and "dlclkp" not in master:
            return None
        net = source.findITerm(pin).getNet()
    return None


def check_chains(block, path):
    if not os.path.exists(path):
        fail("chains", path, "no chain file")
        return
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            current = int(words[1])
            chains[current] = []
        elif words:
            chains[current].append(words[0])
    if sorted(chains) != list(range(9)):
        fail("chains", "count", f"chains {sorted(chains)}, planned 0 to 8")
        return
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                  and "dlclkp" not in inst.getMaster().getName()}
    seen = set()
    lengths = {}
    for index, names in chains.items():
        domain = CHAIN_DOMAINS[index]
        previous = block.findBTerm(f"scan_in[{index}]")
        for name in names:
            inst = block.findInst(name)
            if inst is None or "__sdf" not in inst.getMaster().getName():
                fail("chains", name, f"chain {index} names no scan flip-flop")
                break
            if name in seen:
                fail("chains", name, "in two places")
            seen.add(name)
            if clock_domain(inst) != domain:
                fail("chains", name, f"chain {index} of {domain} holds a register of {clock_domain(inst)}")
            source = driver_through_buffers(inst.findITerm("SCD").getNet())
            expected = previous.getName() if isinstance(previous, odb.dbBTerm) else previous.getName() + "/Q"
            got = None if source is None else (source.getName() if isinstance(source, odb.dbBTerm) else source.getInst().getName() + "/" + source.getMTerm().getName())
            if got != expected:
                fail("chains", name, f"SCD from {got}, chain order says {expected}")
            previous = inst
        if "stage1_q" in names[-1]:
            fail("chains", f"chain {index}", "ends on a synchronizer's first stage")
        out = block.findBTerm(f"scan_out[{index}]")
        source = driver_through_buffers(out.getNet())
        if source is None or isinstance(source, odb.dbBTerm) or source.getInst().getName() != names[-1]:
            fail("chains", f"scan_out[{index}]", f"not driven by the last register {names[-1]}")
        lengths.setdefault(domain, []).append(len(names))
    missing = scan_flops - seen
    if missing:
        fail("chains", "coverage", f"{len(missing)} registers in no chain, such as {sorted(missing)[0]}")
    counts = {domain: len(lengths.get(domain, [])) for domain in ("tx", "core", "orx", "ring")}
    if counts != {"tx": 4, "core": 3, "orx": 1, "ring": 1}:
        fail("chains", "domains", f"chains per domain {counts}, planned 4, 3, 1 and 1")
    for domain, values in lengths.items():
        if max(values) - min(values) > 2:
            fail("chains", domain, f"lengths {values} are not balanced")
    if "chains" not in failures:
        passed("chains", "nine chains, " + ", ".join(f"{domain} {values}" for domain, values in lengths.items()))


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    halo = float(settings.get("TXIQ_MACRO_HALO", "nan"))
    block = load(args).getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    core = check_core(block, dbu)
    boxes = check_macros(block, dbu, core, halo)
    check_taps(block, dbu, boxes)
    check_pins(block, dbu, core, boxes)
    check_layers(block, settings)
    check_clock_gates(block)
    if args.chains:
        check_chains(block, args.chains)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
