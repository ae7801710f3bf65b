import argparse
import os
import re
import sys

import odb

from database import load_database

# floorplan targets
ASPECT = 1.5
START_UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 0.5
KEEPOUT_FRACTION = 0.25
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_PIN_LAYER = "M9"
BUFFER_MACRO = "fakeram_256x128"
WEIGHT_MACRO = "fakeram7_64x256"
BUFFER_BANKS = 8
WEIGHT_BANKS = 2
SCAN_CHAINS = 8
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}" + (f": {detail}" if detail else ""))


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def covers(outer, inner, slack=0.0):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_settings():
    settings = {name: os.environ.get(name, "") for name in (
        "ASPECT_RATIO", "CORE_UTILIZATION", "KEEPOUT_FRACTION", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
        "MIN_CLOCK_ROUTING_LAYER", "PIN_LAYER_H", "PIN_LAYER_V", "SUPPLY_PIN_LAYER")}
    check("setting ASPECT_RATIO", settings["ASPECT_RATIO"] != "" and float(settings["ASPECT_RATIO"]) == ASPECT,
          settings["ASPECT_RATIO"])
    check("setting CORE_UTILIZATION",
          settings["CORE_UTILIZATION"] != "" and float(settings["CORE_UTILIZATION"]) == START_UTILIZATION_PCT,
          settings["CORE_UTILIZATION"])
    check("setting KEEPOUT_FRACTION",
          settings["KEEPOUT_FRACTION"] != "" and float(settings["KEEPOUT_FRACTION"]) == KEEPOUT_FRACTION,
          settings["KEEPOUT_FRACTION"])
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLOCK_ROUTING_LAYER", "PIN_LAYER_H", "PIN_LAYER_V"):
        check(f"setting {name}", settings[name] in SIGNAL_LAYERS, settings[name])
    check("setting MAX_ROUTING_LAYER is the top signal layer", settings["MAX_ROUTING_LAYER"] == SIGNAL_LAYERS[-1],
          settings["MAX_ROUTING_LAYER"])
    check("setting SUPPLY_PIN_LAYER", settings["SUPPLY_PIN_LAYER"] == SUPPLY_PIN_LAYER, settings["SUPPLY_PIN_LAYER"])


def check_outline(block, dbu):
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    width, height = die[2] - die[0], die[3] - die[1]
    check("outline is 3:2", abs(width / height - ASPECT) < 0.005 * ASPECT, f"{width:.3f} x {height:.3f} um")

    cell_area = 0.0
    macro_area = 0.0
    for instance in block.getInsts():
        master = instance.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif not PHYSICAL.match(master.getName()):
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # The floorplan records the scan netlist's area, which later stages outgrow. A DEF has no such record,
    # so its own cell area is used, which is right only for the floorplan's DEF.
    recorded = odb.dbDoubleProperty_find(block, "floorplan_cell_area_um2")
    start_area = recorded.getValue() if recorded else cell_area
    start = 100.0 * (start_area + macro_area) / core_area
    now = 100.0 * (cell_area + macro_area) / core_area
    check("starting utilization", abs(start - START_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"{start:.2f}% (now {now:.2f}%)")
    return die, core


def keepout_box(die):
    side = KEEPOUT_FRACTION * min(die[2] - die[0], die[3] - die[1])
    return (die[2] - side, die[3] - side, die[2], die[3])


def check_keepout(block, dbu, die):
    keepout = keepout_box(die)
    tech_layers = {}
    for obstruction in block.getObstructions():
        layer = obstruction.getBBox().getTechLayer()
        if layer is not None:
            tech_layers.setdefault(layer.getName(), []).append(box_um(obstruction.getBBox(), dbu))
    for name in KEEPOUT_LAYERS:
        blocked = any(covers(box, keepout, 0.001) for box in tech_layers.get(name, []))
        check(f"keep-out blocks {name}", blocked)

    placement = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages()]
    check("keep-out has a placement blockage", any(covers(box, keepout, 0.001) for box in placement))

    rows = [row.getName() for row in block.getRows() if overlaps(box_um(row.getBBox(), dbu), keepout)]
    check("keep-out has no rows", not rows, ", ".join(rows[:5]))

    inside = [instance.getName() for instance in block.getInsts()
              if instance.isPlaced() and overlaps(box_um(instance.getBBox(), dbu), keepout)]
    check("keep-out has no cells or macros", not inside, ", ".join(inside[:5]))

    metal = []
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() in KEEPOUT_LAYERS and overlaps(box_um(shape, dbu), keepout):
                    metal.append(f"{net.getName()} {layer.getName()}")
    check("keep-out has no supply metal on M1 to M4", not metal, ", ".join(sorted(set(metal))[:5]))
    return keepout


def macros_of(block, master_name, dbu):
    found = []
    for instance in block.getInsts():
        if instance.getMaster().getName() == master_name:
            found.append((box_um(instance.getBBox(), dbu), instance.getOrient(), instance.getName()))
    return sorted(found)


def check_macros(block, dbu, core, keepout):
    turned = [instance.getName() for instance in block.getInsts()
              if instance.getMaster().isBlock() and instance.getOrient() not in ("R0", "R180", "MX", "MY")]
    check("no macro is turned by 90 degrees", not turned, ", ".join(turned))

    placed = [(box_um(instance.getBBox(), dbu), instance.getName()) for instance in block.getInsts()
              if instance.getMaster().isBlock()]
    clashes = [f"{a[1]} and {b[1]}" for i, a in enumerate(placed) for b in placed[i + 1:] if overlaps(a[0], b[0])]
    check("macros do not overlap", not clashes, ", ".join(clashes[:3]))
    outside = [name for box, name in placed if not covers(core, box, 0.001)]
    check("macros lie in the core", not outside, ", ".join(outside))

    banks = macros_of(block, BUFFER_MACRO, dbu)
    check("buffer banks", len(banks) == BUFFER_BANKS, str(len(banks)))
    orients = [orient for _, orient, _ in banks]
    check("buffer banks face each other in pairs (MY then R0)", orients == ["MY", "R0"] * (len(banks) // 2),
          " ".join(orients))
    check("buffer banks on the north edge", all(core[3] - box[3] < 0.3 for box, _, _ in banks))
    check("buffer banks west of the keep-out", all(box[2] <= keepout[0] for box, _, _ in banks))
    channels = [banks[i + 1][0][0] - banks[i][0][2] for i in range(0, len(banks) - 1, 2)]
    check("buffer bank channels", all(10.0 <= gap <= 20.0 for gap in channels),
          " ".join(f"{gap:.2f}" for gap in channels))

    weights = macros_of(block, WEIGHT_MACRO, dbu)
    check("weight banks", len(weights) == WEIGHT_BANKS, str(len(weights)))
    orients = [orient for _, orient, _ in weights]
    check("weight banks face each other with read data on top (R180 then MX)", orients == ["R180", "MX"],
          " ".join(orients))
    check("weight banks in the south-west corner",
          len(weights) == 2 and abs(weights[0][0][0] - core[0]) < 0.3
          and all(abs(box[1] - core[1]) < 0.3 for box, _, _ in weights))
    return weights


def pin_box(bterm, dbu):
    boxes = [box_um(box, dbu) for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes, [box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()]


def check_pins(block, dbu, die, keepout, weights):
    weight_east = max(box[2] for box, _, _ in weights) if weights else die[0]
    wrong_side = []
    wrong_layer = []
    supply_layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes, layers = pin_box(bterm, dbu)
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers.update(layers)
            continue
        if not boxes:
            wrong_side.append(f"{name} unplaced")
            continue
        x = (boxes[0][0] + boxes[0][2]) / 2
        y = (boxes[0][1] + boxes[0][3]) / 2
        if name.startswith("s_axis_"):
            good = boxes[0][0] <= die[0] + 0.001
        elif name.startswith("m_axis_"):
            good = boxes[0][2] >= die[2] - 0.001 and y < keepout[1]
        else:
            good = boxes[0][1] <= die[1] + 0.001 and x > weight_east
        if not good:
            wrong_side.append(f"{name} at ({x:.2f}, {y:.2f})")
        wrong_layer += [f"{name} on {layer}" for layer in layers if layer not in SIGNAL_LAYERS]
    check("pins on their sides", not wrong_side, ", ".join(wrong_side[:5]))
    check("signal pins on M1 to M7", not wrong_layer, ", ".join(wrong_layer[:5]))
    if supply_layers:
        check("supply pins on M9 only", supply_layers == {SUPPLY_PIN_LAYER}, " ".join(sorted(supply_layers)))
    else:
        print("note  no supply pins yet, so the power grid is not built")


def check_routing(block):
    high = set()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                high.add(net.getName())
    check("signal wires on M1 to M7", not high, ", ".join(sorted(high)[:5]))


def buffered(net):
    # a net and every net that buffers and inverters repeat it onto
    nets = [net]
    for current in nets:
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "A" and master.startswith(("BUF", "INV", "HB")):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None and output not in nets:
                    nets.append(output)
    return nets


def check_chains(block):
    scan = [instance for instance in block.getInsts() if instance.findITerm("SI") is not None]
    if not scan:
        check("scan flops present", False)
        return
    unstitched = [instance for instance in scan if instance.findITerm("SI").getNet() is None]
    if len(unstitched) == len(scan):
        print(f"note  scan chains not stitched yet ({len(scan)} scan flops)")
        return

    seen = set()
    broken = []
    for chain in range(SCAN_CHAINS):
        source = block.findBTerm(f"scan_in[{chain}]")
        nets = buffered(source.getNet()) if source and source.getNet() else []
        length = 0
        while nets:
            step = None
            for net in nets:
                for iterm in net.getITerms():
                    if iterm.getMTerm().getName() == "SI":
                        step = iterm.getInst()
            if step is None or step.getName() in seen:
                break
            seen.add(step.getName())
            length += 1
            output = step.findITerm("QN").getNet()
            nets = buffered(output) if output else []
        ends = any(bterm.getName() == f"scan_out[{chain}]" for net in nets for bterm in net.getBTerms())
        if length == 0 or not ends:
            broken.append(f"chain {chain} ({length} flops)")
    check("scan chains from scan_in to scan_out", not broken, ", ".join(broken))
    check("every scan flop on a chain", len(seen) == len(scan), f"{len(seen)} of {len(scan)}")


def main():
    parser = argparse.ArgumentParser(description="Check a placed design and the flow's settings against the floorplan")
    parser.add_argument("database", help="database (.odb), or DEF with the LEFs in the environment")
    args = parser.parse_args()

    tech, design = load_database(args.database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    check_settings()
    die, core = check_outline(block, dbu)
    keepout = check_keepout(block, dbu, die)
    weights = check_macros(block, dbu, core, keepout)
    check_pins(block, dbu, die, keepout, weights)
    check_routing(block)
    check_chains(block)

    passed = sum(results)
    print(f"check_floorplan: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
