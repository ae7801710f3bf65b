"""Compare the net loads written by scripts/net_caps.tcl for two stages.

Usage: python3 scripts/net_caps_compare.py ESTIMATE EXTRACTED

Nets are binned by their extracted wire capacitance; each bin gives the
ratio of estimated to extracted wire capacitance, summed and as a median,
and the same ratio for the whole load (wire and pins).
"""
import statistics
import sys

BINS = [(0, 0.5), (0.5, 1), (1, 2), (2, 5), (5, 20), (20, None)]


def read_loads(path):
    loads = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            loads[fields[0]] = (float(fields[1]) * 1e15, float(fields[2]) * 1e15)
    return loads


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimate = read_loads(sys.argv[1])
    extracted = read_loads(sys.argv[2])
    nets = [name for name in estimate if name in extracted]
    if not nets:
        sys.exit("no net in both files")
    total_estimate = sum(estimate[n][0] for n in nets)
    total_extracted = sum(extracted[n][0] for n in nets)
    print(f"{len(nets)} nets, wire {total_estimate:.0f} fF estimated, {total_extracted:.0f} fF extracted, "
          f"ratio {total_estimate / total_extracted:.3f}")
    for low, high in BINS:
        binned = [n for n in nets if extracted[n][0] >= low and (high is None or extracted[n][0] < high)]
        if not binned:
            continue
        wire_ratio = sum(estimate[n][0] for n in binned) / sum(extracted[n][0] for n in binned)
        median = statistics.median(estimate[n][0] / extracted[n][0] for n in binned if extracted[n][0] > 0)
        load_ratio = sum(sum(estimate[n]) for n in binned) / sum(sum(extracted[n]) for n in binned)
        span = f"{low} to {high}" if high is not None else f"{low} and more"
        print(f"extracted wire {span} fF: {len(binned)} nets, wire estimated/extracted {wire_ratio:.2f} "
              f"(median {median:.2f}), whole load {load_ratio:.2f}")


if __name__ == "__main__":
    main()
