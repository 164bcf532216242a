#!/usr/bin/env python3
import argparse
import re
import sys


def fail(text):
    print(f"edit: {text}", file=sys.stderr)
    sys.exit(1)


def find(text, name):
    # the whole instance statement of name, and its span
    pattern = re.compile(r"^\s*(\S+)\s+" + re.escape("\\" + name if re.search(r"\W", name) else name) + r"\s+\(", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        fail(f"{len(matches)} instances named {name}")
    start = matches[0].start()
    end = text.index(");", matches[0].end()) + 2
    return matches[0].group(1), start, end


def pin(statement, name):
    match = re.search(r"\." + name + r"\((.*?)\)(?=[,)\s])", statement, re.S)
    if not match:
        fail(f"no pin {name} in {statement[:60]}")
    return match.group(1).strip()


def set_pin(statement, name, value):
    updated, count = re.subn(r"(\." + name + r"\()(.*?)(\))(?=[,)\s])", lambda match: match.group(1) + value + match.group(3), statement, count=1, flags=re.S)
    if count != 1:
        fail(f"no pin {name} to set")
    return updated


def ref(net):
    # an escaped name ends at white space
    return net + " " if net.startswith("\\") else net


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(\w+)$", cell)
    if not match:
        fail(f"{cell} is no kit cell")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--follow", nargs=2, action="append", default=[], metavar=("FLOP", "SOURCE"),
                        help="replace FLOP by a buffer from the QN of flop SOURCE")
    parser.add_argument("--pin", nargs=3, action="append", default=[], metavar=("INSTANCE", "PIN", "VALUE"))
    parser.add_argument("--unchain", action="append", default=[], metavar="FLOP",
                        help="take FLOP out of its scan chain")
    args = parser.parse_args()
    text = open(args.netlist).read()

    for flop, source in args.follow:
        _, source_start, source_end = find(text, source)
        driver = pin(text[source_start:source_end], "QN")
        cell, start, end = find(text, flop)
        output = pin(text[start:end], "QN")
        buffer = f" BUFx2_ASAP7_75t_{flavour(cell)} \\{flop}_bypass  (.A({ref(driver)}),\n    .Y({ref(output)}));"
        text = text[:start] + "\n" + buffer + text[end:]
        print(f"{flop} replaced by a buffer from {source}")

    for instance, name, value in args.pin:
        _, start, end = find(text, instance)
        statement = text[start:end]
        old = pin(statement, name)
        text = text[:start] + set_pin(statement, name, value) + text[end:]
        print(f"{instance}.{name} moved from {old} to {value}")

    for flop in args.unchain:
        _, start, end = find(text, flop)
        statement = text[start:end]
        scan_input = pin(statement, "SI")
        output = pin(statement, "QN")
        followers = list(re.finditer(r"\.SI\(\s*" + re.escape(output) + r"\s*\)", text))
        if len(followers) != 1:
            fail(f"{len(followers)} scan inputs on the QN of {flop}")
        position = followers[0].start()
        text = text[:position] + f".SI({ref(scan_input)})" + text[followers[0].end():]
        _, start, end = find(text, flop)
        text = text[:start] + set_pin(text[start:end], "SI", "1'b0") + text[end:]
        print(f"{flop} taken out of its scan chain")

    with open(args.out, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
