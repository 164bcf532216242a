#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
FIGURES = (
    ("setup_wns_ps", "setup WNS (ps)", ("SS", "TT", "FF")),
    ("setup_tns_ps", "setup TNS (ps)", ("SS", "TT", "FF")),
    ("hold_wns_ps", "hold WNS (ps)", ("SS", "TT", "FF")),
    ("clock_slew_ps", "clock pin slew (ps)", ("TT",)),
    ("port_skew_ps", "port skew (ps)", ("SS", "TT", "FF")),
    ("clock_mean_ps", "clk mean arrival (ps)", ("SS", "TT", "FF")),
    ("input_reference_arrival_ps", "input reference arrival (ps)", ("SS", "TT", "FF")),
    ("output_reference_arrival_ps", "output reference arrival (ps)", ("SS", "TT", "FF")),
)
FLOW_ONLY = ("hold_reference_difference_ps",)
KIT_CORNER = {flow: kit for kit, flow in CORNERS}


class Missing(Exception):
    pass


def read_flow(paths):
    known = {name for name, _, _ in FIGURES} | set(FLOW_ONLY)
    found = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Missing(f"flow figures {path}: {error.strerror}")
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            if len(fields) != 5 or fields[0] not in known or fields[1] not in MODES \
                    or fields[2] not in KIT_CORNER:
                raise Missing(f"flow figures {path}:{number}: cannot parse {line!r}")
            figure, mode, corner, value, where = fields
            try:
                value = float(value)
            except ValueError:
                raise Missing(f"flow figures {path}:{number}: cannot parse {line!r}")
            found[figure, mode, KIT_CORNER[corner]] = (value, where)
    return found


def item_text(report, check, name):
    for item in report.get("checks", {}).get(check, {}).get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    raise Missing(f"sign-off item {check}:{name} is missing")


def read_session(path):
    if not path.is_file():
        raise Missing(f"sign-off session table {path} is missing")
    negative = 0.0
    ends = 0
    worst = {}
    reference = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack" and fields[1] == "max":
                ends += 1
                negative += min(0.0, float(fields[4]))
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "reference" and fields[1] == "clk":
                reference = (float(fields[3]), fields[2])
        except (IndexError, ValueError):
            raise Missing(f"{path}:{number}: cannot parse {line!r}")
    if not ends:
        raise Missing(f"{path}: no setup endpoints")
    if "max" not in worst:
        raise Missing(f"{path}: no worst setup slack")
    if reference is None:
        raise Missing(f"{path}: no clk reference pin")
    return negative * 1e3, worst["max"], reference


def read_signoff(folder):
    folder = Path(folder)
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"sign-off report {folder / 'report.json'}: {error}")
    figures = report.get("figures", {})

    def figure(name):
        if name not in figures:
            raise Missing(f"sign-off figure {name} is missing")
        return figures[name] * 1e3

    found = {}
    for mode in MODES:
        text = item_text(report, "clocks", f"slew/{mode}/TT")
        match = re.match(r"([\d.]+) ps \(at most [\d.]+\), (\S+);", text)
        if not match:
            raise Missing(f"sign-off item clocks:slew/{mode}/TT: cannot parse {text!r}")
        found["clock_slew_ps", mode, "TT"] = (float(match[1]), match[2])
        for corner, _ in CORNERS:
            setup = figure(f"setup_slack_{mode}_{corner}_ns")
            found["setup_wns_ps", mode, corner] = (setup, "")
            found["hold_wns_ps", mode, corner] = (figure(f"hold_slack_{mode}_{corner}_ns"), "")
            found["clock_mean_ps", mode, corner] = (figure(f"clock_arrival_clk_{mode}_{corner}_ns"), "")

            name = f"port_skew/{mode}/{corner}/clk"
            text = item_text(report, "clocks", name)
            match = re.match(r"([\d.]+) ns \(at most [\d.]+\), (\S+) at [\d.]+, mean [\d.]+;", text)
            if not match:
                raise Missing(f"sign-off item clocks:{name}: cannot parse {text!r}")
            found["port_skew_ps", mode, corner] = (float(match[1]) * 1e3, match[2])

            session = folder / "timing" / mode / corner / "sta.tsv"
            tns, worst, (arrival, pin) = read_session(session)
            if abs(worst * 1e3 - setup) > 0.05:
                raise Missing(f"{session}: worst setup {worst * 1e3:.3f} ps, report.json {setup:.3f} ps")
            found["setup_tns_ps", mode, corner] = (tns, "")
            for side in ("input", "output"):
                found[f"{side}_reference_arrival_ps", mode, corner] = (arrival * 1e3, pin)
    return found


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="The flow's timing figures beside sign-off's, per corner, as RST.")
    parser.add_argument("--signoff", required=True, help="sign-off output folder (holds report.json)")
    parser.add_argument("--build", default="", help="build name for the table's caption")
    parser.add_argument("flow", nargs="+", help="figure files of flow/scripts/flow_figures.tcl, one a mode")
    arguments = parser.parse_args()

    try:
        flow = read_flow(arguments.flow)
        signoff = read_signoff(arguments.signoff)
        rows = []
        registers = []
        for name, label, corners in FIGURES:
            for corner in corners:
                for mode in MODES:
                    key = (name, mode, corner)
                    if key not in flow:
                        raise Missing(f"flow figure {name} {mode} {corner} is missing")
                    if key not in signoff:
                        raise Missing(f"sign-off figure {name} {mode} {corner} is missing")
                    ours, our_pin = flow[key]
                    theirs, their_pin = signoff[key]
                    rows.append((label, corner, mode, f"{ours:.1f}", f"{theirs:.1f}", f"{ours - theirs:+.1f}"))
                    if our_pin or their_pin:
                        registers.append((label, corner, mode, our_pin or "-", their_pin or "-"))
        margins = []
        for mode in MODES:
            key = ("hold_reference_difference_ps", mode, "FF")
            if key not in flow:
                raise Missing(f"flow figure hold_reference_difference_ps {mode} FF is missing")
            margins.append(f"{mode} {flow[key][0] + 1.0:.1f} ps")
    except Missing as error:
        print(f"flow_vs_signoff: {error}", file=sys.stderr)
        return 2

    title = "Flow and sign-off timing" + (f", {arguments.build}" if arguments.build else "")
    print(title)
    print("=" * len(title))
    print()
    print(table(("figure", "corner", "mode", "flow", "sign-off", "difference"), rows))
    print()
    print(table(("figure", "corner", "mode", "flow register", "sign-off register"), registers))
    print()
    print(f"Hold reference margin on the clk input ports in the flow's sessions: {', '.join(margins)}.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
