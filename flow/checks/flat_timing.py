#!/usr/bin/env python3
"""Flat timing of nce_top with every tile linked as a module, against the top's macro-based timing."""
import argparse
import concurrent.futures
import os
import re
import sys

import session

CORNERS = {"SS": ("slow", "nce_tile_slow.lib"), "FF": ("fast", "nce_tile_fast.lib")}
TILES = 8


def corner_files(entries, default):
    """CORNER=PATH or CORNER:INSTANCE=PATH entries over the defaults."""
    files = dict(default)
    for entry in entries or []:
        key, separator, path = entry.partition("=")
        if not separator:
            sys.exit(f"flat_timing: expected CORNER=PATH, got {entry}")
        files[key] = path
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    signoff = os.path.join(session.ROOT, "build", "signoff")
    parser.add_argument("--top-netlist", default=os.path.join(signoff, "nce_top", "layout", "final.v"))
    parser.add_argument("--tile-netlist", default=os.path.join(signoff, "nce_tile", "layout", "final.v"))
    parser.add_argument("--tile-views", default=os.path.join(session.ROOT, "build", "nce_tile"),
                        help="folder of nce_tile_{slow,fast}.lib")
    parser.add_argument("--top-spef", action="append", metavar="CORNER=PATH",
                        help="the top's SPEF (default: signoff's parasitics/{SS,FF}.spef)")
    parser.add_argument("--tile-spef", action="append", metavar="CORNER[:u_tileN]=PATH",
                        help="the tile's SPEF for every copy, or for one copy")
    parser.add_argument("--no-spef", action="store_true",
                        help="time without parasitics, so the parasitics checks fail")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(CORNERS))
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, one thread each (at most 4)")
    parser.add_argument("--out", default=os.path.join(session.ROOT, "build", "checks", "flat_timing"),
                        help="folder of the logs")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    os.makedirs(args.out, exist_ok=True)
    failures = 0

    def fail(name, text):
        nonlocal failures
        print(f"FAIL  {name:<28} {text}")
        failures += 1

    top_spefs = corner_files(args.top_spef, {
        corner: os.path.join(signoff, "nce_top", "parasitics", f"{corner}.spef") for corner in CORNERS})
    tile_spefs = corner_files(args.tile_spef, {
        corner: os.path.join(signoff, "nce_tile", "parasitics", f"{corner}.spef") for corner in CORNERS})

    # Inputs
    for path in (args.top_netlist, args.tile_netlist):
        if not os.path.isfile(path):
            fail("inputs", f"no netlist {path}")
    sessions = []
    for corner in args.corners:
        top_spef = ""
        tile_pairs = []
        missing = False
        if not args.no_spef:
            wanted = [("", top_spefs.get(corner, ""))]
            for index in range(TILES):
                instance = f"u_tile{index}"
                wanted.append((instance, tile_spefs.get(f"{corner}:{instance}", tile_spefs.get(corner, ""))))
            for instance, path in wanted:
                if not path or not os.path.isfile(path):
                    fail(f"parasitics_{corner}", f"no SPEF for {instance or 'nce_top'}: {path or 'none given'}")
                    missing = True
            top_spef = os.path.abspath(wanted[0][1])
            tile_pairs = [part for instance, path in wanted[1:] for part in (instance, os.path.abspath(path))]
        tile_lib = os.path.join(args.tile_views, CORNERS[corner][1])
        if not os.path.isfile(tile_lib):
            fail("inputs", f"no tile Liberty {tile_lib}")
            missing = True
        if missing:
            continue
        for mode in args.modes:
            for view in ("flat", "macro"):
                sessions.append({
                    "root": session.ROOT, "platform": platform, "view": view, "mode": mode, "corner": corner,
                    "top_netlist": os.path.abspath(args.top_netlist),
                    "tile_netlist": os.path.abspath(args.tile_netlist),
                    "tile_lib": os.path.abspath(tile_lib), "tiles": TILES, "top_spef": top_spef,
                    "tile_spefs": " ".join(tile_pairs) if view == "flat" else "",
                })
    if failures and not sessions:
        sys.exit(1)

    # Sessions
    # Each session holds one corner, since with several loaded the tile's
    # views would all take the slow arcs.
    def run(variables):
        tag = f"{variables['view']}_{variables['mode']}_{variables['corner']}"
        log = os.path.join(args.out, f"{tag}.log")
        status, lines = session.run("sta", "flat_timing.tcl", variables, log)
        expected = [f"link_{tag}", f"parasitics_{tag}"]
        if variables["view"] == "flat":
            expected += [f"setup_{tag}", f"hold_{tag}"]
        return tag, status, lines, expected, log

    figures = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        for tag, status, lines, expected, log in pool.map(run, sessions):
            failures += session.judge(status, lines, expected, log)
            for line in lines:
                found = re.match(r"^figures (\w+) (\w+) (\w+) (\S+) (\S+) (\S+) (\S+)$", line)
                if found:
                    figures[found.groups()[:3]] = [float(value) for value in found.groups()[3:]]

    # Comparison
    print(f"{'mode':<6} {'corner':<6} {'view':<6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  (ps)")
    for mode in args.modes:
        for corner in args.corners:
            for view in ("flat", "macro"):
                values = figures.get((view, mode, corner))
                if values is None:
                    fail(f"figures_{view}_{mode}_{corner}", "not measured")
                    continue
                print(f"{mode:<6} {corner:<6} {view:<6} {values[0]:>10.1f} {values[1]:>12.1f} {values[2]:>10.1f} {values[3]:>12.1f}")
            if ("flat", mode, corner) in figures and ("macro", mode, corner) in figures:
                flat, macro = figures[("flat", mode, corner)], figures[("macro", mode, corner)]
                print(f"{mode:<6} {corner:<6} {'delta':<6} {flat[0] - macro[0]:>10.1f} {flat[1] - macro[1]:>12.1f} "
                      f"{flat[2] - macro[2]:>10.1f} {flat[3] - macro[3]:>12.1f}")
    print(f"flat_timing: {'FAIL' if failures else 'PASS'}, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
