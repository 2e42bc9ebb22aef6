import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "reg"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})(?:\s*\[[^\]]*\])?\s*\(", re.S)


# NETLIST STATEMENTS
# Escaped names may hold any character but white space, so they are set
# aside before the text is split at semicolons.
def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    escaped = []

    def hide(match):
        escaped.append(match.group())
        return f"\\escaped{len(escaped) - 1} "

    text = re.sub(r"\\\S+\s", hide, text)
    for statement in text.split(";"):
        yield re.sub(r"\\escaped(\d+) ", lambda match: escaped[int(match.group(1))], statement).strip()


def instances(path):
    cells = Counter()
    modules = 0
    for statement in statements(open(path, encoding="latin-1").read()):
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first == "module":
            modules += 1
            continue
        if first in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
        cells[match.group(1)] += 1
    if modules == 0 or not cells:
        raise ValueError(f"{path}: no module or no instance found")
    return cells


# PLACED DESIGN
# The DEF's COMPONENTS section holds every placed instance, fillers, taps
# and decaps included, which a netlist leaves out.
def components(path):
    cells = Counter()
    declared = None
    inside = False
    with open(path, encoding="latin-1") as stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                break
            if words[:1] == ["-"]:
                if len(words) < 3:
                    raise ValueError(f"{path}: unparsed component: {line.strip()[:80]}")
                cells[words[2]] += 1
    if declared is None or inside:
        raise ValueError(f"{path}: no complete COMPONENTS section")
    if sum(cells.values()) != declared:
        raise ValueError(f"{path}: {sum(cells.values())} components read, {declared} declared")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True)
    parser.add_argument("designs", nargs="+", help="placed DEF files or Verilog netlists")
    options = parser.parse_args()

    with open(options.banned) as stream:
        banned = {line.split()[0] for line in stream if line.strip()}
    if not banned:
        sys.exit(f"{options.banned}: empty banned list")

    failed = False
    for path in options.designs:
        try:
            cells = components(path) if path.endswith(".def") else instances(path)
        except (ValueError, OSError) as error:
            print(f"FAIL {error}")
            failed = True
            continue
        found = {cell: count for cell, count in cells.items() if cell in banned}
        total = sum(cells.values())
        state = "FAIL" if found else "ok"
        print(f"{state:4} {path}: {sum(found.values())} banned instances of {total}, {len(found)} banned cells")
        for cell, count in sorted(found.items(), key=lambda item: (-item[1], item[0])):
            print(f"     {count:7d} {cell}")
        failed |= bool(found)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
