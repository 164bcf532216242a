#!/usr/bin/env python3
"""Split a level's sign-off power report into classes.

Reads the power report of one sign-off run (power/instances.tsv: instance,
cell, internal, switching and leakage watts) with the run's report.json,
and the level's configuration for power.macro_mw. Prints each class in mW
at the report's corner:

  memories       the kit's Liberty power of the memory macros
  macro_mw       power.macro_mw of the configuration, per memory copy
  partitions     each hardened partition: its own sign-off run's power_mw,
                 and the Liberty power of its timing view at the top
  sequential     flip-flops and latches (internal and switching)
  clock          clock tree buffers and clock gates
  port buffers   the buffers at the level's ports
  repair buffers electrical and setup repair (placement, tree, routing, ECO):
                 buffers, split loads and cloned drivers
  hold buffers   hold repair
  repeaters      the repeaters of long wires
  logic          every other standard cell
  leakage        leakage of every standard cell

A class is found by the instance's name, which the flow's stages give
(flow/scripts); a buffer or inverter whose name no rule knows is an error,
so a new stage cannot hide its cells in 'logic'. The classes must add up to
report.json's power_mw within 0.01 mW, else the split is wrong.

Exit 0 with the table, 2 when an input is missing or cannot be read.
"""
import argparse
import json
import pathlib
import re
import sys
import tomllib

MEMORY = re.compile(r"^fake(ram|regfile)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")

# instance name prefixes of the flow's buffers, in order
RULES = [
    ("clock", re.compile(r"^(clkbuf|clkload|delaybuf|clknet|clksplit|clkrep|clkdly)")),
    ("hold buffers", re.compile(r"^hold")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("repeaters", re.compile(r"^wire\d")),
    ("repair buffers", re.compile(r"^((place|rebuffer|split|clone|load|load_slew|gain|route|eco|finish)\d|split$)")),
]

CLASSES = ["memories", "macro_mw", "partitions", "sequential", "clock", "port buffers",
           "repair buffers", "hold buffers", "repeaters", "logic", "leakage"]


class Unreadable(Exception):
    pass


def read_config(path):
    """power.macro_mw of a configuration and the files it includes."""
    macro_mw = {}
    seen = set()

    def walk(file):
        file = pathlib.Path(file)
        if file in seen:
            return
        seen.add(file)
        try:
            data = tomllib.loads(file.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Unreadable(f"{file}: {error}")
        includes = data.get("include", [])
        for name in [includes] if isinstance(includes, str) else includes:
            walk(name)
        for master, mw in data.get("power", {}).get("macro_mw", {}).items():
            macro_mw[master] = float(mw)

    walk(path)
    return macro_mw


def classify(name, cell, blocks):
    if cell in blocks:
        return "partitions"
    if MEMORY.match(cell):
        return "memories"
    if SEQUENTIAL.match(cell):
        return "sequential"
    if CLOCK_GATE.match(cell):
        return "clock"
    for klass, pattern in RULES:
        if pattern.match(name.split("/")[-1]):
            return klass
    if BUFFER.match(cell) and not cell.startswith("INV"):
        raise Unreadable(f"buffer {name} ({cell}) has a name no rule knows")
    return "logic"


def split(signoff, config, blocks_folder):
    signoff = pathlib.Path(signoff)
    table = signoff / "power" / "instances.tsv"
    report = signoff / "report.json"
    try:
        figures = json.loads(report.read_text())["figures"]
        total = float(figures["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{report}: no power_mw ({error})")
    try:
        lines = table.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{table}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Unreadable(f"{table}: unexpected header {lines[:1]}")
    macro_mw = read_config(config)
    blocks = {}
    if blocks_folder:
        for path in sorted(pathlib.Path(blocks_folder).glob("*/report.json")):
            try:
                blocks[path.parent.name] = float(json.loads(path.read_text())["figures"]["power_mw"])
            except (OSError, ValueError, KeyError, TypeError):
                pass
    mw = dict.fromkeys(CLASSES, 0.0)
    count = dict.fromkeys(CLASSES, 0)
    cells = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{table} line {number}: {len(fields)} fields, not 6")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, whole = (float(value) * 1e3 for value in fields[2:])
        except ValueError:
            raise Unreadable(f"{table} line {number}: not a number")
        if abs(internal + switching + leakage - whole) > 1e-6 + 1e-6 * abs(whole):
            raise Unreadable(f"{table} line {number}: the parts do not add up to the total")
        cells.add(cell)
        klass = classify(name, cell, blocks)
        count[klass] += 1
        if klass in ("memories", "partitions"):
            mw[klass] += whole
        else:
            mw[klass] += internal + switching
            mw["leakage"] += leakage
        if MEMORY.match(cell):
            if cell not in macro_mw:
                raise Unreadable(f"{cell}: the configuration gives no power.macro_mw")
            mw["macro_mw"] += macro_mw[cell]
            count["macro_mw"] += 1
        if cell in blocks:
            mw["partitions"] += blocks[cell]
    for cell in (c for c in cells if not MEMORY.match(c) and c in macro_mw):
        raise Unreadable(f"{cell}: power.macro_mw names a cell that is not a memory")
    missing = [cell for cell in cells if cell.startswith("fie_") and cell not in blocks]
    if missing:
        raise Unreadable(f"no sign-off report of the partition {missing[0]} under {blocks_folder}")
    summed = sum(mw.values())
    if abs(summed - total) > 0.01:
        raise Unreadable(f"the classes add up to {summed:.3f} mW, report.json gives {total:.3f} mW")
    return total, mw, count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", help="the level's sign-off folder (report.json, power/instances.tsv)")
    parser.add_argument("config", help="the level's sign-off configuration (for power.macro_mw)")
    parser.add_argument("--blocks", help="folder of the partitions' sign-off folders, one per partition name")
    parser.add_argument("--tsv", action="store_true", help="print class, instances and mW separated by tabs")
    args = parser.parse_args()
    try:
        total, mw, count = split(args.signoff, args.config, args.blocks)
    except Unreadable as error:
        print(f"power classes: {error}", file=sys.stderr)
        return 2
    for klass in CLASSES:
        if args.tsv:
            print(f"{klass}\t{count[klass]}\t{mw[klass]:.3f}")
        else:
            print(f"{klass:<16} {count[klass]:>7} {mw[klass]:>9.3f} mW")
    if not args.tsv:
        print(f"{'total':<16} {'':>7} {total:>9.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
