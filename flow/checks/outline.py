#!/usr/bin/env python3
"""Outline, utilization and tile channels of a routed nce_tile or nce_top."""
import argparse
import os
import sys

import session

CHECKS = {
    "tile": ["tile_utilization", "tile_aspect"],
    "top": ["top_aspect", "top_channels", "top_utilization"],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CHECKS))
    parser.add_argument("design", help="OpenROAD database of the level, after routing")
    parser.add_argument("--out", default=os.path.join(session.ROOT, "build", "checks", "outline"),
                        help="folder of the tool's log")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        print(f"FAIL  {args.level}_outline  no database {args.design}")
        sys.exit(1)
    os.makedirs(args.out, exist_ok=True)
    log = os.path.join(args.out, f"{args.level}.log")
    status, lines = session.run("openroad", "outline.tcl",
                                {"level": args.level, "design": os.path.abspath(args.design)}, log)
    for line in lines:
        if line.startswith("channel "):
            print(line)
    failures = session.judge(status, lines, CHECKS[args.level], log)
    print(f"outline: {args.level} {'FAIL' if failures else 'PASS'}, {failures} failures in {args.design}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
