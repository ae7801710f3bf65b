import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 25.0
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# the clock tree's buffers sit at the top but are named after hierarchical nets with escaped slashes
# (clkbuf_leaf_0_u_front\/u_weights\/stage_clk), so only a slash without a backslash starts a level
LEVEL = re.compile(r"(?:\\.|[^/\\])+")
ESCAPE = re.compile(r"\\(.)")


def netlist_cells(path, top):
    modules = {}
    current = None
    instance = re.compile(r"^\s*(\\?[^\s(]+)\s+(\\?[^\s(]+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0].lstrip("\\")
                modules[current] = []
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                match = instance.match(line)
                if match and match.group(1) not in ("input", "output", "wire", "inout", "assign", "reg"):
                    modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))

    # the netlist keeps one module per instance, so each path is walked once
    def walk(module, path):
        for master, name in modules.get(module, []):
            full = f"{path}/{name}" if path else name
            if master in modules:
                yield from walk(master, full)
            else:
                yield full, master

    return list(walk(top, ""))


def database_cells(path):
    # a netlist is read without OpenROAD, so the loader is imported only here
    from database import load_database

    tech, design = load_database(path)
    return [(instance.getName(), instance.getMaster().getName()) for instance in design.getBlock().getInsts()]


def main():
    parser = argparse.ArgumentParser(description="Count standard cells per unit and the share of SLVT cells")
    parser.add_argument("design", help="netlist (.v), or database (.odb, .def) under openroad -python")
    parser.add_argument("--top", default="corydalis_ftb")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share in percent")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy that name a unit")
    args = parser.parse_args()

    if args.design.endswith(".v"):
        cells = netlist_cells(args.design, args.top)
    else:
        cells = database_cells(args.design)

    totals = Counter()
    slvt = Counter()
    for name, master in cells:
        flavour = CELL_SUFFIX.search(master)
        if not flavour or PHYSICAL.match(master):
            continue
        path = [ESCAPE.sub(r"\1", level) for level in LEVEL.findall(name)][:-1]
        unit = "/".join(path[:args.depth]) if path else "top"
        totals[unit] += 1
        if flavour.group(1) == "SL":
            slvt[unit] += 1

    width = max(12, max(len(unit) for unit in totals))
    print(f"{'unit':<{width}} {'cells':>8} {'slvt':>8} {'slvt %':>8}")
    for unit in sorted(totals):
        share = 100.0 * slvt[unit] / totals[unit]
        print(f"{unit:<{width}} {totals[unit]:>8} {slvt[unit]:>8} {share:>8.2f}")
    total = sum(totals.values())
    total_slvt = sum(slvt.values())
    share = 100.0 * total_slvt / total if total else 0.0
    print(f"{'total':<{width}} {total:>8} {total_slvt:>8} {share:>8.2f}")

    if share > args.limit:
        print(f"count_slvt: FAIL, {share:.2f}% of cells are SLVT, limit {args.limit:.0f}%")
        return 1
    print(f"count_slvt: PASS, {share:.2f}% of cells are SLVT, limit {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
