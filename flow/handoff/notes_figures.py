#!/usr/bin/env python3
"""Figures of one layout run that the integration notes quote, for copying into them."""
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLOCKS = {"nce_top": ("clk", "pclk"), "nce_tile": ("clk",)}
ROUTE_LOG = {"nce_top": "logs/5_route.log", "nce_tile": "logs/route.log"}
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
# A pin further than this from its neighbour along the edge starts a new group (um).
GROUP_GAP = 1.0


def fail(path, what):
    sys.exit(f"notes_figures: {path}: {what}")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(path, f"cannot read ({error.strerror})")


def where(path):
    absolute, real = os.path.abspath(path), os.path.realpath(path)
    return absolute if absolute == real else f"{absolute} (-> {real})"


def views(out, level, folder):
    out.append(f"\nViews of {level}: {where(folder)}")
    names = [f"{level}.gds", f"{level}.lef"] + [f"{level}_{c}.lib" for c in CORNERS]
    names += [f"{level}.v", f"{level}_physical.v"] + [f"{level}_{c}.spef" for c in CORNERS]
    names += [f"{level}_{m}.sdc" for m in MODES] + [f"{level}_pins.txt", "manifest.txt"]
    for name in names:
        path = os.path.join(folder, name)
        try:
            status = os.stat(path)
        except OSError as error:
            fail(path, f"missing ({error.strerror})")
        value = status.st_size
        text = f"{value / 1e6:.3g} MB" if value >= 1e6 else f"{value / 1e3:.3g} kB"
        links = f", {status.st_nlink} hard links" if status.st_nlink > 1 else ""
        out.append(f"  {name:24} {text} ({value} bytes{links})")


def supply_pins(out, level, folder):
    path = os.path.join(folder, f"{level}.lef")
    text = read(path)
    outline = re.search(rf"^\s*SIZE ({NUMBER}) BY ({NUMBER}) ;", text, re.M)
    if not outline:
        fail(path, "no SIZE line")
    out.append(f"\nOutline and supply pins of {level}: {where(path)}")
    out.append(f"  outline {outline.group(1)} x {outline.group(2)} um")
    supplies = [(net, body) for net, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\b", text, re.M | re.S)
                if re.search(r"USE (POWER|GROUND) ;", body)]
    if not supplies:
        fail(path, "no pin with USE POWER or USE GROUND")
    for net, body in supplies:
        straps, layer = {}, None
        for line in body.splitlines():
            if line.split()[:1] == ["LAYER"]:
                layer = line.split()[1]
            elif line.split()[:1] == ["RECT"]:
                corners = re.fullmatch(rf"\s*RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;\s*", line)
                if not corners or not layer:
                    fail(path, f"pin {net}: cannot read '{line.strip()}'")
                x1, y1, x2, y2 = map(float, corners.groups())
                vertical = y2 - y1 > x2 - x1
                across, along = ((x1, x2), (y1, y2)) if vertical else ((y1, y2), (x1, x2))
                key = (layer, "x" if vertical else "y", round(across[1] - across[0], 4))
                straps.setdefault(key, []).append((sum(across) / 2, along))
        if not straps:
            fail(path, f"pin {net} has no RECT")
        for (layer, axis, width), shapes in sorted(straps.items()):
            centres = sorted(centre for centre, _ in shapes)
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])}) or [0]
            step = f"{steps[0]:g}" if len(steps) == 1 else f"{steps[0]:g} to {steps[-1]:g}"
            spans = {span for _, span in shapes}
            reach = f"{min(a for a, _ in spans):g} to {max(b for _, b in spans):g}"
            reach += f" ({len(spans)} lengths)" if len(spans) > 1 else ""
            out.append(f"  {net} {layer}: {len(shapes)} straps {width:g} um wide, centres {axis} {centres[0]:g} "
                       f"to {centres[-1]:g} step {step}, {'y' if axis == 'x' else 'x'} {reach}")


def bus_names(names):
    buses = {}
    for name in names:
        bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
        buses.setdefault(bit.group(1) if bit else name, []).append(int(bit.group(2)) if bit else None)
    parts = []
    for base, bits in sorted(buses.items()):
        if bits == [None]:
            parts.append(base)
        elif sorted(bits) == list(range(min(bits), max(bits) + 1)) and len(bits) > 2:
            parts.append(f"{base}[{max(bits)}:{min(bits)}]")
        else:
            parts.append(f"{base}[{','.join(map(str, sorted(bits)))}]")
    return ", ".join(parts)


def pins(out, level, folder, groups):
    path = os.path.join(folder, f"{level}_pins.txt")
    edges = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if line.startswith("#") or line.split()[:2] == ["pin", "dir"]:
            continue
        pin = re.fullmatch(rf"(\S+)\s+(input|output|inout)\s+(\S+)\s+({NUMBER})\s+({NUMBER})\s+(north|south|east|west)",
                           line.strip())
        if not pin:
            fail(path, f"line {number}: cannot read '{line}'")
        name, _, layer, x, y, edge = pin.groups()
        edges.setdefault(edge, []).append((float(x if edge in ("north", "south") else y), layer, name))
    if not edges:
        fail(path, "no pins")
    out.append(f"\nSignal pins of {level}, centres in um from the lower left corner: {where(path)}")
    for edge, placed in sorted(edges.items()):
        placed.sort()
        axis = "x" if edge in ("north", "south") else "y"
        layers = ", ".join(sorted({layer for _, layer, _ in placed}))
        out.append(f"  {edge}: {len(placed)} pins on {layers}, {axis} {placed[0][0]:.3f} to {placed[-1][0]:.3f}")
        if not groups:
            continue
        clusters = [[placed[0]]]
        for pin in placed[1:]:
            if pin[0] - clusters[-1][-1][0] > GROUP_GAP:
                clusters.append([])
            clusters[-1].append(pin)
        for cluster in clusters:
            at = [along for along, _, _ in cluster]
            steps = [round(b - a, 3) for a, b in zip(at, at[1:])] or [0]
            pitch = f"pitch {(at[-1] - at[0]) / (len(at) - 1):.3f}" if len(at) > 1 else ""
            if min(steps) != max(steps):
                pitch += f" ({min(steps):.3f} to {max(steps):.3f})"
            reach = f"{axis} {at[0]:.3f}" + (f" to {at[-1]:.3f}" if len(at) > 1 else "")
            layers = ", ".join(sorted({layer for _, layer, _ in cluster}))
            out.append(f"    {layers:7} {pitch:28} {reach:22} {len(at):3} pin{'s' if len(at) > 1 else ''}: "
                       f"{bus_names(name for _, _, name in cluster)}")
    for clock in CLOCKS[level]:
        at = [f"{edge} {layer} {along:.3f}" for edge, placed in edges.items() for along, layer, name in placed
              if name == clock]
        if not at:
            fail(path, f"no pin {clock}")
        out.append(f"  {clock} at {', '.join(at)}")


def liberty_tree(level, folder, corner, clock):
    path = os.path.join(folder, f"{level}_{corner}.lib")
    text = read(path)
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        fail(path, 'time_unit is not "1ps"')
    start = text.find(f'pin("{clock}")')
    if start < 0:
        fail(path, f'no pin("{clock}")')
    following = text.find("pin(", start + 1)
    body = text[start:following if following > 0 else len(text)]
    values = []
    for kind in ("min", "max"):
        found = re.search(rf'timing_type\s*:\s*{kind}_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{{\s*'
                          rf'values\("({NUMBER})"\)', body)
        if not found:
            fail(path, f"pin {clock} has no rising {kind}_clock_tree_path")
        values.append(float(found.group(1)))
    return values


def clock_table(out, level, folder):
    path = os.path.join(folder, f"{level}_func.sdc")
    found = {}
    for comment in re.findall(r"(?:^#.*\n)+", read(path), re.M):
        paragraph = " ".join(line.lstrip("# ") for line in comment.splitlines())
        budget = re.search(r"Budgets on (\w+) count from the clock at (\S+), the register nearest the mean "
                           r"arrival of \w+ at the (\d+) registers\. The arrival there, the mean and the "
                           r"range, in ps: (.*)$", paragraph)
        if not budget:
            continue
        pattern = rf"(SS|TT|FF) ({NUMBER}), ({NUMBER}), ({NUMBER}) to ({NUMBER})"
        corners = re.findall(pattern, budget.group(4))
        leftover = re.sub(pattern, "", budget.group(4)).strip(" ;.")
        if leftover or [c[0] for c in corners] != list(CORNERS):
            fail(path, f"cannot read the arrivals of {budget.group(1)}: '{budget.group(4)}'")
        found[budget.group(1)] = (budget.group(2), budget.group(3), {c[0]: c[1:] for c in corners})

    out.append(f"\nClock arrival at the registers in mode func (ps), from {where(path)},")
    out.append("  and rising min / max_clock_tree_path of the clock pin in the timing views")
    for clock in CLOCKS[level]:
        if clock not in found:
            fail(path, f"no comment with the register arrivals of {clock}")
        reference, registers, corners = found[clock]
        out.append(f"  {level} {clock}: {registers} registers, reference {reference}")
        for corner in CORNERS:
            arrival, mean, low, high = corners[corner]
            smallest, largest = liberty_tree(level, folder, corner, clock)
            out.append(f"    {corner}  mean {mean:>6}  range {low} to {high}  reference {arrival}  "
                       f"Liberty {smallest:.1f} / {largest:.1f}")


def signoff(out, level, path):
    try:
        report = json.loads(read(path))
        figures, checks = report["figures"], report["checks"]
        out.append(f"\nSign-off of {level}: {where(path)}")
        out.append(f"  verdict {report['verdict']}, checks not run: {', '.join(report['not_run']) or 'none'}")

        wanted = ["die_width_um", "die_height_um", "placed_cells", "registers", "power_mw", "ir_drop_pct",
                  "ir_drop_mv", "port_skew_ns", "clock_latency_ns", "clock_skew_ns", "clock_slew_ps"]
        wanted += [key for key in figures if key.endswith("_power_mw")]
        wanted += [f"{kind}_slack_{mode}_{corner}_ns" for mode in MODES for corner in CORNERS
                   for kind in ("setup", "hold")]
        wanted += [f"clock_arrival_{clock}_func_{corner}_ns" for clock in CLOCKS[level] for corner in CORNERS]
        if level == "nce_top":
            wanted += ["bench_rb_interval_cycles", "bench_rb_latency_cycles"]
        for key in wanted:
            if key not in figures:
                fail(path, f"figures has no '{key}'")
            value = figures[key]
            if not isinstance(value, (int, float)):
                fail(path, f"figures/{key} is not a number: {value!r}")
            in_ps = f"  ({value * 1000:.1f} ps)" if key.endswith("_ns") else ""
            out.append(f"  {key:32} {value:.6g}{in_ps}")

        for name in ("power", "ir", "clocks"):
            if not checks[name]["items"]:
                fail(path, f"check {name} has no items")
            out.append(f"  check {name}: {checks[name]['status']}")
            for item in checks[name]["items"]:
                if name != "clocks" or item["name"].startswith("port_skew/"):
                    out.append(f"    {item['name']}: {item['text']}")
            out.extend(f"    note: {note}" for note in checks[name]["notes"])
        for name, check in checks.items():
            if check["status"] not in ("pass", "n/a"):
                out.append(f"  check {name}: {check['status']}")
                out.extend(f"    {item['status']} {item['name']}: {item['text']}" for item in check["items"]
                           if item["status"] != "pass")
    except json.JSONDecodeError as error:
        fail(path, f"not JSON ({error})")
    except KeyError as error:
        fail(path, f"no field {error}")
    except TypeError as error:
        fail(path, f"unexpected structure ({error})")


def wire(out, level, build):
    path = os.path.join(build, ROUTE_LOG[level])
    blocks = [[]]
    for line in read(path).splitlines():
        if not line.startswith("Total wire length on LAYER"):
            if blocks[-1]:
                blocks.append([])
            continue
        layer = re.fullmatch(rf"Total wire length on LAYER (\S+) = ({NUMBER}) um\.", line.strip())
        if not layer:
            fail(path, f"cannot read '{line}'")
        blocks[-1].append(f"{layer.group(1)} {float(layer.group(2)):,.0f}")
    layers = [block for block in blocks if block]
    if not layers:
        fail(path, "no 'Total wire length on LAYER' lines")
    out.append(f"\nRouted wire of {level}, last report in the log (um): {where(path)}")
    out.append("  " + ", ".join(layers[-1]))


def chains(out, level, build):
    path = os.path.join(build, "scan_chains.txt")
    text = read(path)
    if not text.startswith("# chain INDEX INPUT OUTPUT CELLS INVERSIONS"):
        fail(path, "the first line does not name the columns INDEX INPUT OUTPUT CELLS INVERSIONS")
    heads, tiles = [], {}
    for number, line in enumerate(text.splitlines(), 1):
        head = re.fullmatch(r"chain (\d+) (\S+) (\S+) (\d+) (\d+)", line.strip())
        cell = re.fullmatch(r"(\d+) \d+ (\S+) (\S+) (\S+) \d+", line.strip())
        if head:
            heads.append(head.groups())
        elif cell and cell.group(3) != "SI":
            tiles.setdefault(cell.group(1), []).append(f"{cell.group(2)} {cell.group(3)} to {cell.group(4)}")
        elif not cell and not line.startswith("#"):
            fail(path, f"line {number}: cannot read '{line}'")
    if not heads:
        fail(path, "no chains")
    out.append(f"\nScan chains of {level}, every scan cell inverting once: {where(path)}")
    for index, first, last, cells, inversions in heads:
        through = f", through {'; '.join(tiles[index])}" if index in tiles else ""
        out.append(f"  chain {index:>2} {first} to {last}: {cells} cells, {inversions} inversions{through}")


def chest(out, build):
    netlist = os.path.join(build, "final.v")
    script = ROOT / "flow/checks/chest_bus.py"
    try:
        run = subprocess.run([sys.executable, str(script), netlist], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail(netlist, "chest_bus.py took over 600 s")
    lines = run.stdout.strip().splitlines()
    if not lines or not re.match(r"(PASS|FAIL)  chest_bus  \d+ of \d+ bits", lines[-1]):
        fail(netlist, f"chest_bus.py gave no verdict (exit {run.returncode}): {run.stdout} {run.stderr}".strip())
    out.append(f"\nChannel-estimate bus, flow/checks/chest_bus.py on {where(netlist)}")
    out.extend(f"  {line}" for line in lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-handoff", default=ROOT / "build/handoff/nce_top")
    parser.add_argument("--tile-handoff", default=ROOT / "build/handoff/nce_tile")
    parser.add_argument("--top-build", default=ROOT / "build/nce_top")
    parser.add_argument("--tile-build", default=ROOT / "build/nce_tile")
    parser.add_argument("--top-report", default=ROOT / "build/signoff/nce_top/report.json")
    parser.add_argument("--tile-report", default=ROOT / "build/signoff/nce_tile/report.json")
    args = parser.parse_args()

    # Collect everything before printing, so that a failure leaves no partial list behind.
    out = []
    for level, handoff in (("nce_top", args.top_handoff), ("nce_tile", args.tile_handoff)):
        views(out, level, handoff)
        supply_pins(out, level, handoff)
        pins(out, level, handoff, groups=level == "nce_top")
        clock_table(out, level, handoff)
    signoff(out, "nce_top", args.top_report)
    signoff(out, "nce_tile", args.tile_report)
    for level, build in (("nce_top", args.top_build), ("nce_tile", args.tile_build)):
        wire(out, level, build)
        chains(out, level, build)
    chest(out, args.top_build)
    print("\n".join(out).lstrip("\n"))


if __name__ == "__main__":
    main()
