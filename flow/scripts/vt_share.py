#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or database; fails above a limit."""
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


def masters_in_netlist(path):
    """Leaf cells of the top module, with kept modules expanded by their instance count."""
    declaration = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
    instance = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign"}
    with open(path) as netlist:
        text = netlist.read()

    contents = {}
    for body in text.split("endmodule"):
        found = declaration.search(body)
        if found:
            kinds = [kind for kind, _ in instance.findall(body[found.end():]) if kind not in keywords]
            contents[found.group(1)] = kinds
    used = {kind for kinds in contents.values() for kind in kinds}
    tops = [name for name in contents if name not in used]
    if len(tops) != 1:
        sys.exit(f"vt_share: expected one top module in {path}, found {tops}")

    masters = []
    stack = [tops[0]]
    while stack:
        for kind in contents[stack.pop()]:
            if kind in contents:
                stack.append(kind)
            else:
                masters.append(kind)
    return masters


def masters_in_database(path):
    script = (
        f"read_db {{{os.path.abspath(path)}}}\n"
        "foreach inst [[ord::get_db_block] getInsts] { puts \"master [[$inst getMaster] getName]\" }\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", handle.name],
                                capture_output=True, text=True, check=True)
    finally:
        os.unlink(handle.name)
    return re.findall(r"^master (\S+)$", result.stdout, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("--max", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    if args.design.endswith(".odb"):
        masters = masters_in_database(args.design)
    else:
        masters = masters_in_netlist(args.design)

    counts = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        counts[match.group(1) if match else "other"] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: no ASAP7 cells found in {args.design}")

    share = 100.0 * counts["SL"] / total
    flavours = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    print(f"vt_share: {total} cells ({flavours}), SLVT {share:.1f}%, limit {args.max:.0f}%")
    if share > args.max:
        sys.exit(f"vt_share: SLVT share {share:.1f}% is above {args.max:.0f}%")


if __name__ == "__main__":
    main()
