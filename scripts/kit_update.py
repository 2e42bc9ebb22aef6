import argparse
import gzip
import os
import re
import sys
from decimal import Decimal
from multiprocessing import Pool

SCALE = Decimal("1.12")
SCALED_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VT_NAMES = {"SL": "SLVT", "R": "RVT", "L": "LVT"}

# Cell names read FAMILY x DRIVE [VARIANT] _ASAP7_75t_ VT, with the drive
# written 2, 1p5 or p33 for 2, 1.5 and 0.33.
CELL_NAME = re.compile(r"^(?P<family>[A-Z0-9]+?)x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<variant>[A-Za-z]*)"
                       r"_ASAP7_75t_(?P<vt>SL|R|L)$")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
GROUP_HEAD = re.compile(r'(\w+)\s*\(([^)]*)\)\s*$')
DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)')


# FILES
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as stream:
        return stream.read().decode("latin-1")


def write_text(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    data = text.encode("latin-1")
    temporary = path + ".tmp"
    with open(temporary, "wb") as stream:
        if path.endswith(".gz"):
            # No name and no time in the header, so a rebuild gives the same bytes.
            with gzip.GzipFile(filename="", mode="wb", fileobj=stream, mtime=0, compresslevel=6) as packed:
                packed.write(data)
        else:
            stream.write(data)
    os.replace(temporary, path)


def scaled(token):
    value = Decimal(token)
    if value == 0:
        return token
    product = value * SCALE
    if "e" in token.lower():
        text = format(product, "e")
        return text.upper() if "E" in token else text
    return format(product, "f")


# LIBERTY
def child_groups(text, start, end):
    depth = 0
    for match in TOKEN.finditer(text, start, end):
        token = match.group()
        if token == "{":
            if depth == 0:
                opened = match.start()
            depth += 1
        elif token == "}":
            depth -= 1
            if depth < 0:
                raise ValueError(f"unbalanced brace at offset {match.start()}")
            if depth == 0:
                line_start = text.rfind("\n", 0, opened) + 1
                head = GROUP_HEAD.search(text, line_start, opened)
                if not head:
                    raise ValueError(f"unparsed group head: {text[line_start:opened].strip()[:80]}")
                yield head.group(1), head.group(2).strip().strip('"'), line_start, opened, match.end()
    if depth != 0:
        raise ValueError("unbalanced braces at end of group")


def library_body(text):
    groups = list(child_groups(text, 0, len(text)))
    if len(groups) != 1 or groups[0][0] != "library":
        raise ValueError("expected exactly one library group")
    _, name, _, opened, closed = groups[0]
    return name, opened + 1, closed - 1


def input_count(text, opened, closed):
    count = 0
    for kind, name, _, pin_open, pin_close in child_groups(text, opened + 1, closed - 1):
        if kind in ("bus", "bundle"):
            raise ValueError(f"{kind} {name}: only single pins are counted")
        if kind != "pin":
            continue
        direction = DIRECTION.search(text, pin_open, pin_close)
        if not direction:
            raise ValueError(f"pin {name} has no direction")
        if direction.group(1) == "input":
            count += 1
    return count


# Every inverting AND-OR gate counts as an AOI or OAI gate, the nested ones
# (A2O1A1I, O2A1O1I, A2O1A1O1I) included.
INVERTING_AND_OR = re.compile(r"^(?:(?:AOI|OAI)\d+|(?:[AO]\d+)+I)$")


def ban_reason(cell, inputs):
    match = CELL_NAME.match(cell)
    if not match:
        raise ValueError(f"cell name {cell} gives no drive and Vt")
    drive = Decimal(match.group("drive").replace("p", "."))
    reasons = []
    if match.group("vt") == "SL" and drive < 1:
        reasons.append(f"SLVT drive {drive} below x1")
    if INVERTING_AND_OR.match(match.group("family")) and inputs >= 4:
        reasons.append(f"inverting AND-OR {match.group('family')} with {inputs} inputs")
    return VT_NAMES[match.group("vt")], str(drive), reasons


def update_liberty(job):
    source, target = job
    text = read_text(source)
    _, body_start, body_end = library_body(text)
    kept = []
    banned = []
    names = set()
    cells = 0
    position = 0
    for kind, name, line_start, opened, closed in child_groups(text, body_start, body_end):
        if kind != "cell":
            continue
        cells += 1
        names.add(name)
        inputs = input_count(text, opened, closed)
        vt, drive, reasons = ban_reason(name, inputs)
        if not reasons:
            continue
        banned.append((name, vt, drive, inputs, "; ".join(reasons)))
        kept.append(text[position:line_start])
        position = closed + 1 if text.startswith("\n", closed) else closed
    kept.append(text[position:])
    if cells == 0:
        raise ValueError(f"{source}: no cell found")
    write_text(target, "".join(kept))
    return source, cells, banned, names


# CELL LEF
def update_cell_lef(source, target, banned_names):
    lines = read_text(source).splitlines(keepends=True)
    kept = []
    removed = set()
    skipping = None
    for line in lines:
        words = line.split()
        if skipping:
            if words == ["END", skipping]:
                removed.add(skipping)
                skipping = None
            continue
        if len(words) == 2 and words[0] == "MACRO" and words[1] in banned_names:
            skipping = words[1]
            continue
        kept.append(line)
    if skipping:
        raise ValueError(f"{source}: MACRO {skipping} has no END")
    write_text(target, "".join(kept))
    return removed


def lef_macros(path):
    macros = set()
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            macros.add(words[1])
    return macros


# TECHNOLOGY LEF
# The kit's technology LEF states no capacitance, so this usually copies it
# unchanged; a CAPACITANCE or EDGECAPACITANCE on M2 to M7 would be scaled.
def update_tech_lef(source, target):
    lines = read_text(source).splitlines(keepends=True)
    layer = None
    count = 0
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) == 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer in SCALED_LAYERS:
            match = re.match(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$", line, re.S)
            if match:
                lines[index] = match.group(1) + scaled(match.group(2)) + match.group(3)
                count += 1
    write_text(target, "".join(lines))
    return count


# LAYER RC SCRIPT
# The default signal and clock wire figures of set_wire_rc stand for wires
# on M2 to M7 (the signal figure is within 2% of those six layers' mean),
# so they scale with them.
def update_layer_rc(source, target):
    lines = read_text(source).splitlines(keepends=True)
    count = 0
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc") or "-capacitance" not in words:
            continue
        if words[0] == "set_layer_rc":
            if "-layer" not in words or words[words.index("-layer") + 1] not in SCALED_LAYERS:
                continue
        elif "-layer" in words or "-layers" in words:
            continue
        lines[index] = re.sub(r"(-capacitance\s+)(\S+)", lambda match: match.group(1) + scaled(match.group(2)), line)
        count += 1
    write_text(target, "".join(lines))
    return count


# EXTRACTION RULES
# In each OVER, UNDER, DIAGUNDER and OVERUNDER table a row holds spacing,
# coupling, fringe and resistance; RESOVER rows hold geometry and
# resistance only and stay as they are.
def update_rcx(source, target):
    lines = read_text(source).splitlines(keepends=True)
    metal = None
    kind = None
    in_table = False
    count = 0
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal":
            metal = int(words[1])
            kind = words[2]
        elif words[:1] == ["DIST"]:
            in_table = True
        elif words == ["END", "DIST"]:
            in_table = False
        elif in_table and f"M{metal}" in SCALED_LAYERS and kind != "RESOVER":
            if len(words) != 4:
                raise ValueError(f"{source}:{index + 1}: unparsed table row")
            words[1] = scaled(words[1])
            words[2] = scaled(words[2])
            lines[index] = " ".join(words) + "\n"
            count += 1
    write_text(target, "".join(lines))
    return count


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--rcx", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()

    # Names are taken inside the kit, so that no view is ever written there.
    def paths(name):
        if os.path.isabs(name) or ".." in name.split(os.sep):
            raise ValueError(f"{name} is not a name inside the kit")
        return os.path.join(options.kit, name), os.path.join(options.out, name)

    jobs = [paths(name) for name in options.liberty]
    with Pool(options.jobs) as pool:
        results = pool.map(update_liberty, jobs, chunksize=1)

    # Liberty
    banned = {}
    liberty_names = set()
    for source, cells, found, names in results:
        liberty_names |= names
        for entry in found:
            if banned.setdefault(entry[0], entry) != entry:
                raise ValueError(f"{entry[0]} differs between corners")
        print(f"{os.path.basename(source)}: {cells} cells, {len(found)} removed")

    # Physical cells
    # Fillers, taps and decaps have no Liberty cell, so the rule is applied
    # to their LEF names; a name without a drive tag (TAPCELL) has no drive
    # to ban.
    physical = 0
    for name in options.cell_lef:
        for macro in lef_macros(paths(name)[0]) - liberty_names:
            physical += 1
            if not CELL_NAME.match(macro):
                continue
            vt, drive, reasons = ban_reason(macro, 0)
            if reasons:
                banned[macro] = (macro, vt, drive, 0, "; ".join(reasons) + " (physical cell)")
    print(f"physical cells: {physical}, {sum(1 for entry in banned.values() if entry[3] == 0)} banned")

    # Cell LEFs
    removed = set()
    for name in options.cell_lef:
        removed_here = update_cell_lef(*paths(name), set(banned))
        print(f"{os.path.basename(name)}: {len(removed_here)} macros removed")
        removed |= removed_here
    missing = sorted(set(banned) - removed)
    if missing:
        raise ValueError(f"banned cells with no macro in the cell LEFs: {' '.join(missing)}")

    # Technology and parasitics
    print(f"{os.path.basename(options.tech_lef)}: {update_tech_lef(*paths(options.tech_lef))} capacitance figures scaled")
    print(f"{os.path.basename(options.layer_rc)}: {update_layer_rc(*paths(options.layer_rc))} capacitance figures scaled")
    print(f"{os.path.basename(options.rcx)}: {update_rcx(*paths(options.rcx))} table rows scaled")

    # Banned list
    rows = sorted(banned.values(), key=lambda entry: (entry[1], entry[0]))
    with open(os.path.join(options.out, "banned_cells.txt"), "w") as stream:
        for name, vt, drive, inputs, reason in rows:
            stream.write(f"{name}\t{vt}\t{drive}\t{inputs}\t{reason}\n")
    for vt in VT_NAMES.values():
        print(f"banned {vt}: {sum(1 for entry in rows if entry[1] == vt)}")
    print(f"banned cells: {len(rows)}")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, OSError) as error:
        sys.exit(f"kit update: {error}")
