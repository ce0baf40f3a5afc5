#!/usr/bin/env python3
# Scan shift through every chain of a placed netlist, simulated with Verilator
import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LIBERTY = os.path.join(PLATFORM, "lib", "NLDM")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]

DEFAULTS = {
    "tile": {
        "netlist": "build/nce_tile/4_place.v",
        "chains": "build/nce_tile/scan_chains.txt",
    },
    "top": {
        "netlist": "build/nce_top/4_place.odb",
        "chains": "build/nce_top/scan_chains.txt",
        "tile_netlist": "build/nce_tile/4_place.v",
        "tile_chains": "build/nce_tile/scan_chains.txt",
        "lef": ["build/nce_tile/nce_tile.lef",
                os.path.join(PLATFORM, "lef", "fakeram_256x64.lef")],
        "model": ["sim/fakeram_256x64.v"],
    },
}

HELD_HIGH = {"scan_en", "test_mode", "rst_n", "presetn"}
CLOCKS = {"clk", "pclk"}


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


def repository_path(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def chosen_path(given, default):
    return os.path.abspath(given) if given else repository_path(default)


def need_file(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"missing {what}: {path}")
    return path


def run_tool(command, log_path, timeout, what, cwd=None):
    start = time.time()
    with open(log_path, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT,
                                       cwd=cwd, start_new_session=True)
        except OSError as error:
            raise CheckError(f"{what} could not start: {error}")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # the compiler jobs under make would outlive a plain kill
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{what} timed out after {timeout} s (log {log_path})")
    if returncode != 0:
        with open(log_path, errors="replace") as output:
            tail = output.read().splitlines()[-15:]
        raise CheckError(f"{what} exited with {returncode} (log {log_path})\n  "
                         + "\n  ".join(tail))
    return time.time() - start


# Chain list

class Element:
    def __init__(self, instance, pin_in, pin_out, inversions):
        self.instance = instance
        self.pin_in = pin_in
        self.pin_out = pin_out
        self.inversions = inversions
        self.flops = []


class Chain:
    def __init__(self, index, port_in, port_out, cells, inversions):
        self.index = index
        self.port_in = port_in
        self.port_out = port_out
        self.cells = cells
        self.inversions = inversions
        self.elements = []
        self.flops = []
        self.peeks = []


def read_chains(path):
    need_file(path, "chain list")
    chains = []
    header = re.compile(r"^chain (\d+) (\S+) (\S+) (\d+) (\d+)$")
    entry = re.compile(r"^(\d+) (\d+) (\S+) (\S+) (\S+) (\d+)$")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                continue
            match = header.match(line)
            if match:
                index = int(match.group(1))
                if index != len(chains):
                    raise CheckError(f"{path}:{number}: chain {index} out of order")
                chains.append(Chain(index, match.group(2), match.group(3),
                                    int(match.group(4)), int(match.group(5))))
                continue
            match = entry.match(line)
            if not match or not chains:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
            chain = chains[-1]
            index, position = int(match.group(1)), int(match.group(2))
            if index != chain.index or position != len(chain.elements):
                raise CheckError(f"{path}:{number}: entry {index} {position} out of order")
            chain.elements.append(Element(match.group(3), match.group(4), match.group(5),
                                          int(match.group(6))))
    if not chains:
        raise CheckError(f"{path}: no chains")
    for chain in chains:
        if len(chain.elements) != chain.cells:
            raise CheckError(f"{path}: chain {chain.index} lists {len(chain.elements)} "
                             f"cells, header says {chain.cells}")
        total = sum(element.inversions for element in chain.elements)
        if total != chain.inversions:
            raise CheckError(f"{path}: chain {chain.index} entries invert {total} times, "
                             f"header says {chain.inversions}")
    return chains


def port_bit(name, base):
    match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
    if not match:
        raise CheckError(f"chain port {name} is not a bit of {base}")
    return int(match.group(1))


# Netlist

def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_netlist(path):
    need_file(path, "netlist")
    module = None
    ports = {}
    instances = {}
    physical = set()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as stream:
        for line in stream:
            if module is None:
                match = re.match(r"^\s*module\s+(\S+?)\s*\(", line)
                if match:
                    module = match.group(1)
                continue
            match = declaration.match(line)
            if match:
                width = 1
                if match.group(2) is not None:
                    width = abs(int(match.group(2)) - int(match.group(3))) + 1
                ports[match.group(4)] = (match.group(1), width)
                continue
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                instances[match.group(2).lstrip("\\")] = match.group(1)
                if re.search(r"\(\s*\)\s*;", line):
                    physical.add(match.group(1))
    if module is None:
        raise CheckError(f"{path}: no module")
    return module, ports, instances, physical


def sanitize(path, build, name):
    # write_verilog leaves "assign PORT = ;" for a port without a net. Such a
    # line is dropped, so that the port stays undriven as in the database.
    with open(path) as stream:
        text = stream.read()
    empty = re.findall(r"^\s*assign\s+(\S+)\s*=\s*;\s*$", text, flags=re.M)
    if not empty:
        return path
    for port in empty:
        log(f"warning: {name}: port {port} has no net, left undriven")
    text = re.sub(r"^\s*assign\s+\S+\s*=\s*;\s*\n", "", text, flags=re.M)
    copy = os.path.join(build, name + "_sim.v")
    with open(copy, "w") as stream:
        stream.write(text)
    return copy


def netlist_from_database(database, lefs, build, timeout):
    need_file(database, "database")
    lef_folder = os.path.join(PLATFORM, "lef")
    reads = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
    reads += [os.path.join(lef_folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VT_NAMES]
    reads += lefs
    for lef in reads:
        need_file(lef, "LEF")
    netlist = os.path.join(build, "netlist.v")
    script = os.path.join(build, "write_netlist.tcl")
    with open(script, "w") as stream:
        for lef in reads:
            stream.write(f"read_lef {{{lef}}}\n")
        stream.write(f"read_db {{{database}}}\n")
        stream.write(f"write_verilog {{{netlist}}}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    seconds = run_tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                       os.path.join(build, "write_netlist.log"), timeout, "openroad")
    need_file(netlist, "netlist written by openroad")
    log(f"netlist written from {database} in {seconds:.0f} s")
    return netlist


# Cell models

def cell_models(cells, physical, build, timeout):
    suffixes = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
        if match:
            suffixes.add(match.group(1))
    if not os.path.isdir(LIBERTY):
        raise CheckError(f"no kit Liberty folder {LIBERTY}, FLOW_HOME is {FLOW_HOME}")
    libraries = []
    for suffix in sorted(suffixes):
        if suffix not in VT_NAMES:
            raise CheckError(f"no Liberty for cells of flavor {suffix}")
        for group in LIBERTY_GROUPS:
            found = [name for name in os.listdir(LIBERTY)
                     if name.startswith(f"asap7sc7p5t_{group}_{VT_NAMES[suffix]}_TT_nldm_")]
            if not found:
                raise CheckError(f"no TT Liberty for {group} {VT_NAMES[suffix]} in {LIBERTY}")
            libraries.append(os.path.join(LIBERTY, sorted(found)[0]))

    # functions of the Liberty cells
    models = os.path.join(build, "cells.v")
    script = os.path.join(build, "cells.ys")
    with open(script, "w") as stream:
        for library in libraries:
            stream.write(f"read_liberty -ignore_miss_func -ignore_miss_dir {library}\n")
        stream.write(f"write_verilog -noattr {models}\n")
    run_tool(["yosys", "-q", "-s", script], os.path.join(build, "cells.log"), timeout, "yosys")

    # Liberty describes the clock gate by a state table, which read_liberty
    # skips, so the latch is written here.
    with open(models) as stream:
        defined = set(re.findall(r"^module\s+(\S+?)\s*\(", stream.read(), flags=re.M))
    with open(models, "a") as stream:
        for cell in sorted(cells):
            if re.match(r"ICGx\w+_ASAP7_75t_\w+$", cell) and cell not in defined:
                stream.write(f"\nmodule {cell} (GCLK, ENA, SE, CLK);\n"
                             "  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n"
                             "  always @(CLK or ENA or SE)\n    if (!CLK)\n"
                             "      enable = ENA | SE;\n"
                             "  assign GCLK = CLK & enable;\nendmodule\n")
                defined.add(cell)

        # tap and filler cells have no pins
        for cell in sorted(physical - defined):
            stream.write(f"\nmodule {cell} ();\nendmodule\n")
            defined.add(cell)
    return models, defined


# Stimulus

def window_signature(bits, start, length):
    return tuple(bits[start:start + length])


def make_sequences(lengths, cycles, window, seed):
    # Every window of the stimulus that a flop can hold must differ from every
    # other, also inverted, so that any misplaced flop shows.
    for attempt in range(20):
        generator = random.Random(seed + attempt)
        sequences = [[generator.getrandbits(1) for _ in range(cycles)] for _ in lengths]
        seen = set()
        unique = True
        for bits, length in zip(sequences, lengths):
            for offset in range(cycles - window - length, cycles - window):
                signature = window_signature(bits, offset, window)
                inverse = tuple(1 - bit for bit in signature)
                if signature in seen or inverse in seen:
                    unique = False
                    break
                seen.add(signature)
            if not unique:
                break
        if unique:
            return sequences
    raise CheckError("no stimulus with unique windows found")


# Testbench

def write_testbench(path, module, ports, chains, peeks, cycles, peek_from, stimulus):
    width = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    connections = []
    for name, (direction, size) in sorted(ports.items()):
        if direction != "input" or name == "scan_in":
            continue
        value = "1'b1" if name in HELD_HIGH else "1'b0"
        declared = f"[{size - 1}:0] " if size > 1 else ""
        if size > 1:
            value = f"{{{size}{{{value}}}}}"
        lines.append(f"  reg {declared}{name} = {value};")
        connections.append(f".{name}({name})")
    lines.append(f"  reg [{width - 1}:0] scan_in = {width}'b0;")
    lines.append(f"  wire [{ports['scan_out'][1] - 1}:0] scan_out;")
    lines.append(f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer trace;")
    connections += [".scan_in(scan_in)", ".scan_out(scan_out)"]
    lines.append(f"  {module} dut (")
    lines.append("    " + ",\n    ".join(connections))
    lines.append("  );")
    lines.append("")

    for chain in chains:
        references = [f"dut.{path}.QN" for path in peeks[chain.index]]
        lines.append(f"  wire [{len(references) - 1}:0] peek_{chain.index} = {{")
        lines.append("    " + ",\n    ".join(references))
        lines.append("  };")
    lines.append("")

    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{stimulus}\", stimulus);")
    lines.append("    trace = $fopen(\"shift.trace\", \"w\");")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = stimulus[cycle];")
    lines.append("      #2;")
    lines.append("      $fdisplay(trace, \"o %0d %b\", cycle, scan_out);")
    lines.append(f"      if (cycle >= {peek_from}) begin")
    for chain in chains:
        lines.append(f"        $fdisplay(trace, \"p {chain.index} %0d %b\", cycle, peek_{chain.index});")
    lines.append("      end")
    clocks = sorted(CLOCKS & set(ports))
    if not clocks:
        raise CheckError(f"{module} has none of the clocks {sorted(CLOCKS)}")
    lines.append("      #3;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("    end")
    lines.append(f"    $fdisplay(trace, \"done %0d\", {cycles});")
    lines.append("    $fclose(trace);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Checks

def describe_stream(observed, sequence, first, cycles):
    if len(set(observed)) == 1:
        return f"stuck at {observed[0]}"
    for delay in range(0, cycles - 32):
        for flip in (0, 1):
            if all(observed[k - first] == sequence[k - delay] ^ flip
                   for k in range(max(first, delay), cycles)):
                return f"shifts like {delay} flops with {'odd' if flip else 'even'} inversions"
    return "matches no shift of its input"


def check(chains, sequences, trace_path, cycles, peek_from, window, names):
    observed = {chain.index: [] for chain in chains}
    peeked = {chain.index: [] for chain in chains}
    done = False
    with open(trace_path) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "o":
                bits = fields[2][::-1]
                for chain in chains:
                    observed[chain.index].append(bits[chain.out_bit] if chain.out_bit < len(bits) else "x")
            elif fields[0] == "p":
                peeked[int(fields[1])].append(fields[3])
            elif fields[0] == "done":
                done = int(fields[1]) == cycles
    if not done:
        raise CheckError(f"simulation trace {trace_path} is incomplete")

    # where each window of the stimulus sits, to name the place of a misplaced flop
    places = {}
    for chain in chains:
        for position in range(len(chain.flops)):
            signature = window_signature(sequences[chain.index], peek_from - 1 - position, window)
            places[signature] = (chain.index, position, 0)
            places[tuple(1 - bit for bit in signature)] = (chain.index, position, 1)

    flops_by_chain = {chain.index: chain.flops for chain in chains}
    failures = 0
    for chain in chains:
        length = len(chain.flops)
        parity = chain.inversions & 1
        sequence = sequences[chain.index]
        stream = observed[chain.index]
        problems = []

        # unload at scan_out
        if any(bit not in "01" for bit in stream[length:]):
            problems.append("scan_out unknown")
        else:
            values = [int(bit) for bit in stream]
            wrong = [k for k in range(length, cycles) if values[k] != sequence[k - length] ^ parity]
            if wrong:
                diagnosis = describe_stream(values[length:], sequence, length, cycles)
                problems.append(f"scan_out wrong in {len(wrong)} of {cycles - length} cycles, {diagnosis}")

        # load seen inside the flops
        rows = peeked[chain.index]
        misplaced = []
        if len(rows) != window or any(len(row) != len(chain.peeks) for row in rows):
            problems.append("peek trace incomplete")
        else:
            for column, position in enumerate(chain.peeks):
                name, flop_parity = chain.flops[position]
                seen = tuple(int(rows[k][column]) if rows[k][column] in "01" else -1
                             for k in range(window))
                start = peek_from - 1 - position
                expected = tuple(bit ^ flop_parity for bit in window_signature(sequence, start, window))
                if seen != expected:
                    misplaced.append((position, name, places.get(seen)))
        if misplaced:
            problems.append(f"{len(misplaced)} of {len(chain.peeks)} flops seen hold the wrong bits")

        loaded = len(chain.peeks) - len(misplaced)
        verdict = "FAIL" if problems else "PASS"
        log(f"chain {chain.index:2d}  length {length:5d}  inversions {chain.inversions:5d}  "
            f"flops seen right {loaded:5d}/{len(chain.peeks):<5d}  {verdict}")
        for problem in problems:
            log(f"    {problem}")
        for position, name, place in misplaced[:5]:
            if place is None:
                where = "bits of no listed place"
            else:
                index, other, flip = place
                where = f"the bits of chain {index} position {other}"
                if flip != flops_by_chain[index][other][1]:
                    where += " inverted"
            log(f"    position {position} {names(name)}: holds {where}")
        if problems:
            failures += 1
    return failures


# Flow

def expand(chains, tile_chains, tile_instances, top_instances, tile_module):
    for chain in chains:
        parity = 0
        for element in chain.elements:
            if element.pin_in == "SI" and element.pin_out == "QN":
                if element.inversions != 1:
                    raise CheckError(f"chain {chain.index}: flop {element.instance} "
                                     f"listed with {element.inversions} inversions")
                parity ^= 1
                chain.peeks.append(len(chain.flops))
                chain.flops.append((escape(element.instance), parity))
                continue
            if top_instances.get(element.instance) != tile_module or tile_chains is None:
                raise CheckError(f"chain {chain.index}: segment {element.instance} "
                                 f"{element.pin_in} {element.pin_out} is not a known block")
            first = port_bit(element.pin_in, "scan_in")
            last = port_bit(element.pin_out, "scan_out")
            if last < first or last >= len(tile_chains):
                raise CheckError(f"chain {chain.index}: segment {element.instance} "
                                 f"{element.pin_in} to {element.pin_out} is no run of tile chains")
            inversions = 0
            for tile_chain in tile_chains[first:last + 1]:
                for tile_element in tile_chain.elements:
                    if tile_element.pin_in != "SI":
                        raise CheckError(f"tile chain {tile_chain.index} holds a segment")
                    if tile_element.instance not in tile_instances:
                        raise CheckError(f"tile flop {tile_element.instance} not in the tile netlist")
                    parity ^= tile_element.inversions & 1
                    inversions += tile_element.inversions
                    chain.flops.append((escape(element.instance) + "." + escape(tile_element.instance),
                                        parity))
                last = len(chain.flops) - 1
                first_flop = last - len(tile_chain.elements) + 1
                chain.peeks += range(first_flop, last + 1)
            if inversions != element.inversions:
                raise CheckError(f"chain {chain.index}: segment {element.instance} listed with "
                                 f"{element.inversions} inversions, the tile chains give {inversions}")


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a placed netlist")
    parser.add_argument("level", choices=sorted(DEFAULTS))
    parser.add_argument("--netlist", help="netlist (.v) or database (.odb)")
    parser.add_argument("--chains", help="chain list written by scan_stitch")
    parser.add_argument("--tile-netlist", help="tile netlist, for the top")
    parser.add_argument("--tile-chains", help="tile chain list, for the top")
    parser.add_argument("--lef", action="append", help="block LEF for a database (repeatable)")
    parser.add_argument("--model", action="append", help="extra Verilog model (repeatable)")
    parser.add_argument("--build", help="work folder")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--window", type=int, default=48)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    defaults = DEFAULTS[options.level]
    netlist = chosen_path(options.netlist, defaults["netlist"])
    chain_list = chosen_path(options.chains, defaults["chains"])
    build = chosen_path(options.build, os.path.join("build", "scan_shift", options.level))
    threads = max(1, min(4, options.threads))
    os.makedirs(build, exist_ok=True)
    start = time.time()

    chains = read_chains(chain_list)
    if netlist.endswith(".odb"):
        lefs = [os.path.abspath(path) for path in options.lef] if options.lef \
            else [repository_path(path) for path in defaults.get("lef", [])]
        netlist = netlist_from_database(netlist, lefs, build, options.timeout)
    netlist = sanitize(need_file(netlist, "netlist"), build, "netlist")
    module, ports, instances, physical = read_netlist(netlist)
    for port in ("scan_in", "scan_out"):
        if port not in ports:
            raise CheckError(f"{module} has no port {port}")

    sources = [netlist]
    tile_chains = None
    tile_instances = {}
    tile_module = None
    if options.level == "top":
        tile_netlist = chosen_path(options.tile_netlist, defaults["tile_netlist"])
        tile_netlist = sanitize(need_file(tile_netlist, "tile netlist"), build, "tile")
        tile_module, _, tile_instances, tile_physical = read_netlist(tile_netlist)
        physical |= tile_physical
        tile_chains = read_chains(chosen_path(options.tile_chains, defaults["tile_chains"]))
        sources.append(tile_netlist)
    models = [os.path.abspath(path) for path in options.model] if options.model \
        else [repository_path(path) for path in defaults.get("model", [])]
    for path in models:
        need_file(path, "model")

    for chain in chains:
        chain.in_bit = port_bit(chain.port_in, "scan_in")
        chain.out_bit = port_bit(chain.port_out, "scan_out")
        for element in chain.elements:
            if element.instance not in instances:
                raise CheckError(f"chain {chain.index}: {element.instance} not in the netlist")
    expand(chains, tile_chains, tile_instances, instances, tile_module)

    # cell models, then every cell must have one
    cells = set(instances.values()) | set(tile_instances.values())
    provided = set()
    for path in models:
        with open(path) as stream:
            provided |= set(re.findall(r"^\s*module\s+(\w+)", stream.read(), flags=re.M))
    if tile_module:
        provided.add(tile_module)
    library, defined = cell_models(cells - provided, physical - provided, build, options.timeout)
    missing = sorted(cells - provided - defined)
    if missing:
        raise CheckError("no model for " + ", ".join(missing[:10]))
    sources += [library] + models

    # stimulus and testbench
    longest = max(len(chain.flops) for chain in chains)
    cycles = longest + options.margin + options.window
    peek_from = cycles - options.window
    lengths = [len(chain.flops) for chain in chains]
    sequences = make_sequences(lengths, cycles, options.window, options.seed)
    width = ports["scan_in"][1]
    by_bit = {chain.in_bit: sequences[chain.index] for chain in chains}
    stimulus = os.path.join(build, "stimulus.mem")
    with open(stimulus, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(by_bit[bit][cycle]) if bit in by_bit else "0"
                                 for bit in reversed(range(width))) + "\n")
    peeks = {chain.index: [chain.flops[position][0] for position in chain.peeks] for chain in chains}
    testbench = os.path.join(build, "scan_tb.sv")
    write_testbench(testbench, module, ports, chains, peeks, cycles, peek_from, stimulus)

    # build and run
    objects = os.path.join(build, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    # Verilator has two states, so an undriven scan net reads as a constant or
    # random level rather than X. The compare against the stimulus still fails.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-initial", "unique",
               "--top-module", "scan_tb", "--Mdir", objects, "-j", str(threads),
               "-o", "scan_sim", testbench] + sources

    seconds = run_tool(command, os.path.join(build, "verilator.log"), options.timeout, "verilator")
    log(f"verilator build {seconds:.0f} s")
    trace = os.path.join(build, "shift.trace")
    if os.path.exists(trace):
        os.remove(trace)
    seconds = run_tool([os.path.join(objects, "scan_sim"), "+verilator+rand+reset+2",
                        f"+verilator+seed+{options.seed + 1}"],
                       os.path.join(build, "simulation.log"), options.timeout, "simulation",
                       cwd=build)
    log(f"simulation {cycles} cycles {seconds:.0f} s")

    failures = check(chains, sequences, trace, cycles, peek_from, options.window,
                     lambda name: name.replace("\\", "").replace(" ", ""))
    log(f"elapsed {time.time() - start:.0f} s")
    if failures:
        log(f"SCAN SHIFT FAIL: {failures} of {len(chains)} chains of {module}")
        return 1
    log(f"SCAN SHIFT PASS: {len(chains)} chains of {module}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        log(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)
