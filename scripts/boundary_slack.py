#!/usr/bin/env python3
"""Partition boundary slack, split at the port budgets, from a flat session of both levels."""

import argparse
import concurrent.futures
import fnmatch
import os
import shutil
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing  # noqa: E402

ROOT = flat_timing.ROOT
SESSION = os.path.join(ROOT, "scripts/boundary_slack.tcl")
CONFIG = "signoff/cse_agent_eco.toml"
DESIGN = "sorotin_cse"
MODE = "func"
CLOCK = "clk_core"
# Setup is judged at the slow corner and hold at the fast one
CHECKS = {"setup": "slow", "hold": "fast"}
PIN_HEADER = ["instance", "port", "direction", "state", "arrival_ps", "required_ps", "slack_ps", "leaf_pin"]
ARRIVAL_HEADER = ["pin", "cell", "edge", "early_ps", "late_ps", "clocks"]
CLOCK_OUT_HEADER = ["pin", "early_ps", "late_ps"]
# Columns 0 and 1 (agents 0, 1, 4 and 5) lie west of the die centre
COLUMNS = 4
WEST_COLUMNS = (0, 1)
TIMEOUT_S = 1800


class InputError(Exception):
    pass


def load_config(path):
    """Port budgets and the clock's period and uncertainty from a sign-off configuration and its includes."""
    ports = []
    clocks = []
    pending = [path]
    while pending:
        name = pending.pop(0)
        full = name if os.path.isabs(name) else os.path.join(ROOT, name)
        if not os.path.isfile(full):
            raise InputError(f"{full} not found")
        try:
            with open(full, "rb") as handle:
                data = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{full}: {error}") from None
        included = data.get("include", [])
        pending += [included] if isinstance(included, str) else list(included)
        ports += data.get("timing", {}).get("port", [])
        clocks += data.get("timing", {}).get("clock", [])

    groups = []
    for entry in ports:
        if entry.get("name") == "*" or MODE not in entry.get("modes", [MODE]):
            continue
        budget = {}
        for key, direction in (("input_ns", "input"), ("output_ns", "output")):
            if key in entry:
                low, high = entry[key]
                budget[direction] = (low * 1000.0, high * 1000.0)
        groups.append((entry["name"], budget))
    if not groups:
        raise InputError(f"{path}: no [[timing.port]] entry for mode {MODE}")

    clock = next((entry for entry in clocks if entry.get("name") == CLOCK), None)
    if clock is None or "uncertainty_ns" not in clock or "period_ns" not in clock:
        raise InputError(f"{path}: no [[timing.clock]] {CLOCK} with period_ns and uncertainty_ns")
    hold, setup = clock["uncertainty_ns"]
    return groups, clock["period_ns"] * 1000.0, {"setup": setup * 1000.0, "hold": hold * 1000.0}


def read_table(path, header):
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    rows = []
    with open(path) as handle:
        found = handle.readline().rstrip("\n").split("\t")
        if found != header:
            raise InputError(f"{path}: header {found}, expected {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        raise InputError(f"{path} holds no row")
    return rows


def layout_inputs(build, level, variant, corner):
    """A level's final netlist and parasitics in a build, as make flatchecks reads them."""
    signoff = os.path.join(build, "signoff", level)
    flow = os.path.join(build, level, "results/asap7", level, variant)
    if level == DESIGN and os.path.isfile(os.path.join(signoff, "layout/final.v")):
        netlist = os.path.join(signoff, "layout/final.v")
        code = flat_timing.CORNERS[corner]
        candidates = [os.path.join(signoff, "parasitics", name + ".spef") for name in (code, corner, code.lower())]
        spef = next((path for path in candidates if os.path.isfile(path)), candidates[0])
    else:
        netlist = os.path.join(flow, "6_final.v")
        spef = os.path.join(flow, "6_final.spef")
    for path in (netlist, spef):
        if not os.path.isfile(path):
            raise InputError(f"{path} not found")
    return netlist, spef


def mean_latencies(path, instances):
    """Mean clock arrival at the flops of each partition and of the top, as mean_clock_arrival takes it."""
    sums = {instance: [0.0, 0] for instance in list(instances) + [DESIGN]}
    for row in read_table(path, ARRIVAL_HEADER):
        instance = row["pin"].split("/", 1)[0]
        if instance not in sums:
            instance = DESIGN
        # The banks are macros, which the budgets' mean leaves out
        if row["early_ps"] == "-" or "_ASAP7_" not in row["cell"]:
            continue
        try:
            sums[instance][0] += (float(row["early_ps"]) + float(row["late_ps"])) / 2
        except ValueError:
            raise InputError(f"{path}: cannot read the arrival of {row['pin']}") from None
        sums[instance][1] += 1
    means = {}
    for instance, (total, count) in sums.items():
        if not count:
            raise InputError(f"{path}: no flop clock pin of {instance}")
        means[instance] = total / count
    return means


def forwarded_clock(path):
    """Arrival at the clk_core_out pin, midway between early and late."""
    rows = read_table(path, CLOCK_OUT_HEADER)
    try:
        return (float(rows[0]["early_ps"]) + float(rows[0]["late_ps"])) / 2
    except ValueError:
        raise InputError(f"{path}: cannot read the arrival at {rows[0]['pin']}") from None


def run_session(check, corner, libs, netlists, spefs, instances, out):
    folder = os.path.join(out, f"{MODE}_{corner}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    env = dict(os.environ, FLAT_TOP=DESIGN, FLAT_MODE=MODE, FLAT_CORNER=flat_timing.CORNERS[corner],
               FLAT_LIBS=" ".join(libs), FLAT_NETLISTS=" ".join(netlists), FLAT_SPEFS=" ".join(spefs),
               FLAT_SDC=os.path.join(ROOT, "constraints", f"{DESIGN}_{MODE}.sdc"),
               FLAT_INSTANCES=" ".join(instances), FLAT_OUT=folder, FLAT_CLOCK=CLOCK, BOUNDARY_CHECK=check)
    log = os.path.join(folder, "sta.log")
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(["sta", "-no_splash", "-exit", SESSION], stdout=handle, stderr=subprocess.STDOUT,
                                  env=env, cwd=ROOT, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        code = f"time-out after {TIMEOUT_S} s"
    except FileNotFoundError:
        code = "sta not found"
    with open(log) as handle:
        text = handle.read()
    if code != 0 or "BOUNDARY DONE" not in text:
        reasons = [line for line in text.splitlines() if "FAIL" in line or line.startswith("Error")]
        raise InputError(f"{check} session at {corner} did not finish ({code}): "
                         + (reasons[-1] if reasons else f"see {log}"))
    return folder, time.monotonic() - start


def group_of(port, groups):
    for name, budget in groups:
        if fnmatch.fnmatchcase(port, name):
            return name
    return None


def sides(check, direction, pin, budget, mean, period, uncertainty):
    """Top's and partition's slack at one pin, in ps; the partition's side carries the uncertainty."""
    arrival = float(pin["arrival_ps"])
    required = float(pin["required_ps"])
    low, high = budget
    if check == "setup" and direction == "input":
        boundary = mean + high
        return boundary - arrival, required - boundary
    if check == "hold" and direction == "input":
        boundary = mean + low
        return arrival - boundary, boundary - required
    if check == "setup":
        boundary = mean + period - high
        return required + uncertainty - boundary, boundary - uncertainty - arrival
    boundary = mean - low
    return boundary - (required - uncertainty), arrival - boundary - uncertainty


def summarize(pins, groups, means, period, uncertainty):
    """Worst of each side and of the flat path, by group and direction."""
    rows = {}
    outside = set()
    for name, budget in groups:
        for direction in budget:
            rows[(name, direction)] = {"pins": 0, "constant": 0, "untimed": [], "budget": budget[direction]}
    for check, table in pins.items():
        for pin in table:
            group = group_of(pin["port"], groups)
            key = (group, pin["direction"])
            if group is None:
                outside.add(pin["port"])
                continue
            if key not in rows:
                raise InputError(f"{pin['instance']}/{pin['port']} is an {pin['direction']} of group {group}, "
                                 "which has no budget for it")
            row = rows[key]
            if check == "setup":
                row["pins"] += 1
            if pin["state"] == "constant":
                row["constant"] += check == "setup"
                continue
            if pin["state"] != "timed":
                row["untimed"].append(f"{check} {pin['instance']}/{pin['port']}")
                continue
            top, partition = sides(check, pin["direction"], pin, row["budget"], means[check][pin["instance"]],
                                   period, uncertainty[check])
            where = f"{pin['instance']}/{pin['port']}"
            for label, value in (("top", top), ("partition", partition), ("flat", float(pin["slack_ps"]))):
                current = row.get((check, label))
                if current is None or value < current[0]:
                    row[(check, label)] = (value, where)
    for (name, direction), row in rows.items():
        if not row["pins"]:
            raise InputError(f"group {name} matches no {direction} pin of the partitions")
        if row["untimed"]:
            raise InputError(f"{len(row['untimed'])} pins of group {name} have no timed path and no constant value, "
                             f"first {row['untimed'][0]}")
    return rows, sorted(outside)


def figure(row, check, label):
    entry = row.get((check, label))
    if entry is None:
        return "constant" if row["constant"] == row["pins"] else "none"
    return f"{entry[0]:+.1f}"


def pin_count(row):
    timed = row["pins"] - row["constant"]
    return f"{timed} ({row['constant']} constant)" if row["constant"] and timed else str(row["pins"])


def rst_table(rows, run):
    lines = []
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        lines += [
            f".. list-table:: {check.capitalize()} slack at {corner} in ps, run ``{run}``, mode ``{MODE}``",
            "   :header-rows: 1",
            "",
            "   * - Ports",
            "     - Pins",
            "     - Top",
            "     - Partition",
            "     - Flat",
            "     - Worst flat pin",
        ]
        for (name, direction), row in rows.items():
            worst = row.get((check, "flat"), (None, "-"))[1]
            lines.append(f"   * - ``{name}`` {'in' if direction == 'input' else 'out'}")
            lines.append(f"     - {pin_count(row)}")
            for label in ("top", "partition", "flat"):
                lines.append(f"     - {figure(row, check, label)}")
            lines.append(f"     - ``{worst}``" if worst != "-" else "     - --")
        lines.append("")
    return "\n".join(lines)


def column_groups(instances):
    west = [instance for instance in instances if int(instance.removeprefix("u_agent")) % COLUMNS in WEST_COLUMNS]
    return [west, [instance for instance in instances if instance not in west]]


def group_name(members):
    numbers = [instance.removeprefix("u_agent") for instance in members]
    columns = sorted({int(number) % COLUMNS for number in numbers})
    return (f"Agents {', '.join(numbers[:-1])} and {numbers[-1]} "
            f"(columns {', '.join(str(column) for column in columns[:-1])} and {columns[-1]})")


def clock_table(means, forwarded, instances, run):
    """Mean flop clock arrival after clk_core_out, by partition group and for the top's own flops."""
    lines = [
        f".. list-table:: Mean flop clock arrival after ``clk_core_out``, run ``{run}``",
        "   :header-rows: 1",
        "",
        "   * - Registers",
        "     - SS",
        "     - FF",
    ]
    for members in column_groups(instances):
        lines.append(f"   * - {group_name(members)}")
        for check in CHECKS:
            offsets = [means[check][instance] - forwarded[check] for instance in members]
            lines.append(f"     - {min(offsets):.1f} to {max(offsets):.1f} ps")
    lines.append("   * - The top's own flops, which hold the memory port registers")
    for check in CHECKS:
        lines.append(f"     - {means[check][DESIGN] - forwarded[check]:.1f} ps")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=PATH",
                        help="parasitics for both corners")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"),
                        help="build folder whose final layouts are read (default: build/)")
    parser.add_argument("--agent-variant", default="eco")
    parser.add_argument("--top-variant", default="eco")
    parser.add_argument("--config", default=CONFIG, help="partition sign-off configuration with the port budgets")
    parser.add_argument("--out", default=None, help="default: BUILD/flatchecks/boundary")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--reuse", action="store_true", help="read the sessions already in --out, time nothing")
    parser.add_argument("--run", default="", help="run name for the table's caption")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    args = parser.parse_args()
    args.out = args.out or os.path.join(args.build, "flatchecks/boundary")
    os.makedirs(args.out, exist_ok=True)
    instances = flat_timing.DESIGNS[DESIGN]["cse_agent"]
    variants = {DESIGN: args.top_variant, "cse_agent": args.agent_variant}

    try:
        groups, period, uncertainty = load_config(args.config)
        print(f"Budgets from {args.config}: " + ", ".join(name for name, budget in groups))
        print(f"{CLOCK}: period {period:g} ps, uncertainty {uncertainty['setup']:g} ps setup, "
              f"{uncertainty['hold']:g} ps hold")
        try:
            netlists = dict(item.split("=", 1) for item in args.netlist)
            spefs = dict(item.split("=", 1) for item in args.spef)
        except ValueError:
            raise InputError("--netlist and --spef take LEVEL=PATH") from None

        # Gather each corner's inputs as the flat timing does
        plans = {}
        if not args.reuse:
            for check, corner in CHECKS.items():
                files = []
                parasitics = []
                for level in (DESIGN, "cse_agent"):
                    if level in netlists:
                        netlist, spef = flat_timing.level_inputs(level, corner, netlists, spefs)
                    else:
                        netlist, spef = layout_inputs(args.build, level, variants[level], corner)
                    files.append(netlist)
                    parasitics += [spef, "-"] if level == DESIGN else [item for instance in instances
                                                                        for item in (spef, instance)]
                    print(f"{level} at {corner}: {netlist}, {spef}")
                cells = set().union(*(flat_timing.masters(path) for path in files))
                used, libs = flat_timing.libraries(corner, cells, os.path.join(args.out, "liberty"))
                print(f"  {len(cells)} kinds of cell, Vt {' '.join(used)}, {len(libs)} libraries")
                plans[check] = (corner, libs, files, parasitics)
    except (InputError, flat_timing.InputError, OSError) as error:
        print(f"BOUNDARY SLACK FAIL: {error}")
        return 1

    # Run the setup and the hold session side by side
    folders = {check: os.path.join(args.out, f"{MODE}_{corner}") for check, corner in CHECKS.items()}
    problems = []
    if not args.reuse:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = {pool.submit(run_session, check, *plans[check], instances, args.out): check for check in plans}
            for job in concurrent.futures.as_completed(jobs):
                try:
                    folder, seconds = job.result()
                    print(f"Session {jobs[job]} ended after {seconds / 60:.1f} min, log {folder}/sta.log", flush=True)
                except InputError as error:
                    problems.append(str(error))
    else:
        for check, folder in folders.items():
            log = os.path.join(folder, "sta.log")
            if not os.path.isfile(log) or "BOUNDARY DONE" not in open(log).read():
                problems.append(f"{check} session in {folder} did not finish")
    if problems:
        for problem in problems:
            print(f"  FAIL {problem}")
        print(f"BOUNDARY SLACK FAIL: {len(problems)} sessions did not finish")
        return 1

    # Split every boundary pin's slack at the budget
    try:
        pins = {check: read_table(os.path.join(folder, "boundary_pins.tsv"), PIN_HEADER)
                for check, folder in folders.items()}
        means = {check: mean_latencies(os.path.join(folder, "arrivals.tsv"), instances)
                 for check, folder in folders.items()}
        forwarded = {check: forwarded_clock(os.path.join(folder, "clock_out.tsv"))
                     for check, folder in folders.items()}
        rows, outside = summarize(pins, groups, means, period, uncertainty)
    except InputError as error:
        print(f"BOUNDARY SLACK FAIL: {error}")
        return 1

    print(f"clk_core_out: clock arrival {forwarded['setup']:.1f} ps at SS, {forwarded['hold']:.1f} ps at FF")
    for instance in instances + [DESIGN]:
        setup, hold = (means[check][instance] for check in CHECKS)
        print(f"{instance}: mean flop clock arrival {setup:.1f} ps at SS, {hold:.1f} ps at FF, "
              f"{setup - forwarded['setup']:.1f} and {hold - forwarded['hold']:.1f} ps after clk_core_out")
    if outside:
        print(f"Ports in no group (not reported): {', '.join(outside)}")
    print(f"{'group':10} {'dir':4} {'pins':>5} {'min/max':>9}  {'check':5} {'top':>8} {'partition':>9} {'flat':>8}  worst")
    negative = 0
    with open(os.path.join(args.out, "boundary_slack.tsv"), "w") as handle:
        handle.write("group\tdirection\tpins\tcheck\tside\tslack_ps\tpin\n")
        for (name, direction), row in rows.items():
            low, high = row["budget"]
            for check in ("setup", "hold"):
                cells = [figure(row, check, label) for label in ("top", "partition", "flat")]
                worst = row.get((check, "flat"), (None, "-"))[1]
                print(f"{name:10} {direction[:3]:4} {row['pins']:5d} {low:4.0f}/{high:<4.0f}  {check:5} "
                      f"{cells[0]:>8} {cells[1]:>9} {cells[2]:>8}  {worst}")
                for label in ("top", "partition", "flat"):
                    entry = row.get((check, label))
                    if entry is not None:
                        handle.write(f"{name}\t{direction}\t{row['pins']}\t{check}\t{label}\t{entry[0]:.1f}\t{entry[1]}\n")
                        negative += entry[0] < 0

    run = args.run or os.path.basename(os.path.normpath(args.out))
    table = rst_table(rows, run)
    with open(os.path.join(args.out, "boundary_slack.rst"), "w") as handle:
        handle.write(table)
    arrivals = clock_table(means, forwarded, instances, run)
    with open(os.path.join(args.out, "clock_arrival.rst"), "w") as handle:
        handle.write(arrivals)
    if args.rst:
        print()
        print(table, end="")
        print()
        print(arrivals, end="")
    print(f"BOUNDARY SLACK DONE: {len(rows)} port groups, {negative} negative figures, tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
