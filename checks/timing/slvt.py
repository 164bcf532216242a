import re
import sys

LIMIT = 32.0
BLOCK = "fie_cluster"
COPIES = 4
MACROS = {"fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64"}
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class Unparsed(Exception):
    pass


def statements(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"(\\\S+)|//[^\n]*|/\*.*?\*/", lambda m: m.group(1) or " ", text, flags=re.S)
    statement = []
    for token in re.findall(r"\\\S+|;|\(|[^\s;(]+", text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise Unparsed(f"{path}: text after the last statement: {' '.join(statement[:4])}")


def read_modules(path, modules):
    module = None
    for statement in statements(path):
        head = statement[0]
        if head == "module":
            if module is not None:
                raise Unparsed(f"{path}: module inside module {module}")
            if len(statement) < 2 or not IDENTIFIER.match(statement[1]):
                raise Unparsed(f"{path}: unparsed module header: {' '.join(statement[:3])}")
            module = statement[1]
            modules[module] = []
        elif head == "endmodule":
            if module is None:
                raise Unparsed(f"{path}: endmodule outside a module")
            module = None
        elif module is None:
            raise Unparsed(f"{path}: statement outside a module: {' '.join(statement[:4])}")
        elif head in DECLARATIONS:
            continue
        elif len(statement) >= 3 and IDENTIFIER.match(head) and IDENTIFIER.match(statement[1]) \
                and statement[2] == "(":
            modules[module].append((head, statement[1]))
        else:
            raise Unparsed(f"{path}: unparsed statement in {module}: {' '.join(statement[:4])}")
    if module is not None:
        raise Unparsed(f"{path}: module {module} has no endmodule")


def count(modules, module, stop):
    totals = {"L": 0, "R": 0, "SL": 0, "physical": 0, "macros": 0, "blocks": 0}
    for master, name in modules[module]:
        if PHYSICAL.match(master):
            totals["physical"] += 1
        elif CELL.match(master):
            totals[CELL.match(master).group(1)] += 1
        elif master in MACROS:
            totals["macros"] += 1
        elif master == stop:
            totals["blocks"] += 1
        elif master in modules:
            for key, value in count(modules, master, stop).items():
                totals[key] += value
        else:
            raise Unparsed(f"{module}: instance {name} of unknown master {master}")
    return totals


def share(totals):
    cells = totals["L"] + totals["R"] + totals["SL"]
    return cells, (100.0 * totals["SL"] / cells if cells else None)


def main(engine_path, cluster_path):
    engine_modules = {}
    cluster_modules = {}
    read_modules(engine_path, engine_modules)
    read_modules(cluster_path, cluster_modules)
    if "fie_engine" not in engine_modules:
        raise Unparsed(f"{engine_path}: no module fie_engine")
    if BLOCK not in cluster_modules:
        raise Unparsed(f"{cluster_path}: no module {BLOCK}")
    engine = count(engine_modules, "fie_engine", BLOCK)
    cluster = count(cluster_modules, BLOCK, None)
    if engine["blocks"] != COPIES:
        raise Unparsed(f"{engine_path}: {engine['blocks']} instances of {BLOCK}, expected {COPIES}")
    chip = {key: engine[key] + COPIES * cluster[key] for key in engine}

    rows = [("fie_engine", engine), (BLOCK, cluster), (f"chip (top + {COPIES} x cluster)", chip)]
    failed = False
    print(f"{'level':<28} {'cells':>7} {'LVT':>7} {'RVT':>6} {'SLVT':>6} {'SLVT %':>7}  verdict")
    for name, totals in rows:
        cells, percent = share(totals)
        if percent is None:
            raise Unparsed(f"{name}: no standard cells")
        verdict = "PASS" if percent <= LIMIT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{name:<28} {cells:>7} {totals['L']:>7} {totals['R']:>6} {totals['SL']:>6} {percent:>7.2f}  {verdict}")
    print(f"limit {LIMIT:.0f} % SLVT, taps, fillers and decaps left out "
          f"({engine['physical']} in the top, {cluster['physical']} in the cluster)")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1], sys.argv[2]))
    except (Unparsed, OSError) as error:
        print(f"slvt: {error}", file=sys.stderr)
        sys.exit(2)
