#!/usr/bin/env python3
import sys

CHANNELS = 32
STREAMS = 5
BLOCK = 64


def bit_reverse(value, bits):
    return int(format(value, f"0{bits}b")[::-1], 2) if bits else 0


def read_powers(path):
    powers = {}
    valid = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "valid":
                valid[int(fields[1])] = fields[2] == "1"
            else:
                sample, channel, value = int(fields[0]), int(fields[1]), int(fields[2], 16)
                powers[(sample, channel)] = value
    return powers, valid


def series(powers, valid, stream, channel, first, last):
    values = []
    for sample in range(first, last + 1):
        if sample < 0 or not valid.get(sample, False):
            values.append(0)
        else:
            values.append((powers[(sample, channel)] >> (8 * stream)) & 255)
    return values


def trials(powers, valid, stream, block):
    # samples 64k - 32 to 64k + 63, the widest window the tree reads
    first = BLOCK * block - 32
    last = BLOCK * block + 63
    rows = [[series(powers, valid, stream, channel, first, last)] for channel in range(CHANNELS)]
    width = last - first + 1
    for stage in range(1, 6):
        joined = []
        for group in range(len(rows) // 2):
            low, high = rows[2 * group], rows[2 * group + 1]
            result = []
            for trial in range(2 ** stage):
                n = trial // 2
                delay = n + trial % 2
                result.append([low[n][t] + (high[n][t - delay] if t - delay >= 0 else 0) for t in range(width)])
            joined.append(result)
        rows = joined
    return [row[32:] for row in rows[0]]


def expected_words(powers, valid, block):
    words = []
    for stream in range(STREAMS):
        values = trials(powers, valid, stream, block)
        for couple in range(8):
            base = bit_reverse(couple, 3)
            for word in range(16):
                for n in (base, base + 8):
                    for trial in (2 * n, 2 * n + 1):
                        lanes = values[trial][4 * word:4 * word + 4]
                        data = sum(lane << (13 * i) for i, lane in enumerate(lanes))
                        data |= word << 52 | trial << 56 | stream << 61
                        last = trial == 31 and word == 15
                        words.append((data, last))
    return words


def main():
    powers, valid = read_powers(sys.argv[1])
    overruns = int(sys.argv[3]) if len(sys.argv) > 3 else 0
    sent = []
    with open(sys.argv[2]) as handle:
        for line in handle:
            data, last = line.split()
            sent.append((int(data, 16), last == "1"))

    # every block is sent whole, or, when abandoned, as a prefix of its order
    position = 0
    block = 0
    errors = 0
    whole = 0
    cut = []
    while position < len(sent):
        expected = expected_words(powers, valid, block)
        matched = 0
        while matched < len(expected) and position + matched < len(sent) \
                and sent[position + matched] == expected[matched]:
            matched += 1
        if matched == len(expected):
            whole += 1
        elif position + matched < len(sent) and matched == 0 and block < len(valid) // 64:
            cut.append((block, 0))
        elif position + matched < len(sent) and sent[position + matched] == expected_words(powers, valid, block + 1)[0]:
            cut.append((block, matched))
        else:
            errors += 1
            got = sent[position + matched] if position + matched < len(sent) else None
            print(f"block {block} word {matched}: expected {expected[matched][0]:016x} last "
                  f"{expected[matched][1]:d}, got {got[0]:016x} last {got[1]:d}" if got else
                  f"block {block}: output ends after {matched} words")
            break
        position += matched
        block += 1
    print(f"{whole} whole blocks, {len(cut)} cut short {cut}, {position} words checked, {errors} mismatches")
    invalid = sum(1 for sample in valid if not valid[sample])
    print(f"invalid samples in the input: {invalid} of {len(valid)}")
    if len(cut) != overruns:
        print(f"overrun count {overruns} differs from the blocks cut short")
        errors += 1
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
