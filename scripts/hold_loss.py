"""Hold slack lost between two stages' endpoint lists written by hold_ends.tcl."""
import sys


def read(path):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            slacks[fields[0]] = float(fields[1])
    return slacks


def quantile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


before, after = read(sys.argv[1]), read(sys.argv[2])
common = [name for name in after if name in before]
if not common:
    sys.exit("no endpoint in both lists")
print(f"{len(common)} endpoints in both lists")
classes = {"all": lambda name: True, "scan inputs": lambda name: name.endswith("/SI"),
           "D pins": lambda name: name.endswith("/D")}
for label, member in classes.items():
    losses = sorted(before[name] - after[name] for name in common if member(name))
    if losses:
        print(f"{label}: {len(losses)}, loss median {quantile(losses, 0.5):.2f} ps, 95% {quantile(losses, 0.95):.2f}, "
              f"99% {quantile(losses, 0.99):.2f}, largest {losses[-1]:.2f}")
for margin in (10, 12, 14, 16, 18, 20):
    print(f"below {margin} ps before: {sum(slack < margin for slack in before.values())}")
for margin in (6, 8, 10):
    print(f"below {margin} ps after: {sum(slack < margin for slack in after.values())}")
