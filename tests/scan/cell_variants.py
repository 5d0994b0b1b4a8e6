#!/usr/bin/env python3
"""LVT and SLVT cell shells over the kit's RVT models"""

import argparse
import glob
import os
import re
import sys


def kit_modules(model_dir):
    modules = {}
    for path in sorted(glob.glob(os.path.join(model_dir, "*.v"))):
        with open(path) as source:
            text = source.read()
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\bendmodule", text, re.S):
            directions = []
            for direction, names in re.findall(r"\b(input|output)\s+([\w\s,]+);", body):
                directions += [(direction, port.strip()) for port in names.split(",") if port.strip()]
            modules.setdefault(name, directions)
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", required=True, help="the kit's cell model folder")
    parser.add_argument("--macros", nargs="*", default=[], help="macro model files")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+\S", source.read(), re.M))
    modules = kit_modules(arguments.models)
    macros = {os.path.splitext(os.path.basename(path))[0] for path in arguments.macros}

    # Wrap each LVT or SLVT master around its RVT twin, which has the same function.
    shells = []
    missing = []
    for master in sorted(masters):
        if master in modules or master in macros:
            continue
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if twin == master or twin not in modules:
            missing.append(master)
            continue
        ports = modules[twin]
        lines = [f"module {master} ({', '.join(port for _, port in ports)});"]
        lines += [f"  {direction} {port};" for direction, port in ports]
        lines.append(f"  {twin} rvt ({', '.join(f'.{port}({port})' for _, port in ports)});")
        lines.append("endmodule\n")
        shells.append("\n".join(lines))
    if missing:
        print(f"cell variants: FAIL no model for {', '.join(missing[:10])}")
        return 1

    with open(arguments.output, "w") as output:
        output.write("// LVT and SLVT shells over the kit's RVT models, written by tests/scan/cell_variants.py\n")
        output.write("`timescale 1ns/10ps\n\n")
        output.write("\n".join(shells))
    print(f"cell variants: {len(masters)} masters in the netlist, {len(shells)} shells written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
