import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ("R", "L", "SL")
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.M | re.S)
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


def read_kit(kit):
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        text = (kit / name).read_text()
        for match in BLOCK.finditer(text):
            kind, block_name = match.group(1), match.group(2)
            table = modules if kind == "module" else primitives
            table.setdefault(block_name, match.group(0))
    return modules, primitives


def used_cells(netlist):
    names = set()
    for line in open(netlist):
        match = re.match(r"\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", line)
        if match:
            names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--cell", action="append", default=[])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    modules, primitives = read_kit(args.kit)
    wanted = set(args.cell)
    for netlist in args.netlist:
        wanted |= used_cells(netlist)

    missing = []
    out = ["`timescale 1ns/10ps"]
    out.extend(primitives.values())
    for cell in sorted(wanted):
        match = CELL.match(cell)
        model = match and modules.get(match.group(1) + "_ASAP7_75t_R")
        if not model:
            missing.append(cell)
            continue
        # the kit models only the RVT flavour; the other flavours share its function
        renamed = re.sub(r"^(module\s+)\w+", r"\g<1>" + cell, model, count=1)
        out.append("`celldefine\n" + renamed + "\n`endcelldefine")
    if missing:
        sys.exit("no kit model for " + ", ".join(sorted(missing)))
    pathlib.Path(args.output).write_text("\n\n".join(out) + "\n")
    print(f"{len(wanted)} cell models written to {args.output}")


if __name__ == "__main__":
    main()
