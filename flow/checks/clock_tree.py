#!/usr/bin/env python3
"""Clock insertion delay and skew of a routed nce_tile or nce_top at SS and FF."""
import argparse
import concurrent.futures
import os
import re
import sys

import session

VIEWS = {"SS": "nce_tile_slow.lib", "FF": "nce_tile_fast.lib"}
CLOCKS = {"tile": ["clk"], "top": ["clk", "pclk"]}
TILE_MASTER = "nce_tile"
PORT_CLOCK = "clk"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CLOCKS))
    parser.add_argument("design", help="routed OpenROAD database of the level")
    parser.add_argument("--spef", action="append", metavar="CORNER=PATH",
                        help="extracted parasitics at each corner (signoff writes them as parasitics/CORNER.spef)")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from placement instead of reading SPEF")
    parser.add_argument("--sdc", help="constraints (default constraints/nce_LEVEL_func.sdc)")
    parser.add_argument("--tile-views", default=os.path.join(session.ROOT, "build", "nce_tile"),
                        help="folder of nce_tile_{slow,fast}.lib, for the top")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(VIEWS))
    parser.add_argument("--max-leaf", type=int, default=100,
                        help="most register clock pins on one net before the tree counts as missing")
    parser.add_argument("--tile-spread", type=float, default=10.0,
                        help="widest spread of the tile clock pins' arrivals at the top, in ps")
    parser.add_argument("--port-skew", type=float, default=35.0,
                        help="farthest a port register's clock arrival may lie from the mean over all registers, in ps")
    parser.add_argument("--out", default=os.path.join(session.ROOT, "build", "checks", "clock_tree"),
                        help="folder of the logs")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    sdc = args.sdc or os.path.join(session.ROOT, "constraints", f"nce_{args.level}_func.sdc")
    spefs = dict(entry.partition("=")[::2] for entry in args.spef or [])
    os.makedirs(args.out, exist_ok=True)
    failures = 0

    sessions = []
    for corner in args.corners:
        missing = [path for path in (args.design, sdc) if not os.path.isfile(path)]
        extra = []
        if args.level == "top":
            extra = [os.path.join(platform, "lib", "NLDM", "fakeram_256x64.lib"),
                     os.path.abspath(os.path.join(args.tile_views, VIEWS[corner]))]
            missing += [path for path in extra if not os.path.isfile(path)]
        spef = ""
        if not args.estimate:
            spef = spefs.get(corner, "")
            if not spef or not os.path.isfile(spef):
                missing.append(spef or f"SPEF at {corner}")
        if missing:
            print(f"FAIL  inputs_{corner}  missing {', '.join(missing)}")
            failures += 1
            continue
        sessions.append({"platform": platform, "corner": corner, "design": os.path.abspath(args.design),
                         "sdc": os.path.abspath(sdc), "spef": os.path.abspath(spef) if spef else "",
                         "extra_libs": " ".join(extra), "max_leaf": args.max_leaf,
                         "tile_master": TILE_MASTER if args.level == "top" else "",
                         "port_clock": PORT_CLOCK if args.level == "top" else "",
                         "tile_spread": args.tile_spread, "port_skew": args.port_skew})

    def run(variables):
        log = os.path.join(args.out, f"{args.level}_{variables['corner']}.log")
        status, lines = session.run("openroad", "clock_tree.tcl", variables, log)
        expected = [f"parasitics_{variables['corner']}"]
        expected += [f"clock_{clock}_{variables['corner']}" for clock in CLOCKS[args.level]]
        if args.level == "top":
            expected += [f"tile_clk_{variables['corner']}", f"port_skew_{PORT_CLOCK}_{variables['corner']}"]
        return status, lines, expected, log

    # One corner per session, two sessions of one thread each.
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for status, lines, expected, log in pool.map(run, sessions):
            failures += session.judge(status, lines, expected, log)
            for line in lines:
                if line.startswith(("tree ", "macro ", "tile ", "note:")):
                    print(line)
    print(f"clock_tree: {args.level} {'FAIL' if failures else 'PASS'}, {failures} failures in {args.design}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
