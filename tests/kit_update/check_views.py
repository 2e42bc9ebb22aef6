import argparse
import gzip
import os
import re
import sys
from decimal import Decimal, InvalidOperation
from multiprocessing import Pool

SCALE = Decimal("1.12")
SCALED_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as stream:
        return stream.read().decode("latin-1").splitlines(keepends=True)


# CELL SPLITTING
# The views are split by layout, not by the update script's parser: a
# Liberty cell runs from its "  cell (" line to the next "  }" line, a LEF
# macro from MACRO to END. All text outside the cells must match exactly.
def liberty_cells(lines):
    frame, cells, name = [], [], None
    for line in lines:
        if name is None:
            match = re.match(r"^  cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
            if match:
                name, body = match.group(1), [line]
            else:
                frame.append(line)
        else:
            body.append(line)
            if line.rstrip() == "  }":
                cells.append((name, "".join(body)))
                name = None
    if name is not None:
        raise ValueError(f"cell {name} has no end")
    return "".join(frame), cells


def lef_cells(lines):
    frame, cells, name = [], [], None
    for line in lines:
        words = line.split()
        if name is None:
            if len(words) == 2 and words[0] == "MACRO":
                name, body = words[1], [line]
            else:
                frame.append(line)
        else:
            body.append(line)
            if words == ["END", name]:
                cells.append((name, "".join(body)))
                name = None
    if name is not None:
        raise ValueError(f"macro {name} has no end")
    return "".join(frame), cells


def input_pins(cell_text):
    count = 0
    for pin in re.split(r"\n\s*pin\s*\(", cell_text)[1:]:
        direction = re.search(r"direction\s*:\s*(\w+)", pin)
        if direction is None:
            raise ValueError("pin without direction")
        count += direction.group(1) == "input"
    return count


def compare_cells(kind, kit_path, view_path, banned):
    faults = []
    split = liberty_cells if kind == "liberty" else lef_cells
    kit_frame, kit_cells = split(read_lines(kit_path))
    view_frame, view_cells = split(read_lines(view_path))
    if not kit_cells:
        faults.append("no cell found in the kit's file")
    if kit_frame != view_frame:
        faults.append("text outside the cells differs")
    kit_names = [name for name, _ in kit_cells]
    view_names = [name for name, _ in view_cells]
    left = [name for name in view_names if name in banned]
    missing = [name for name in kit_names if name not in banned and name not in view_names]
    added = [name for name in view_names if name not in kit_names]
    if left:
        faults.append(f"banned cells left: {' '.join(left)}")
    if missing:
        faults.append(f"allowed cells missing: {' '.join(missing)}")
    if added:
        faults.append(f"cells not in the kit: {' '.join(added)}")
    expected = [(name, text) for name, text in kit_cells if name not in banned]
    if not (left or missing or added):
        changed = [name for (name, text), (_, view_text) in zip(expected, view_cells) if text != view_text]
        if changed or len(expected) != len(view_cells):
            faults.append(f"cells changed or reordered: {' '.join(changed[:5])}")
    if kind == "liberty":
        inputs = {name: input_pins(text) for name, text in kit_cells}
    else:
        inputs = {name: None for name in kit_names}
    summary = f"{len(kit_cells)} cells, {len(kit_cells) - len(expected)} banned"
    return faults, summary, inputs


# CAPACITANCE FIGURES
# Each view must equal the kit's file line for line, except that the
# capacitance figures named below are exactly 1.12 times the kit's.
def capacitance_columns(kind, words, context):
    if kind == "rcx":
        if len(words) >= 3 and words[0] == "Metal":
            context["metal"], context["table"] = f"M{words[1]}", words[2]
        elif words[:1] == ["DIST"]:
            context["rows"] = True
        elif words == ["END", "DIST"]:
            context["rows"] = False
        elif context.get("rows") and context["metal"] in SCALED_LAYERS and context["table"] != "RESOVER":
            return [1, 2]
        return []
    if kind == "layer_rc":
        if words[:1] == ["set_layer_rc"] and "-layer" in words and words[words.index("-layer") + 1] in SCALED_LAYERS \
                or words[:1] == ["set_wire_rc"] and "-layer" not in words and "-layers" not in words:
            return [index + 1 for index, word in enumerate(words) if word == "-capacitance"]
        return []
    if len(words) == 2 and words[0] == "LAYER":
        context["layer"] = words[1]
    elif len(words) == 2 and words == ["END", context.get("layer")]:
        context["layer"] = None
    elif context.get("layer") in SCALED_LAYERS:
        if words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
            return [2]
        if words[:1] == ["EDGECAPACITANCE"]:
            return [1]
    return []


def compare_figures(kind, kit_path, view_path):
    faults = []
    kit_lines = read_lines(kit_path)
    view_lines = read_lines(view_path)
    if len(kit_lines) != len(view_lines):
        return [f"{len(view_lines)} lines against the kit's {len(kit_lines)}"], ""
    context = {}
    figures = 0
    for number, (kit_line, view_line) in enumerate(zip(kit_lines, view_lines), 1):
        kit_words = kit_line.split()
        columns = capacitance_columns(kind, kit_words, context)
        if not columns:
            if kit_line != view_line:
                faults.append(f"line {number} differs")
            continue
        view_words = view_line.split()
        if len(view_words) != len(kit_words):
            faults.append(f"line {number} has {len(view_words)} words against {len(kit_words)}")
            continue
        for index, (kit_word, view_word) in enumerate(zip(kit_words, view_words)):
            if index not in columns:
                if kit_word != view_word:
                    faults.append(f"line {number} word {index + 1}: {view_word} against the kit's {kit_word}")
                continue
            figures += 1
            try:
                if Decimal(view_word) != Decimal(kit_word) * SCALE:
                    faults.append(f"line {number}: {view_word} is not 1.12 x {kit_word}")
            except InvalidOperation:
                faults.append(f"line {number}: {view_word} or {kit_word} is not a number")
    return faults[:10] + ([f"and {len(faults) - 10} more"] if len(faults) > 10 else []), f"{figures} figures"


def check(job):
    kind, kit_path, view_path, banned = job
    try:
        if not os.path.exists(view_path):
            return kind, view_path, ["view missing"], "", {}
        if kind in ("liberty", "cell_lef"):
            faults, summary, inputs = compare_cells(kind, kit_path, view_path, banned)
        else:
            faults, summary = compare_figures(kind, kit_path, view_path)
            inputs = {}
            if kind in ("rcx", "layer_rc") and summary == "0 figures":
                faults.append("no M2 to M7 capacitance figure found")
    except (ValueError, OSError) as error:
        faults, summary, inputs = [str(error)], "", {}
    return kind, view_path, faults, summary, inputs


# BANNED LIST AGAINST THE RULE
# Held independently of the script: SLVT with an xp drive name, physical
# cells included, and inverting AND-OR gates (AOI, OAI and the nested
# A2O1A1I kind) with four or more input pins in the kit's Liberty.
def rule_faults(banned, inputs):
    faults = []
    expected = set()
    for name, count in inputs.items():
        below_x1 = re.search(r"xp\d+[A-Za-z]*_ASAP7_75t_SL$", name)
        inverting = re.match(r"^(AOI|OAI)\d+x", name) or re.match(r"^[AO][AO0-9]*Ix", name)
        complex_gate = inverting and count is not None and count >= 4
        if below_x1 or complex_gate:
            expected.add(name)
    if not any(count is not None for count in inputs.values()):
        faults.append("no Liberty cell read")
    unlisted = sorted(expected - banned)
    extra = sorted(banned - expected)
    if unlisted:
        faults.append(f"meet the rule but are not listed: {' '.join(unlisted)}")
    if extra:
        faults.append(f"listed but do not meet the rule: {' '.join(extra)}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--rcx", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()

    with open(options.banned) as stream:
        banned = {line.split()[0] for line in stream if line.strip()}

    files = [("liberty", name) for name in options.liberty] + [("cell_lef", name) for name in options.cell_lef]
    files += [("tech_lef", options.tech_lef), ("layer_rc", options.layer_rc), ("rcx", options.rcx)]
    jobs = [(kind, os.path.join(options.kit, name), os.path.join(options.views, name), banned) for kind, name in files]
    with Pool(options.jobs) as pool:
        results = pool.map(check, jobs, chunksize=1)

    failed = 0
    inputs = {}
    for kind, view_path, faults, summary, cell_inputs in results:
        for name, count in cell_inputs.items():
            if inputs.get(name) is None:
                inputs[name] = count
        state = "FAIL" if faults else "ok"
        print(f"{state:4} {kind:8} {os.path.relpath(view_path, options.views)}: {summary}")
        for fault in faults:
            print(f"     {fault}")
        failed += bool(faults)

    faults = rule_faults(banned, inputs)
    print(f"{'FAIL' if faults else 'ok':4} banned   {os.path.basename(options.banned)}: {len(banned)} cells")
    for fault in faults:
        print(f"     {fault}")
    failed += bool(faults)

    print(f"kit views: {len(results) + 1} checked, {failed} with faults")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
