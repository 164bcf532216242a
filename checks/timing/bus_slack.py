#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

SESSIONS = ("func_slow", "func_fast", "shift_slow", "shift_fast")

# bus, endpoints as one regular expression over the flat names, and the
# endpoint count when it is fixed by the RTL
BUSES = [
    ("ingest stream",
     r"u_ingest\.(entry_data\[\d+\]|entry_tag\[\d+\]|g_entry\[\d\]\.(kind|last)|arrival_valid)_reg/D",
     549),
    ("in_ready", r"in_ready", 1),
    ("feature write",
     r"u_feature_buffer\.u_bank\d_(low|high)\.u_macro/(wd_in\[\d+\]|we_in)",
     1028),
    ("feature read",
     r"u_feature_buffer\.u_bank\d_(low|high)\.u_macro/(addr_in\[\d\]|ce_in)"
     r"|u_feature_buffer\.(read_bank|read_valid)_reg/D|trunk_feat(\[\d+\]|_valid)_reg/D",
     543),
    ("model load data",
     r"(u_feature_buffer\.)?load_(data\[\d+\]|valid)_reg/D",
     514),
    ("broadcast trunk",
     r"cmd_(valid|op\[\d\]|depth\[\d\]|slot\[\d\]|sample\[\d\]|load_en\[\d\]|load_lane\[\d\]|load_word\[\d\])_reg/D"
     r"|trunk_(cmd_valid|op\[\d\]|depth\[\d\]|slot\[\d\]|sample\[\d\]|load_lane\[\d\]|load_word\[\d\])_reg/D"
     r"|bcast_(op|depth|slot|sample|load_lane|load_word|feat)\[\d+\]_reg/D"
     r"|u_s1_\d\.(cmd_valid|feat_valid|load_en_in|load_en)_reg/D",
     2208),
    ("partition inputs",
     r"u_cluster\d/(cmd_valid_q|op_q\[\d\]|depth_q\[\d\]|slot_q\[\d\]|sample_q\[\d\]|load_en_q"
     r"|load_lane_q\[\d\]|g_lane\[0\]\.u_lane\.load_word\[\d\]|feat_valid_q|feat_q\[\d+\])_reg/D",
     2152),
    ("leaf return",
     r"(return_sum\[\d+\]|accumulate_sum\[\d+\]|u_leaf_c\d_\d\.valid"
     r"|u_accumulator\.input_sum\[\d+\]|u_accumulator\.input_valid)_reg/D",
     317),
    ("tag write",
     r"u_accumulator\.(tag_write_q|tag_bank_q|tag_sample_q\[\d\]|tag_value_q\[\d+\])_reg/D",
     24),
    ("accumulator busy", r"u_ingest\.accumulator_busy_reg/D", 1),
    ("batch base and count",
     r"u_accumulator\.sum_score\[\d+\]_reg/D|u_score_out\.(read_bank|read_count\[\d\])_reg/D",
     40),
    ("batch done",
     r"u_sequencer\.scores_pending_reg/D|u_ingest\.bank_busy\[\d\]_reg/D"
     r"|u_ring\.(batch_done_toggle|done_pending\[\d\])_reg/D",
     6),
    ("configuration shadow", r"u_sequencer\.batch_base\[\d+\]_reg/D", 32),
    ("error flags", r"u_ring\.g_error\[\d\]\.u_error_sync\.d_reg/D", 2),
    ("score stream",
     r"(score_valid|score_value\[\d+\]|score_tag\[\d+\])(_reg/D)?",
     98),
    ("ring and resets",
     r"ring_out|u_ring\.chain\[\d+\]_reg/D|u_ring\.u_update_sync\.d_reg/D"
     r"|(u_reset_sync|u_ring_reset_sync|u_ring_reset_to_clk|u_reset_to_ring)\.meta_reg/D",
     69),
    ("partition reset", r"cluster_reset_n_reg/D", 1),
    ("scan chains", r"scan_out\[\d+\]", 21),
]


def fail(message):
    print(f"bus_slack: {message}", file=sys.stderr)
    sys.exit(2)


def number(text, where):
    if text == "INF":
        return math.inf
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: bad slack '{text}'")


def read_table(path, fields, trailer):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty {path}")
    rows = []
    count = None
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if count is not None:
            fail(f"{path}:{line_number}: line after the count")
        if len(words) == 2 and words[0] == trailer:
            count = int(words[1])
            continue
        if len(words) != fields:
            fail(f"{path}:{line_number}: unparsed line '{line}'")
        rows.append(words)
    if count is None:
        fail(f"{path}: no closing count, the session did not finish")
    if count != len(rows):
        fail(f"{path}: {len(rows)} lines, the file says {count}")
    return rows


def read_endpoints(folder):
    path = folder / "endpoints.txt"
    rows = read_table(path, 3, "endpoints")
    return {name: (number(setup, path), number(hold, path)) for name, setup, hold in rows}


def read_boundary(folder):
    path = folder / "boundary.txt"
    rows = read_table(path, 5, "groups")
    return {(copy, ports): (int(pins), number(setup, path), number(hold, path))
            for copy, ports, pins, setup, hold in rows}


def worst(items, index):
    finite = [(values[index], name) for name, values in items if values[index] != math.inf]
    return min(finite) if finite else (math.inf, "")


def text(slack):
    return "-" if slack == math.inf else f"{slack:.1f}"


def main():
    parser = argparse.ArgumentParser(description="worst flat slack of each top-level bus")
    parser.add_argument("flat", type=Path, help="OUT folder of checks/timing/flat.sh")
    parser.add_argument("--bus", action="append", default=[], metavar="NAME=REGEX",
                        help="group these endpoints instead of the built-in table")
    parser.add_argument("--paths", action="store_true", help="name the worst endpoint of each bus")
    options = parser.parse_args()

    buses = BUSES
    if options.bus:
        buses = []
        for item in options.bus:
            name, _, pattern = item.partition("=")
            if not name or not pattern:
                fail(f"--bus takes NAME=REGEX, not '{item}'")
            buses.append((name, pattern, None))

    endpoints = {}
    boundary = {}
    for session in SESSIONS:
        folder = options.flat / session
        endpoints[session] = read_endpoints(folder)
        boundary[session] = read_boundary(folder)

    # The modes may differ in endpoints: scan_out ports are endpoints only in
    # shift, and their gates' inputs only in func. The corners of one mode
    # must agree.
    for mode in ("func", "shift"):
        if sorted(endpoints[f"{mode}_slow"]) != sorted(endpoints[f"{mode}_fast"]):
            fail(f"{mode}_fast lists other endpoints than {mode}_slow")
    names = sorted(set(endpoints["func_slow"]) | set(endpoints["shift_slow"]))
    mode_only = []
    for session in SESSIONS:
        missing = [name for name in names if name not in endpoints[session]]
        if missing and session.endswith("_slow"):
            mode_only.append(f"{len(missing)} endpoints not in {session[:-5]}")
        for name in missing:
            endpoints[session][name] = (math.inf, math.inf)

    # buses
    negative = False
    lines = ["bus                     endpoints  func setup SS  func hold FF  shift setup SS  shift hold FF  timed in shift"]
    details = []
    for bus, pattern, expected in buses:
        try:
            expression = re.compile(pattern)
        except re.error as error:
            fail(f"{bus}: bad pattern: {error}")
        members = [name for name in names if expression.fullmatch(name)]
        if not members:
            fail(f"{bus}: no endpoint matches {pattern}")
        if expected is not None and len(members) != expected:
            fail(f"{bus}: {len(members)} endpoints match, the RTL gives {expected}")
        cells = []
        for session, index in (("func_slow", 0), ("func_fast", 1), ("shift_slow", 0), ("shift_fast", 1)):
            slack, name = worst([(member, endpoints[session][member]) for member in members], index)
            negative = negative or slack < 0
            cells.append(text(slack))
            if session.startswith("func") and name:
                check = "setup" if index == 0 else "hold"
                details.append(f"{bus}, func {session[5:]} {check}: {text(slack)} at {name}")
        if cells[0] == "-" and cells[1] == "-":
            if cells[2] == "-" and cells[3] == "-":
                fail(f"{bus}: no endpoint is constrained in func or shift")
            details.append(f"{bus}: constrained in shift only")
        timed = sum(1 for member in members if endpoints["shift_slow"][member][0] != math.inf)
        lines.append(f"{bus:<23} {len(members):>9}  {cells[0]:>13}  {cells[1]:>12}  {cells[2]:>14}  {cells[3]:>13}"
                     f"  {timed:>14}")

    # partition boundary
    groups = sorted(boundary["func_slow"])
    for session in SESSIONS[1:]:
        if sorted(boundary[session]) != groups:
            fail(f"{session} lists other port groups than func_slow")
    lines.append("")
    lines.append("partition port group     pins  func setup SS  func hold FF  shift setup SS  shift hold FF")
    for group in groups:
        pins = boundary["func_slow"][group][0]
        cells = [text(boundary["func_slow"][group][1]), text(boundary["func_fast"][group][2]),
                 text(boundary["shift_slow"][group][1]), text(boundary["shift_fast"][group][2])]
        negative = negative or min(boundary["func_slow"][group][1], boundary["func_fast"][group][2],
                                   boundary["shift_slow"][group][1], boundary["shift_fast"][group][2]) < 0
        lines.append(f"{group[0] + ' ' + group[1]:<23} {pins:>5}  {cells[0]:>13}  {cells[1]:>12}  {cells[2]:>14}"
                     f"  {cells[3]:>13}")

    if options.paths:
        lines.append("")
        lines.extend(details)

    lines.append("")
    lines.extend(mode_only)
    for session in SESSIONS:
        values = endpoints[session].values()
        timed = sum(1 for setup, _ in values if setup != math.inf)
        lines.append(f"{session}: {timed} of {len(values)} endpoints constrained for setup")
    print("\n".join(lines))
    if negative:
        print("bus_slack: a bus or a port group has a negative slack")
        sys.exit(1)


if __name__ == "__main__":
    main()
