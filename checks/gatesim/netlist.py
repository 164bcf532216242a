#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

BUFFER = re.compile(r"^(BUFx|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
# the flow's gate on each scan_out: the chain's last output (A) and scan_en
SCAN_OUT_GATE = re.compile(r"^AND2x")
SCAN_OUT_GATE_NAME = re.compile(r"^scan_out_gate_\d+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


class Failure(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def split_top(text):
    parts = []
    depth = 0
    start = 0
    for position, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def bits(expression):
    # a connection as a list of nets, least significant bit first
    expression = expression.strip()
    if expression.startswith("{"):
        members = [net_name(part) for part in split_top(expression[1:-1])]
        return list(reversed(members))
    if not expression:
        return []
    return [net_name(expression)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.aliases = []

    def port_bits(self, port):
        direction, width = self.ports[port]
        if width == 1:
            return [port]
        return [f"{port}[{index}]" for index in range(width)]


def parse(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for body in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(body.group(1))
        for statement in body.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                width = 1
                if declaration.group(2):
                    width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
                for name in declaration.group(5).split(","):
                    module.ports[net_name(name)] = (declaration.group(1), width)
                continue
            if re.match(r"^(wire|reg|supply0|supply1)\b", statement):
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                module.aliases.append((bits(left), bits(right)))
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise Failure(f"{path}: cannot read statement '{statement[:80]}'")
            cell, name, pins = instance.group(1), net_name(instance.group(2)), instance.group(3)
            connections = {}
            for pin in split_top(pins):
                match = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", pin, re.S)
                if not match:
                    raise Failure(f"{path}: cannot read pin '{pin.strip()[:60]}' of {name}")
                connections[match.group(1)] = bits(match.group(2))
            module.instances[name] = (cell, connections)
            for pin, nets in connections.items():
                for index, net in enumerate(nets):
                    module.loads.setdefault(net, []).append((name, pin, index))
        modules[module.name] = module
    return modules


def find_module(modules, name, path):
    if name not in modules:
        raise Failure(f"{path} defines no module {name}")
    return modules[name]


# scan paths of one module, followed from each scan_in bit
class Chains:
    def __init__(self, module, inner=None):
        self.module = module
        self.inner = inner or {}
        self.alias_loads = {}
        for left, right in module.aliases:
            for target, source in zip(left, right):
                self.alias_loads.setdefault(source, []).append(target)

    def terminals(self, net, stop):
        # scan loads behind net through buffers and inverters, with their inversion
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if (current, parity) in seen:
                continue
            seen.add((current, parity))
            if current == stop:
                found.append(("port", current, None, parity))
            for target in self.alias_loads.get(current, []):
                pending.append((target, parity))
            for name, pin, index in self.module.loads.get(current, []):
                cell, connections = self.module.instances[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, None, parity))
                elif cell in self.inner and pin == "scan_in":
                    found.append(("block", name, index, parity))
                elif BUFFER.match(cell) and pin == "A":
                    pending.extend((output, parity) for output in connections.get("Y", []))
                elif INVERTER.match(cell) and pin == "A":
                    pending.extend((output, parity ^ 1) for output in connections.get("Y", []))
                elif SCAN_OUT_GATE.match(cell) and SCAN_OUT_GATE_NAME.match(name.lstrip("\\")) and pin == "A":
                    pending.extend((output, parity) for output in connections.get("Y", []))
        return found

    def follow(self, chain, start, stop):
        flops = []
        members = set()
        parity = 0
        net = start
        while True:
            found = self.terminals(net, stop)
            if len(found) != 1:
                names = ", ".join(item[1] for item in found[:4]) or "nothing"
                raise Failure(f"{self.module.name} chain {chain}: after {len(flops)} flops the path reaches {len(found)} scan loads ({names})")
            kind, name, index, step = found[0]
            parity ^= step
            if kind == "port":
                return flops, parity
            cell, connections = self.module.instances[name]
            if kind == "flop":
                if name in members:
                    raise Failure(f"{self.module.name} chain {chain}: loops at {name}")
                flops.append(name)
                members.add(name)
                parity ^= 1
                outputs = connections.get("QN", [])
                if len(outputs) != 1:
                    raise Failure(f"{self.module.name} chain {chain}: {name} has no QN net")
                net = outputs[0]
            else:
                inner_flops, inner_parity = self.inner[cell][index]
                flops.extend(f"{name}/{flop}" for flop in inner_flops)
                parity ^= inner_parity
                net = connections["scan_out"][index]
            if len(flops) > 100000:
                raise Failure(f"{self.module.name} chain {chain}: no end")

    def all(self):
        inputs = self.module.port_bits("scan_in")
        outputs = self.module.port_bits("scan_out")
        return [self.follow(chain, inputs[chain], outputs[chain]) for chain in range(len(inputs))]


def read_report(path):
    chains = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        header = re.match(r"^chain (\d+) clock (\S+) flops (\d+) from", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"clock": header.group(2), "count": int(header.group(3)), "flops": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["flops"].append(line.strip())
    for number, chain in chains.items():
        if chain["count"] != len(chain["flops"]):
            raise Failure(f"{path}: chain {number} lists {len(chain['flops'])} flops under a count of {chain['count']}")
    return chains


def compare(label, traced, reported, problems):
    # order and length against the stitch report
    flops, _ = traced
    if len(flops) != reported["count"]:
        problems.append(f"{label}: {len(flops)} flops in the netlist, {reported['count']} in the report")
        return
    for position, (seen, listed) in enumerate(zip(flops, reported["flops"])):
        if seen.split("/")[-1] != listed:
            problems.append(f"{label}: flop {position} is {seen} in the netlist, {listed} in the report")
            return


def command_chains(args):
    cluster_modules = parse(args.cluster)
    cluster = find_module(cluster_modules, "fie_cluster", args.cluster)
    cluster_chains = Chains(cluster).all()
    cluster_report = read_report(args.cluster_report)
    problems = []
    rows = []

    if args.level == "cluster":
        traced = cluster_chains
        for chain, path in enumerate(traced):
            if chain not in cluster_report:
                problems.append(f"cluster chain {chain} missing from {args.cluster_report}")
                continue
            compare(f"cluster chain {chain}", path, cluster_report[chain], problems)
            rows.append((chain, "clk", path))
    else:
        engine_modules = parse(args.engine)
        engine = find_module(engine_modules, "fie_engine", args.engine)
        traced = Chains(engine, {"fie_cluster": cluster_chains}).all()
        engine_report = read_report(args.engine_report)
        for chain, path in enumerate(traced):
            if chain < 16:
                source = cluster_report.get(chain % 4)
                clock = "clk"
                blocks = {flop.split("/")[0] for flop in path[0]}
                if blocks != {f"u_cluster{chain // 4}"}:
                    problems.append(f"engine chain {chain} runs through {sorted(blocks)}, expected u_cluster{chain // 4} alone")
            else:
                source = engine_report.get(chain)
                clock = source["clock"] if source else "?"
            if source is None:
                problems.append(f"engine chain {chain} missing from the reports")
                continue
            compare(f"engine chain {chain}", path, source, problems)
            rows.append((chain, clock, path))

    with open(args.out, "w") as stream:
        stream.write("// generated by checks/gatesim/netlist.py\n")
        for chain, clock, (flops, parity) in rows:
            last = flops[-1] if flops else "-"
            stream.write(f"chain {chain} {clock} {len(flops)} {parity} {last}\n")
    for chain, clock, (flops, parity) in rows:
        print(f"chain {chain:2d} on {clock:8s} {len(flops):5d} flops, {'inverting' if parity else 'not inverting'}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        raise Failure(f"{len(problems)} disagreements between netlist and scan reports")
    print(f"{len(rows)} chains traced, length and order as in the scan reports")


# probe flops, by role: a list of candidate names, {i} for a bit
ENGINE_PROBES = [
    ("issue_valid", 1, ["u_sequencer.issue_valid_reg"]),
    ("issue_op", 2, ["u_sequencer.issue_op[{i}]_reg"]),
    ("issue_depth", 3, ["u_sequencer.issue_depth[{i}]_reg"]),
    ("issue_slot", 3, ["u_sequencer.issue_slot[{i}]_reg"]),
    ("issue_sample", 6, ["u_sequencer.issue_sample[{i}]_reg"]),
    ("issue_load_en", 4, ["u_sequencer.issue_load_en[{i}]_reg"]),
    ("s0_valid", 1, ["u_s0.cmd_valid_reg", "trunk_cmd_valid_reg"]),
    ("s0_sample", 6, ["u_s0.sample[{i}]_reg", "trunk_sample[{i}]_reg"]),
    ("acc_valid", 1, ["u_accumulator.input_valid_reg"]),
    ("acc_sum", 76, ["u_accumulator.input_sum[{i}]_reg"]),
]

CLUSTER_PROBES = [
    ("in_valid", 1, ["u_bcast_in.cmd_valid_q_reg", "cmd_valid_q_reg"]),
    ("in_op", 2, ["u_bcast_in.op_q[{i}]_reg", "op_q[{i}]_reg"]),
    ("in_depth", 3, ["u_bcast_in.depth_q[{i}]_reg", "depth_q[{i}]_reg"]),
    ("in_slot", 3, ["u_bcast_in.slot_q[{i}]_reg", "slot_q[{i}]_reg"]),
    ("in_sample", 6, ["u_bcast_in.sample_q[{i}]_reg", "sample_q[{i}]_reg"]),
    ("in_load_en", 1, ["u_bcast_in.load_en_q_reg", "load_en_q_reg"]),
    ("leaf_valid", 1, ["leaf_valid_reg", "u_leaf_tree.sum_valid_q_reg"]),
    ("leaf_sum", 19, ["leaf_sum[{i}]_reg", "u_leaf_tree.sum_q[{i}]_reg"]),
]


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def resolve(module, probes, where):
    lines = []
    for role, width, candidates in probes:
        for candidate in candidates:
            names = [candidate.format(i=index) for index in range(width)]
            if all(name in module.instances for name in names):
                break
        else:
            raise Failure(f"{module.name}: no flop for {role} (tried {', '.join(candidates)})")
        for index, name in enumerate(names):
            cell, connections = module.instances[name]
            if "QN" not in connections:
                raise Failure(f"{module.name}: {name} is a {cell} without QN")
            target = role if width == 1 else f"{role}[{index}]"
            lines.append((target, name))
        print(f"probe {where}{role}: {names[0]}" + (f" .. {names[-1]}" if width > 1 else ""))
    return lines


def source_flop(module, net):
    # the flop behind a net, through buffers and inverters
    for _ in range(20):
        drivers = [(name, pin) for name, pin, _ in module.loads.get(net, []) if pin in ("QN", "Q", "Y")]
        if len(drivers) != 1:
            return f"{len(drivers)} drivers"
        name, pin = drivers[0]
        cell = module.instances[name][0]
        if pin in ("QN", "Q"):
            return name
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return f"{cell} {name}"
        net = module.instances[name][1]["A"][0]
    return "a long buffer path"


def command_probes(args):
    engine = find_module(parse(args.engine), "fie_engine", args.engine)
    cluster = find_module(parse(args.cluster), "fie_cluster", args.cluster)
    with open(args.out, "w") as stream:
        stream.write("// generated by checks/gatesim/netlist.py\n")
        for target, name in resolve(engine, ENGINE_PROBES, ""):
            stream.write(f"assign {target} = ~dut.{escaped(name)}.QN;\n")
        cluster_lines = resolve(cluster, CLUSTER_PROBES, "cluster ")
        sources = {}
        for copy in range(4):
            connections = engine.instances.get(f"u_cluster{copy}", ("", {}))[1]
            if connections.get("bcast_cmd_valid"):
                sources[copy] = source_flop(engine, connections["bcast_cmd_valid"][0])
                print(f"u_cluster{copy}.bcast_cmd_valid comes from {sources[copy]}")
        if len(set(sources.values())) < len(sources):
            print("note: clusters share a command valid flop, so the S1 stations are merged")
        for copy in range(4):
            instance = f"u_cluster{copy}"
            if engine.instances.get(instance, ("",))[0] != "fie_cluster":
                raise Failure(f"fie_engine has no fie_cluster {instance}")
            for target, name in cluster_lines:
                role, _, index = target.partition("[")
                suffix = f"[{index}" if index else ""
                stream.write(f"assign c{copy}_{role}{suffix} = ~dut.{instance}.{escaped(name)}.QN;\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("chains")
    chains.add_argument("--level", choices=("engine", "cluster"), required=True)
    chains.add_argument("--engine")
    chains.add_argument("--cluster", required=True)
    chains.add_argument("--engine-report")
    chains.add_argument("--cluster-report", required=True)
    chains.add_argument("--out", required=True)
    probes = commands.add_parser("probes")
    probes.add_argument("--engine", required=True)
    probes.add_argument("--cluster", required=True)
    probes.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "chains":
            command_chains(args)
        else:
            command_probes(args)
    except (Failure, OSError) as error:
        print(f"netlist: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
