#!/usr/bin/env python3
"""Scan shift simulation of a final netlist, the save agent's or the top's."""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
AGENT = "cse_agent"
LEVELS = {
    "cse_agent": {"netlist": "build/cse_agent/results/asap7/cse_agent/{variant}/6_final.v",
                  "out": "build/cse_agent/scan_sim", "chains": 4, "clock": "clk"},
    "sorotin_cse": {"netlist": "build/sorotin_cse/results/asap7/sorotin_cse/base/6_final.v",
                    "out": "build/sorotin_cse/scan_sim", "chains": 36, "clock": "test_clk"},
}
AGENT_NETLIST = "build/cse_agent/views/cse_agent.v"
AGENT_CHAINS = 4
TOP_OWN_CHAINS = range(32, 36)
HELD_HIGH = ("test_mode", "scan_en", "rst_n", "rst_ref_n")
PERIOD_NS = 10
# Every compared bit has passed through every flop of its chain, so a few
# hundred random bits beyond the longest chain show any broken or crossed link.
COMPARE_BITS = 256
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
TIMEOUT_S = 3600

# The clock gate's Liberty is a statetable, which read_liberty leaves out
CLOCK_GATE_MODEL = """
module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

# The staging bank is not on a chain; a plain memory keeps its outputs known
BANK_MODEL = """
module fakeram_256x64(clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input clk;
  input ce_in;
  input we_in;
  input [7:0] addr_in;
  input [63:0] wd_in;
  output reg [63:0] rd_out;
  reg [63:0] memory [0:255];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= #1 memory[addr_in];
    end
endmodule
"""

# The PLL output is deselected at both roots while test_mode is high
PLL_MODEL = """
module cse_pll(clk_ref, pll_en, pll_mult, clk_out, lock);
  input clk_ref;
  input pll_en;
  input [6:0] pll_mult;
  output clk_out;
  output lock;
  assign clk_out = 1'b0;
  assign lock = 1'b0;
endmodule
"""
PLL_PORTS = {"clk_ref": "input", "pll_en": "input", "pll_mult": "input", "clk_out": "output", "lock": "output"}
PLL_WIDTHS = {"pll_mult": 7}


def log(message):
    print(message, flush=True)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def expand(pin, value, widths):
    """Pin bits and their nets for one connection: a net, a part-select or a concatenation."""
    value = value.strip()
    if value.startswith("{"):
        nets = [clean(part) for part in value[1:-1].split(",")]
        return {f"{pin}[{len(nets) - 1 - index}]": net for index, net in enumerate(nets)}
    net = clean(value)
    ranged = re.match(r"^(\S+)\[(\d+):(\d+)\]$", net)
    if ranged:
        base, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        return {f"{pin}[{bit - low}]": f"{base}[{bit}]" for bit in range(low, high + 1)}
    if pin in widths and widths[pin] > 1 and not net.endswith("]"):
        return {f"{pin}[{bit}]": f"{net}[{bit}]" for bit in range(widths[pin])}
    return {pin: net}


def read_netlist(path, module, cell_widths):
    """Ports, and instances as (cell, name, {pin bit: net}) of one module."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+" + re.escape(module) + r"\s*\(", text, re.M)
    if not start:
        raise RuntimeError(f"no module {module} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width.strip(), clean(name)))
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in pattern.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        widths = cell_widths.get(cell, {})
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*|[^()]*?)\s*\)", connections):
            if value.strip():
                pins.update(expand(pin, value, widths))
        instances.append((cell, clean(name), pins))
    assigns = [(clean(a), clean(b)) for a, b in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M)]
    return ports, instances, assigns


def port_bits(ports):
    """Port widths and each port bit's direction."""
    widths = {}
    directions = {}
    for direction, width, name in ports:
        ranged = re.match(r"\[(\d+):(\d+)\]", width)
        if ranged:
            high, low = int(ranged.group(1)), int(ranged.group(2))
            widths[name] = high - low + 1
            for bit in range(low, high + 1):
                directions[f"{name}[{bit}]"] = direction
        else:
            widths[name] = 1
            directions[name] = direction
    return widths, directions


def build_models(cells, bare, out_dir):
    """Verilog models of the kit cells that the netlist uses, from the typical Liberty."""
    libraries = []
    for group in LIB_GROUPS:
        for vt in ("LVT", "RVT", "SLVT"):
            libraries += sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
    if not libraries:
        raise RuntimeError(f"no Liberty under {LIB_DIR}")
    plain = []
    for library in libraries:
        if library.endswith(".gz"):
            target = os.path.join(out_dir, os.path.basename(library)[:-3])
            if not os.path.exists(target):
                subprocess.run(f"zcat '{library}' > '{target}'", shell=True, check=True)
            library = target
        plain.append(library)
    raw = os.path.join(out_dir, "cells_raw.v")
    script = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {library};" for library in plain)
    log(f"  yosys: {len(plain)} Liberty files to cell models")
    subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {raw}"], check=True,
                   env=dict(os.environ, TMPDIR="/tmp"), timeout=600)
    with open(raw) as handle:
        text = handle.read()

    # Delay every register output by one time unit, so that a clock edge passed
    # down the tree's zero-delay buffers never sees the data of the same edge
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if index > 0 and re.match(r"\s*always @\((pos|neg)edge", lines[index - 1]):
            lines[index] = re.sub(r"<=\s*", "<= #1 ", line, count=1)
    modules = {}
    for block in re.findall(r"^module .*?^endmodule\n", "\n".join(lines) + "\n", re.M | re.S):
        name = re.match(r"module\s+(\S+?)\s*\(", block).group(1)
        modules[name] = block
    models = []
    for cell in sorted(cells):
        if cell.startswith("ICG"):
            models.append(CLOCK_GATE_MODEL.format(name=cell))
        elif cell == "fakeram_256x64":
            models.append(BANK_MODEL)
        elif cell == "cse_pll":
            models.append(PLL_MODEL)
        elif cell in modules:
            models.append(modules[cell])
        elif cell in bare:
            models.append(f"module {cell}();\nendmodule\n")
        else:
            raise RuntimeError(f"no model for cell {cell}")
    path = os.path.join(out_dir, "cells.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + "\n".join(models))
    directions = {}
    for cell in cells:
        if cell in modules:
            directions[cell] = dict((pin, kind) for kind, pin in
                                    re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+);", modules[cell], re.M))
    directions["fakeram_256x64"] = {"clk": "input", "rd_out": "output"}
    directions["cse_pll"] = dict(PLL_PORTS)
    for cell in cells:
        if cell.startswith("ICG"):
            directions[cell] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
    return path, directions


def trace_chains(instances, directions, assigns, chain_count, agent_chains=None):
    """Follow each chain from scan_in through buffers, inverters, scan flops and
    the partitions' own chains (given as {chain: (length, parity)})."""
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "input":
                loads.setdefault(net, []).append((cell, name, pin))
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(right, []).append(left)
    outputs = {name: pins for cell, name, pins in instances}
    results = []
    problems = []
    for chain in range(chain_count):
        source = f"scan_in[{chain}]"
        target = f"scan_out[{chain}]"
        segments = []
        length = 0
        inversions = 0
        net = source
        visited = set()
        ended = False
        while not ended:
            # Collect scan inputs and the port reached from this net through buffers
            found = []
            reached_port = False
            frontier = [(net, 0)]
            while frontier:
                current, inverted = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == target:
                    reached_port = True
                    port_inverted = inverted
                for alias in aliases.get(current, []):
                    frontier.append((alias, inverted))
                for cell, name, pin in loads.get(current, []):
                    if SCAN_FLOP.match(cell) and pin == "SI":
                        found.append((name, None, inverted))
                    elif cell == AGENT and agent_chains is not None and pin.startswith("scan_in["):
                        found.append((name, int(pin[8:-1]), inverted))
                    elif BUFFER.match(cell) or INVERTER.match(cell):
                        step = 1 if INVERTER.match(cell) else 0
                        frontier.append((outputs[name].get("Y"), inverted + step))
            if reached_port and not found:
                inversions += port_inverted
                ended = True
            elif len(found) == 1:
                name, bit, inverted = found[0]
                segments.append((name, bit))
                if bit is None:
                    length += 1
                    inversions += inverted + (1 if "QN" in outputs[name] else 0)
                    net = outputs[name].get("QN") or outputs[name].get("Q")
                else:
                    agent_length, agent_parity = agent_chains[bit]
                    length += agent_length
                    inversions += inverted + agent_parity
                    net = outputs[name].get(f"scan_out[{bit}]")
                if net is None:
                    problems.append(f"chain {chain}: {name} has no scan output net")
                    break
            else:
                last = segments[-1][0] if segments else source
                what = "no scan input and no scan_out" if not found else f"{len(found)} scan inputs"
                problems.append(f"chain {chain}: breaks after {last} ({what} on its net)")
                break
        results.append({"segments": segments, "length": length, "parity": inversions % 2, "complete": ended})
    return results, problems


def check_agent(agent, directions, failures):
    """Trace the partition's own chains, for use as single steps of the top's."""
    ports, instances, assigns = agent
    flops = [name for cell, name, pins in instances if SCAN_FLOP.match(cell)]
    traced, problems = trace_chains(instances, directions, assigns, AGENT_CHAINS)
    for problem in problems:
        failures.append(f"partition {problem}")
        log(f"  FAIL {failures[-1]}")
    on_chain = set()
    for chain, result in enumerate(traced):
        log(f"  partition chain {chain}: {result['length']} flops, "
            f"{'inverting' if result['parity'] else 'non-inverting'}")
        on_chain.update(name for name, bit in result["segments"])
    if len(on_chain) != len(flops):
        failures.append(f"partition: {len(flops) - len(on_chain)} of {len(flops)} scan flops on no chain")
        log(f"  FAIL {failures[-1]}")
    chains = {chain: (result["length"], result["parity"]) for chain, result in enumerate(traced)}
    return chains, len(flops)


def write_agent_model(path, ports, chains):
    """A partition that holds only its scan chains, as shift registers of the
    traced lengths and polarities, with every other output low."""
    lines = ["`timescale 1ns/1ps", f"module {AGENT}(" + ", ".join(name for direction, width, name in ports) + ");"]
    for direction, width, name in ports:
        lines.append("  " + " ".join(part for part in (direction, width, name) if part) + ";")
    for chain, (length, parity) in sorted(chains.items()):
        lines.append(f"  reg [{max(length, 1) - 1}:0] chain{chain};")
        lines.append("  always @(posedge clk)")
        lines.append("    if (scan_en)")
        lines.append(f"      chain{chain} <= #1 {{chain{chain}, scan_in[{chain}]}};")
        lines.append(f"  assign scan_out[{chain}] = chain{chain}[{max(length, 1) - 1}] ^ 1'b{parity};")
    for direction, width, name in ports:
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = 0;")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_bench(path, top, clock, ports, lengths, parities, patterns):
    cycles = len(patterns[0])
    chain_count = len(lengths)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for direction, width, name in ports:
        if direction == "input":
            lines.append(f"  reg {width} {name}_drive;")
        else:
            lines.append(f"  wire {width} {name}_seen;")
    lines.append("  integer cycle;")
    lines.append("  integer errors [0:%d];" % (chain_count - 1))
    lines.append("  integer compared [0:%d];" % (chain_count - 1))
    for chain, pattern in enumerate(patterns):
        value = int("".join(str(bit) for bit in reversed(pattern)), 2)
        lines.append(f"  reg [{cycles - 1}:0] pattern{chain} = {cycles}'h{value:x};")
    for direction, width, name in ports:
        connections.append(f"    .{name}({name}_drive)" if direction == "input" else f"    .{name}({name}_seen)")
    lines.append(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append(f"  always #{PERIOD_NS / 2} {clock}_drive = ~{clock}_drive;")
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction == "input" and name != clock:
            lines.append(f"    {name}_drive = {1 if name in HELD_HIGH else 0};")
    lines.append(f"    {clock}_drive = 0;")
    for chain in range(chain_count):
        lines.append(f"    errors[{chain}] = 0;")
        lines.append(f"    compared[{chain}] = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for chain in range(chain_count):
        lines.append(f"      scan_in_drive[{chain}] = pattern{chain}[cycle];")
    lines.append(f"      @(posedge {clock}_drive);")
    lines.append(f"      #{PERIOD_NS / 4};")
    for chain, (length, parity) in enumerate(zip(lengths, parities)):
        lines.append(f"      if (cycle >= {length - 1}) begin")
        lines.append(f"        compared[{chain}] = compared[{chain}] + 1;")
        lines.append(f"        if (scan_out_seen[{chain}] !== (pattern{chain}[cycle - {length - 1}] ^ 1'b{parity})) begin")
        lines.append(f"          if (errors[{chain}] < 5)")
        lines.append(f"            $display(\"chain {chain} cycle %0d: scan_out %b, expected %b\", cycle, "
                     f"scan_out_seen[{chain}], pattern{chain}[cycle - {length - 1}] ^ 1'b{parity});")
        lines.append(f"          errors[{chain}] = errors[{chain}] + 1;")
        lines.append("        end")
        lines.append("      end")
    lines.append("      if (cycle % 500 == 0)")
    lines.append(f"        $display(\"shift cycle %0d of {cycles}\", cycle);")
    lines.append("    end")
    for chain in range(chain_count):
        lines.append(f"    $display(\"chain {chain}: {lengths[chain]} flops, %0d bits compared, %0d wrong\", "
                     f"compared[{chain}], errors[{chain}]);")
    condition = " || ".join(f"errors[{chain}] != 0 || compared[{chain}] == 0" for chain in range(chain_count))
    lines.append(f"    if ({condition})")
    lines.append("      $display(\"SHIFT FAIL\");")
    lines.append("    else")
    lines.append("      $display(\"SHIFT PASS\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), default=AGENT)
    parser.add_argument("--netlist", help="netlist of the level (default: its final netlist)")
    parser.add_argument("--agent-netlist", default=os.path.join(ROOT, AGENT_NETLIST),
                        help="the partition's netlist, for the top")
    parser.add_argument("--partitions", choices=("netlist", "model"), default="netlist",
                        help="simulate the top's partitions as their netlist, or as models of their traced "
                             "chains (much faster; the partition's own run covers the inside of its chains)")
    parser.add_argument("--variant", help="the partition's flow variant, for --level cse_agent (default: eco)")
    parser.add_argument("--out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    level = LEVELS[args.level]
    top = args.level
    if args.variant and top != AGENT:
        parser.error("--variant applies to the partition; the top reads it from --agent-netlist")
    netlist = args.netlist or os.path.join(ROOT, level["netlist"].format(variant=args.variant or "eco"))
    out_dir = args.out or os.path.join(ROOT, level["out"])
    chain_count = level["chains"]
    clock = level["clock"]
    failures = []
    started = time.time()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"SCAN SHIFT FAIL: {tool} not found")
            return 1
    sources = [netlist] + ([args.agent_netlist] if top != AGENT else [])
    for source in sources:
        if not os.path.isfile(source):
            print(f"SCAN SHIFT FAIL: {source} not found")
            return 1
    os.makedirs(out_dir, exist_ok=True)

    # Read the netlists
    cell_widths = {}
    agent = None
    if top != AGENT:
        log(f"Reading the partition netlist {args.agent_netlist}")
        agent = read_netlist(args.agent_netlist, AGENT, {})
        agent_widths, agent_directions = port_bits(agent[0])
        cell_widths = {AGENT: agent_widths, "cse_pll": PLL_WIDTHS}
    log(f"Reading {netlist}")
    ports, instances, assigns = read_netlist(netlist, top, cell_widths)
    everything = instances + (agent[1] if agent else [])
    flops = [name for cell, name, pins in instances if SCAN_FLOP.match(cell)]
    agents = sorted(name for cell, name, pins in instances if cell == AGENT)
    log(f"  {len(instances)} instances, {len(flops)} scan flops, {len(agents)} partitions, "
        f"{len(ports)} port declarations")
    port_names = {name for direction, width, name in ports}
    for needed in (clock, "test_mode", "scan_en", "scan_in", "scan_out", "rst_n"):
        if needed not in port_names:
            print(f"SCAN SHIFT FAIL: no port {needed}")
            return 1
    if not flops:
        print("SCAN SHIFT FAIL: no scan flop in the netlist")
        return 1

    # Build the cell models
    log("Building cell models")
    cells = {cell for cell, name, pins in everything} - {AGENT}
    wired = {cell for cell, name, pins in everything if pins}
    model_path, directions = build_models(cells, cells - wired, out_dir)

    # Trace the partition's chains first, since the top's pass through them
    agent_chains = None
    agent_flops = 0
    if agent:
        log("Tracing the partition's chains")
        agent_chains, agent_flops = check_agent(agent, directions, failures)
        directions[AGENT] = agent_directions
        if args.partitions == "model":
            model = os.path.join(out_dir, "cse_agent_chains.v")
            write_agent_model(model, agent[0], agent_chains)
            sources = [netlist, model]
            log(f"  partitions simulated as models of their chains ({model})")

    # Trace the chains
    log("Tracing chains")
    traced, problems = trace_chains(instances, directions, assigns, chain_count, agent_chains)
    for problem in problems:
        log(f"  FAIL {problem}")
        failures.append(problem)
    on_chain = {}
    for chain, result in enumerate(traced):
        kind = "inverting" if result["parity"] else "non-inverting"
        log(f"  chain {chain}: {result['length']} flops in {len(result['segments'])} steps, {kind}")
        for segment in result["segments"]:
            on_chain.setdefault(segment, []).append(chain)
    if top == AGENT:
        expected = [(chain + 1) * len(flops) // chain_count - chain * len(flops) // chain_count
                    for chain in range(chain_count)]
        for chain, result in enumerate(traced):
            if result["complete"] and result["length"] != expected[chain]:
                failures.append(f"chain {chain} holds {result['length']} flops, expected {expected[chain]}")
                log(f"  FAIL {failures[-1]}")
    else:
        # Chains 0 to 31 are exactly their partition's chains, 32 to 35 the top's flops
        for chain, result in enumerate(traced):
            if chain in TOP_OWN_CHAINS:
                wrong = [name for name, bit in result["segments"] if bit is not None]
                want = "only the top's own flops"
            else:
                wrong = [f"{name} chain {bit}" for name, bit in result["segments"]
                         if (name, bit) != (f"u_agent{chain // AGENT_CHAINS}", chain % AGENT_CHAINS)]
                want = f"exactly u_agent{chain // AGENT_CHAINS} chain {chain % AGENT_CHAINS}"
            if result["complete"] and (wrong or not result["segments"]):
                failures.append(f"chain {chain} should hold {want}, not {wrong[:2] or 'nothing'}")
                log(f"  FAIL {failures[-1]}")
        unused = [f"{name} chain {bit}" for name in agents for bit in range(AGENT_CHAINS)
                  if (name, bit) not in on_chain]
        if unused:
            failures.append(f"{len(unused)} partition chains on no top chain, first {unused[0]}")
            log(f"  FAIL {failures[-1]}")
    missing = [name for name in flops if (name, None) not in on_chain]
    doubled = [segment for segment, chains in on_chain.items() if len(chains) > 1]
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
        log(f"  FAIL {failures[-1]}")
    if doubled:
        failures.append(f"{len(doubled)} scan flops or partition chains on two chains")
        log(f"  FAIL {failures[-1]}")
    lengths = [max(1, result["length"]) for result in traced]
    parities = [result["parity"] for result in traced]

    # Simulate the shift
    rng = random.Random(args.seed)
    cycles = max(lengths) + COMPARE_BITS
    patterns = [[rng.randint(0, 1) for _ in range(cycles)] for _ in range(chain_count)]
    bench = os.path.join(out_dir, "scan_shift_tb.v")
    write_bench(bench, top, clock, ports, lengths, parities, patterns)
    binary = os.path.join(out_dir, "scan_shift.vvp")
    log(f"Compiling with Icarus ({cycles} shift cycles)")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, model_path]
                              + sources, capture_output=True, text=True, timeout=TIMEOUT_S)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        print("SCAN SHIFT FAIL: the bench does not compile")
        return 1
    log("Simulating")
    # Ask for line buffering, or vvp holds its progress lines until the end
    command = ["vvp", "-n", binary]
    if shutil.which("stdbuf"):
        command = ["stdbuf", "-oL"] + command
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(TIMEOUT_S, process.kill)
    timer.start()
    output = []
    for line in process.stdout:
        log(f"  {line.rstrip()}")
        output.append(line.rstrip())
    process.wait()
    timer.cancel()
    with open(os.path.join(out_dir, "scan_shift.log"), "w") as handle:
        handle.write("\n".join(output) + "\n")
    if process.returncode != 0:
        reason = "timed out" if process.returncode < 0 else f"stopped with code {process.returncode}"
        print(f"SCAN SHIFT FAIL: the simulation {reason}")
        return 1
    output = "\n".join(output)
    verdicts = [line for line in output.splitlines() if line in ("SHIFT PASS", "SHIFT FAIL")]
    if verdicts != ["SHIFT PASS"]:
        failures.append("simulation: " + (verdicts[-1] if verdicts else "no verdict"))

    minutes = (time.time() - started) / 60
    if failures:
        print(f"SCAN SHIFT FAIL ({len(failures)} problems, {minutes:.1f} min)")
        return 1
    total = len(flops) + len(agents) * agent_flops
    print(f"SCAN SHIFT PASS: {chain_count} chains, {total} flops, pattern of {cycles} bits through each, "
          f"{minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
