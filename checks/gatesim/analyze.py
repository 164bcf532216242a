#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

BROADCAST_EDGES = 4
S0_EDGES = 2
LEAF_EDGES = 4
LAGS = range(1, 13)
MIN_COMMANDS = 1000
MIN_LEAF_SUMS = 512


def read_trace(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if len(lines) < 2:
        raise ValueError(f"{path} holds no samples")
    names = lines[0].split()
    rows = []
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != len(names):
            raise ValueError(f"{path}: line with {len(fields)} fields under {len(names)} names")
        if any(re.search(r"[xXzZ]", field) for field in fields):
            raise ValueError(f"{path}: unknown value at cycle {fields[0]}")
        rows.append({name: int(field, 16) for name, field in zip(names, fields)})
    return rows


def mismatches(rows, lag, source_valid, target_valid, source_data, target_data):
    count = 0
    for k in range(max(LAGS), len(rows)):
        early = rows[k - lag]
        late = rows[k]
        if source_valid(early) != target_valid(late):
            count += 1
        elif source_valid(early) and source_data(early) != target_data(late):
            count += 1
    return count


def leaf_sum_mismatches(rows, lag, prefix, copy):
    count = 0
    for k in range(max(LAGS), len(rows)):
        early = rows[k - lag]
        if early[prefix + "leaf_valid"] and early[prefix + "leaf_sum"] != (rows[k]["acc_sum"] >> (19 * copy)) & 0x7FFFF:
            count += 1
    return count


def measure(rows, label, expected, minimum, source_valid, target_valid, source_data, target_data, problems):
    items = sum(1 for row in rows if source_valid(row))
    fits = [lag for lag in LAGS if mismatches(rows, lag, source_valid, target_valid, source_data, target_data) == 0]
    if items < minimum:
        problems.append(f"{label}: only {items} valid items, {minimum} needed")
    if fits != [expected]:
        problems.append(f"{label}: lags that fit {fits or 'none'}, expected exactly {expected}")
    shown = ",".join(str(lag) for lag in fits) or "none"
    print(f"{label:34s} {shown:>5s} edges over {items} items")
    return fits


def command_latency(args):
    rows = read_trace(args.trace)
    problems = []
    print(f"trace of {len(rows)} cycles")

    measure(rows, "issue -> S0 output", S0_EDGES, MIN_COMMANDS,
            lambda row: row["issue_valid"], lambda row: row["s0_valid"],
            lambda row: row["issue_sample"], lambda row: row["s0_sample"], problems)

    for copy in range(4):
        prefix = f"c{copy}_"

        def command(row):
            return (row["issue_op"], row["issue_depth"], row["issue_slot"], row["issue_sample"],
                    (row["issue_load_en"] >> copy) & 1)

        def received(row, prefix=prefix):
            return (row[prefix + "in_op"], row[prefix + "in_depth"], row[prefix + "in_slot"],
                    row[prefix + "in_sample"], row[prefix + "in_load_en"])

        measure(rows, f"u_cluster{copy} broadcast", BROADCAST_EDGES, MIN_COMMANDS,
                lambda row: row["issue_valid"], lambda row, prefix=prefix: row[prefix + "in_valid"],
                command, received, problems)

        fits = measure(rows, f"u_cluster{copy} leaf return", LEAF_EDGES, MIN_LEAF_SUMS,
                       lambda row, prefix=prefix: row[prefix + "leaf_valid"], lambda row: row["acc_valid"],
                       lambda row, prefix=prefix: row[prefix + "leaf_sum"],
                       lambda row, copy=copy: (row["acc_sum"] >> (19 * copy)) & 0x7FFFF, problems)

        # the accumulator takes its valid from cluster 0 alone, so show where this cluster's sums land
        if fits != [LEAF_EDGES]:
            alone = [lag for lag in LAGS if leaf_sum_mismatches(rows, lag, prefix, copy) == 0]
            print(f"{'':34s} sums alone fit {alone or 'no lag'}")

    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


def command_scan(args):
    lines = pathlib.Path(args.trace).read_text().splitlines()
    expected = {}
    for line in pathlib.Path(args.chains).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            expected[int(fields[1])] = (fields[2], int(fields[3]), int(fields[4]))
    streams = {}
    for line in lines:
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("clk", "ring_clk"):
            continue
        clock, edge, driven, seen = fields
        if re.search(r"[xXzZ]", driven + seen):
            seen = seen.lower()
        streams.setdefault(clock, []).append((int(edge), driven, seen))
    problems = []
    width = len(expected)
    for chain in sorted(expected):
        clock, length, inverting = expected[chain]
        samples = streams.get(clock, [])
        column = width - 1 - chain
        inputs = [driven[column] for _, driven, _ in samples]
        outputs = [seen[column] for _, _, seen in samples]
        if len(samples) < length + 64:
            problems.append(f"chain {chain}: {len(samples)} {clock} edges traced, {length + 64} needed")
            continue

        # output at edge k is the input of edge k - length, inverted if the chain inverts
        def fits(lag, invert):
            for k in range(lag, len(samples)):
                want = inputs[k - lag]
                if invert:
                    want = "1" if want == "0" else "0"
                if outputs[k] != want:
                    return False
            return True

        found = [(lag, invert) for lag in range(1, len(samples) - 64) for invert in (0, 1) if fits(lag, invert)]
        unknown = sum(1 for value in outputs[length:] if value not in "01")
        shown = ", ".join(f"{lag}{' inverted' if invert else ''}" for lag, invert in found) or "none"
        want = f"{length}{' inverted' if inverting else ''}"
        print(f"chain {chain:2d} on {clock:8s} expected {want:14s} measured {shown}")
        if unknown:
            problems.append(f"chain {chain}: {unknown} unknown values after the chain filled")
        if found != [(length, inverting)]:
            problems.append(f"chain {chain}: measured {shown}, expected {length}{' inverted' if inverting else ''}")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    latency = commands.add_parser("latency")
    latency.add_argument("--trace", required=True)
    scan = commands.add_parser("scan")
    scan.add_argument("--trace", required=True)
    scan.add_argument("--chains", required=True)
    args = parser.parse_args()
    try:
        if args.command == "latency":
            sys.exit(command_latency(args))
        sys.exit(command_scan(args))
    except (OSError, ValueError, KeyError) as error:
        print(f"analyze: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
