#!/usr/bin/env python3
# SS-to-TT delay ratio of the kit's standard cells

import argparse
import bisect
import gzip
import os
import re
import sys

CELLS = [
    ("INVBUF", "INVx1", "A", "Y"),
    ("INVBUF", "BUFx2", "A", "Y"),
    ("SIMPLE", "NAND2x1", "A", "Y"),
]
THRESHOLDS = {"RVT": "R", "SLVT": "SL"}
ARCS = ("cell_rise", "cell_fall")
TOKEN = re.compile(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]')


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def library_file(folder, family, threshold, corner):
    pattern = re.compile(rf"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_\d+\.lib(\.gz)?$")
    found = sorted(name for name in os.listdir(folder) if pattern.match(name))
    if not found:
        fail(f"no {family} {threshold} {corner} library in {folder}")
    # Take the oldest release, the one the flow's corner lists name.
    return os.path.join(folder, found[0])


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read().replace("\\\n", " ")


def parse_group(tokens, start):
    """Parse one group body from the token after its '{'; return (group, next index)."""
    group = {"attributes": {}, "groups": []}
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return group, index + 1
        name = token
        index += 1
        if tokens[index] == ":":
            group["attributes"][name] = tokens[index + 1].strip('"')
            index += 2
            if tokens[index] == ";":
                index += 1
            continue
        if tokens[index] != "(":
            fail(f"unexpected token {tokens[index]!r} after {name}")
        close = tokens.index(")", index)
        arguments = [item.strip('"') for item in tokens[index + 1:close] if item != ","]
        index = close + 1
        if index < len(tokens) and tokens[index] == "{":
            child, index = parse_group(tokens, index + 1)
            child["type"] = name
            child["arguments"] = arguments
            group["groups"].append(child)
        else:
            group["attributes"].setdefault(name, arguments)
            if index < len(tokens) and tokens[index] == ";":
                index += 1
    return group, index


def find_cell(text, cell):
    head = re.search(rf"\n\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{", text)
    if not head:
        return None
    depth = 1
    for brace in re.finditer(r"[{}]", text[head.end():]):
        depth += 1 if brace.group() == "{" else -1
        if not depth:
            break
    else:
        fail(f"cell {cell} is not closed")
    end = head.end() + brace.start()
    tokens = TOKEN.findall(text[head.end():end])
    group, _ = parse_group(tokens, 0)
    return group


def template_variables(text, template):
    head = re.search(rf"lu_table_template\s*\(\s*{re.escape(template)}\s*\)\s*\{{([^}}]*)\}}", text)
    if not head:
        fail(f"no template {template}")
    found = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", head.group(1)))
    return found.get("variable_1"), found.get("variable_2")


def numbers(item):
    return [float(value) for part in item for value in part.split(",") if value.strip()]


def interpolate(axis, point):
    if point < axis[0] or point > axis[-1]:
        fail(f"{point} lies outside the table index {axis}")
    if point in axis:
        return axis.index(point), axis.index(point), 0.0
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])


def arc_delay(text, cell_group, cell, input_pin, output_pin, arc, slew, load):
    for pin in cell_group["groups"]:
        if pin["type"] != "pin" or pin["arguments"] != [output_pin]:
            continue
        for timing in pin["groups"]:
            if timing["type"] != "timing" or timing["attributes"].get("related_pin") != input_pin:
                continue
            for table in timing["groups"]:
                if table["type"] != arc:
                    continue
                variables = template_variables(text, table["arguments"][0])
                if variables != ("input_net_transition", "total_output_net_capacitance"):
                    fail(f"{cell} {arc} table has variables {variables}")
                slews = numbers(table["attributes"]["index_1"])
                loads = numbers(table["attributes"]["index_2"])
                values = numbers(table["attributes"]["values"])
                if len(values) != len(slews) * len(loads):
                    fail(f"{cell} {arc} table has {len(values)} values for {len(slews)} x {len(loads)}")
                row0, row1, row_weight = interpolate(slews, slew)
                col0, col1, col_weight = interpolate(loads, load)
                corner = lambda row, col: values[row * len(loads) + col]
                near = (1 - col_weight) * corner(row0, col0) + col_weight * corner(row0, col1)
                far = (1 - col_weight) * corner(row1, col0) + col_weight * corner(row1, col1)
                delay = (1 - row_weight) * near + row_weight * far
                rows = sorted({row0, row1})
                columns = sorted({col0, col1})
                points = (f"slew {'/'.join(f'{slews[row]:g}' for row in rows)} ps, "
                          f"load {'/'.join(f'{loads[col]:g}' for col in columns)} fF, table "
                          + " ".join(f"{corner(row, col):.2f}" for row in rows for col in columns))
                return delay, points
    fail(f"no {arc} arc {input_pin}->{output_pin} in {cell}")


def library_units(text, path):
    time_unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    load_unit = re.search(r"capacitive_load_unit\s*\(([^)]*)\)", text)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([0-9.\-]+)", text)
    if not (time_unit and load_unit and voltage and temperature):
        fail(f"no units or nominal conditions in {path}")
    if time_unit.group(1) != "1ps" or load_unit.group(1).replace(" ", "") != "1,ff":
        fail(f"{path} is in {time_unit.group(1)} and {load_unit.group(1)}, not ps and fF")
    return f"{voltage.group(1)} V {temperature.group(1)} C"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libraries", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--slew", type=float, default=20.0, help="input slew, ps")
    parser.add_argument("--load", type=float, default=2.0, help="output load, fF")
    parser.add_argument("--output", required=True, help="file that receives the ratio")
    options = parser.parse_args()

    print(f"sram_ratio: libraries in {options.libraries}")
    print(f"sram_ratio: input slew {options.slew:g} ps, load {options.load:g} fF, bilinear in the cell's own table")
    texts = {}
    ratios = []
    for threshold, suffix in THRESHOLDS.items():
        for family, base, input_pin, output_pin in CELLS:
            cell = f"{base}_ASAP7_75t_{suffix}"
            delays = {}
            for corner in ("SS", "TT"):
                path = library_file(options.libraries, family, threshold, corner)
                if path not in texts:
                    texts[path] = read_text(path)
                    print(f"sram_ratio: read {os.path.basename(path)} ({library_units(texts[path], path)})")
                group = find_cell(texts[path], cell)
                if group is None:
                    fail(f"no cell {cell} in {path}")
                for arc in ARCS:
                    delays[corner, arc] = arc_delay(texts[path], group, cell, input_pin, output_pin, arc,
                                                    options.slew, options.load)
            for arc in ARCS:
                slow, slow_points = delays["SS", arc]
                typical, typical_points = delays["TT", arc]
                ratio = slow / typical
                ratios.append(ratio)
                print(f"sram_ratio: {cell:22s} {arc:9s} {input_pin}->{output_pin}  SS {slow:7.2f} ps  "
                      f"TT {typical:7.2f} ps  ratio {ratio:.4f}")
                print(f"sram_ratio:     SS {slow_points}")
                print(f"sram_ratio:     TT {typical_points}")

    mean = sum(ratios) / len(ratios)
    print(f"sram_ratio: {len(ratios)} arcs, ratio min {min(ratios):.4f} max {max(ratios):.4f} mean {mean:.4f}")
    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as stream:
        stream.write(f"{mean:.4f}\n")
    print(f"sram_ratio: mean ratio {mean:.4f} written to {options.output}")


if __name__ == "__main__":
    main()
