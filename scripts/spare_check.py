import argparse
import os
import re
import sys

from database import load_database

CHECK = "spare_check"
SHOWN = 20
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
TIES = ("TIELO", "TIEHI")
DRIVE = re.compile(r"^(.+?)x(\d*p\d+|\d+)f?_ASAP7_75t_[A-Z]+$")
HIERARCHY = re.compile(r"(?<!\\)/")
SCAN_PINS = ("CLK", "SE", "SI")

# cells that a trace passes through, by master prefix, with the input it continues from
CLOCK_STAGES = {"BUF": "A", "HB": "A", "INV": "A", "CKINV": "A", "ICG": "CLK"}
ENABLE_STAGES = {"BUF": "A", "HB": "A"}
SCAN_STAGES = {"BUF": "A", "HB": "A", "INV": "A"}

failures = 0


def report(rule, offenders, checked, summary):
    global failures
    if checked == 0:
        offenders = ["nothing to check, no spare cell in the database"]
    if not offenders:
        print(f"PASS {CHECK} {rule}: {summary}")
        return
    failures += 1
    shown = "; ".join(offenders[:SHOWN])
    if len(offenders) > SHOWN:
        shown += f"; {len(offenders) - SHOWN} more, {len(offenders)} in all"
    print(f"FAIL {CHECK} {rule}: {shown}")


def function(master_name):
    match = DRIVE.match(master_name)
    return match.group(1) if match else master_name


def stage_input(inst, stages):
    master = inst.getMaster().getName()
    for prefix, pin in stages.items():
        if master.startswith(prefix):
            return inst.findITerm(pin)
    return None


def drivers(net):
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() != "OUTPUT"]
    pins = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return ports, pins


def source(iterm, stages):
    # the port or pin that drives a pin through the given stages, or the fault that stops the trace
    net = iterm.getNet()
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        ports, pins = drivers(net)
        if len(ports) + len(pins) != 1:
            return "fault", f"{net.getName()} has {len(ports) + len(pins)} drivers"
        if ports:
            return "port", ports[0]
        stage = stage_input(pins[0].getInst(), stages)
        if stage is None:
            return "pin", pins[0]
        net = stage.getNet()
    return "fault", "unconnected" if net is None else f"loops at {net.getName()}"


def loads(net, stages):
    # ports and pins that a net reaches through the given stages
    ends = []
    nets = [net]
    seen = {net.getId()}
    for current in nets:
        ends += [("port", bterm.getName()) for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            stage = stage_input(inst, stages)
            if stage is None or stage.getMTerm().getName() != iterm.getMTerm().getName():
                ends.append(("pin", iterm))
                continue
            output = next((pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal()), None)
            if output is not None and output.getId() not in seen:
                seen.add(output.getId())
                nets.append(output)
    return ends


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def settings():
    names = ("SPARE_CLUSTERS", "SPARE_MIX", "SPARE_CLUSTER_HALF_UM", "SPARE_REACH_UM", "TIE_LOW")
    missing = [name for name in names if not os.environ.get(name, "").strip()]
    if missing:
        print(f"FAIL {CHECK} settings: {' '.join(missing)} not set")
        return None
    try:
        clusters = [tuple(float(value) for value in entry.split(":"))
                    for entry in os.environ["SPARE_CLUSTERS"].split()]
        mix = [(master, int(count))
               for master, count in (entry.split(":") for entry in os.environ["SPARE_MIX"].split())]
        half = float(os.environ["SPARE_CLUSTER_HALF_UM"])
        reach = float(os.environ["SPARE_REACH_UM"])
    except ValueError as error:
        print(f"FAIL {CHECK} settings: {error}")
        return None
    if any(len(centre) != 2 for centre in clusters):
        print(f"FAIL {CHECK} settings: SPARE_CLUSTERS entries must be x:y")
        return None
    return clusters, mix, half, reach, os.environ["TIE_LOW"].split()[0]


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell clusters of a placed or routed design")
    parser.add_argument("database", help="database (.odb), or DEF with the LEFs in the environment")
    args = parser.parse_args()

    plan = settings()
    if plan is None:
        return 1
    clusters, mix, half_um, reach_um, tie_master = plan
    kinds = [master.split("_")[0].lower() for master, _ in mix]

    tech, design = load_database(args.database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # planned cells
    planned = {}
    for index in range(len(clusters)):
        prefix = f"spare_c{index:02d}"
        planned[f"{prefix}_tie"] = (index, "tie", tie_master)
        for (master, count), kind in zip(mix, kinds):
            for number in range(count):
                planned[f"{prefix}_{kind}_{number}"] = (index, kind, master)
    found = {name: block.findInst(name) for name in planned}
    present = {name: inst for name, inst in found.items() if inst is not None}
    spares = {name: inst for name, inst in present.items() if planned[name][1] != "tie"}
    flops = {name: inst for name, inst in spares.items() if planned[name][2].startswith("SDF")}
    logic = {name: inst for name, inst in spares.items() if name not in flops}

    # flop clocks
    clock_faults = []
    domains = {}
    for name, inst in flops.items():
        pin = inst.findITerm("CLK")
        kind, driver = source(pin, CLOCK_STAGES) if pin else ("fault", "no CLK pin")
        if kind == "port" and driver in ("clk", "hclk"):
            domains[name] = driver
        elif kind == "pin":
            clock_faults.append(f"{name}/CLK driven by {pin_name(driver)}")
        else:
            clock_faults.append(f"{name}/CLK {driver if kind == 'fault' else 'on port ' + driver}")

    # spares by cluster and kind
    width = max(len(kind) for kind in kinds + ["total"])
    print(f"NOTE {CHECK} {'cluster':<10} {'centre':<12}" + "".join(f" {kind:>{width}}" for kind in kinds)
          + f" {'total':>{width}} {'hclk':>{width}}")
    for index, centre in enumerate(clusters):
        members = [name for name in spares if planned[name][0] == index]
        counts = [sum(planned[name][1] == kind for name in members) for kind in kinds]
        on_hclk = sum(domains.get(name) == "hclk" for name in members)
        print(f"NOTE {CHECK} {f'spare_c{index:02d}':<10} {f'{centre[0]:g}:{centre[1]:g}':<12}"
              + "".join(f" {count:>{width}}" for count in counts) + f" {len(members):>{width}} {on_hclk:>{width}}")
    on_clk = sum(domain == "clk" for domain in domains.values())
    print(f"NOTE {CHECK} spare flops: {on_clk} on clk, {len(domains) - on_clk} on hclk, "
          f"{len(flops) - len(domains)} on neither")

    # presence and function
    ties = len(present) - len(spares)
    missing = [f"{name} missing" for name, inst in found.items() if inst is None]
    unplanned = [f"{inst.getName()} not in the plan" for inst in block.getInsts()
                 if inst.getName().startswith("spare_") and inst.getName() not in planned]
    report("present", missing + unplanned, len(planned),
           f"{len(spares)} spares and {ties} ties in {len(clusters)} clusters")

    changed = []
    wrong = []
    for name, inst in present.items():
        master = inst.getMaster().getName()
        if function(master) != function(planned[name][2]):
            wrong.append(f"{name} is {master}, planned {planned[name][2]}")
        elif master != planned[name][2]:
            changed.append(f"{name} {planned[name][2]} to {master}")
    if changed:
        print(f"NOTE {CHECK} {len(changed)} resized or of another flavour: " + "; ".join(changed[:SHOWN])
              + (f"; {len(changed) - SHOWN} more" if len(changed) > SHOWN else ""))
    report("function", wrong, len(present), f"{len(present)} cells of their planned function")

    # placement in the cluster box
    half = round(half_um * dbu)
    moved = []
    loose = []
    for name, inst in present.items():
        x, y = clusters[planned[name][0]]
        centre_x, centre_y = round(x * dbu), round(y * dbu)
        if not inst.isPlaced():
            moved.append(f"{name} not placed")
            continue
        box = inst.getBBox()
        if box.xMin() < centre_x - half or box.xMax() > centre_x + half or abs(box.yMin() - centre_y) > half:
            moved.append(f"{name} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) um, off cluster {x:g}:{y:g}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            loose.append(f"{name} {inst.getPlacementStatus()}")
    if loose:
        print(f"NOTE {CHECK} {len(loose)} cells not FIRM: " + "; ".join(loose[:SHOWN]))
    report("placement", moved, len(present), f"{len(present)} cells within {half_um:g} um of their cluster centres")

    # supply pins, which global_connect skips on a dont_touch cell
    unsupplied = []
    for name, inst in present.items():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND"):
                net = iterm.getNet()
                wanted = "VDD" if kind == "POWER" else "VSS"
                if net is None or net.getName() != wanted:
                    unsupplied.append(f"{pin_name(iterm)} on {net.getName() if net else 'nothing'}, not {wanted}")
    report("supply", unsupplied, len(present), f"{len(present)} cells on VDD and VSS")

    # tied inputs
    untied = []
    tied = 0
    for name, inst in spares.items():
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or (name in flops and iterm.getMTerm().getName() in SCAN_PINS):
                continue
            tied += 1
            net = iterm.getNet()
            if net is None:
                untied.append(f"{pin_name(iterm)} unconnected")
                continue
            ports, pins = drivers(net)
            if ports or not pins or any(not pin.getInst().getMaster().getName().startswith(TIES) for pin in pins):
                names = ports + [pin_name(pin) for pin in pins]
                untied.append(f"{pin_name(iterm)} on {net.getName()} driven by {', '.join(names) or 'nothing'}")
    report("tied inputs", untied, len(spares), f"{tied} logic and D inputs driven by tie cells only")

    # scan connections
    report("clock", clock_faults, len(flops), f"{len(flops)} flop clocks traced to clk or hclk")

    enable_faults = []
    scan_in_faults = []
    for name, inst in flops.items():
        pin = inst.findITerm("SE")
        kind, driver = source(pin, ENABLE_STAGES) if pin else ("fault", "no SE pin")
        if kind == "pin":
            enable_faults.append(f"{name}/SE driven by {pin_name(driver)}")
        elif kind == "fault" or driver != "scan_en":
            enable_faults.append(f"{name}/SE {driver if kind == 'fault' else 'on port ' + driver}")

        pin = inst.findITerm("SI")
        kind, driver = source(pin, SCAN_STAGES) if pin else ("fault", "no SI pin")
        if kind == "fault":
            scan_in_faults.append(f"{name}/SI {driver}")
        elif kind == "port" and not driver.startswith("scan_in["):
            scan_in_faults.append(f"{name}/SI on port {driver}")
        elif kind == "pin" and (driver.getMTerm().getName() != "QN" or driver.getInst().findITerm("SI") is None):
            scan_in_faults.append(f"{name}/SI driven by {pin_name(driver)}")
    report("scan enable", enable_faults, len(flops), f"{len(flops)} flops with SE buffered from scan_en")
    report("scan input", scan_in_faults, len(flops), f"{len(flops)} flops with SI from a scan register or scan_in")

    # outputs
    driving = []
    for name, inst in logic.items():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                others = [pin_name(other) for other in net.getITerms() if pin_name(other) != pin_name(iterm)]
                others += [bterm.getName() for bterm in net.getBTerms()]
                driving.append(f"{pin_name(iterm)} on {net.getName()} drives {', '.join(others)}")
    for name, inst in flops.items():
        pin = inst.findITerm("QN")
        net = pin.getNet() if pin else None
        if net is None:
            driving.append(f"{name}/QN unconnected, off every chain")
            continue
        ends = loads(net, SCAN_STAGES)
        next_register = (len(ends) == 1 and ends[0][0] == "pin" and ends[0][1].getMTerm().getName() == "SI"
                         and ends[0][1].getInst().getName() != name)
        if not next_register:
            names = [end if kind == "port" else pin_name(end) for kind, end in ends]
            driving.append(f"{name}/QN reaches {', '.join(names) or 'nothing'}")
    report("outputs", driving, len(spares),
           f"{len(logic)} logic spares unloaded, {len(flops)} flop outputs to one scan input each")

    # reach of each unit
    centres = sorted({clusters[planned[name][0]] for name in spares})
    units = {}
    unplaced = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock() or NOT_LOGIC.match(master.getName()) or name.startswith("spare_"):
            continue
        unit = "/".join(HIERARCHY.split(name)[:-1][:2]) or "top"
        if not inst.isPlaced():
            unplaced[unit] = unplaced.get(unit, 0) + 1
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        distance = min((abs(x - centre_x) + abs(y - centre_y) for centre_x, centre_y in centres), default=None)
        if distance is None:
            continue
        cells, total, largest, farthest = units.get(unit, (0, 0.0, -1.0, ""))
        if distance > largest:
            largest, farthest = distance, name
        units[unit] = (cells + 1, total + distance, largest, farthest)

    print(f"NOTE {CHECK} {'unit':<22} {'cells':>6} {'largest um':>10} {'mean um':>8}  farthest cell")
    for unit, (cells, total, largest, farthest) in sorted(units.items()):
        print(f"NOTE {CHECK} {unit:<22} {cells:>6} {largest:>10.1f} {total / cells:>8.1f}  {farthest}")
    far = [f"{unit} {largest:.1f} um at {farthest}" for unit, (_, _, largest, farthest) in sorted(units.items())
           if largest > reach_um]
    far += [f"{unit} has {count} unplaced cells" for unit, count in sorted(unplaced.items())]
    worst = max((largest for _, _, largest, _ in units.values()), default=0.0)
    report("reach", far, len(centres),
           f"{len(units)} units within {reach_um:g} um of a cluster centre, largest {worst:.1f} um")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
