#!/usr/bin/env python3
"""Supply drop and ground bounce at the PLL's pins."""

import argparse
import csv
import gzip
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IR_DIR = "signoff/sorotin_cse/ir"
CONFIG = "signoff/sorotin_cse.toml"
# Sign-off folders whose drop the hand-off table lists, partition first
LEVELS = [("Partition", "signoff/cse_agent_eco"), ("Top", "signoff/sorotin_cse")]
TYPICAL_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz")
INSTANCE = "u_pll"
POWER = "VDD_PLL"
GROUND = "VSS"
LIMIT_PCT = 2.0
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def supply_volts(config, net=POWER):
    """A supply as signoff solves it: the config's power.volts, else the typical corner's nom_voltage."""
    if os.path.isfile(config):
        with open(config, "rb") as handle:
            given = tomllib.load(handle).get("power", {}).get("volts", {})
        if net in given:
            return float(given[net]), f"volts.{net} in {config}"
    if not os.path.isfile(TYPICAL_LIB):
        raise InputError(f"{TYPICAL_LIB} not found")
    with gzip.open(TYPICAL_LIB, "rt") as handle:
        match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", handle.read(20000))
    if not match:
        raise InputError(f"no nom_voltage in {TYPICAL_LIB}")
    return float(match.group(1)), f"nom_voltage of {os.path.basename(TYPICAL_LIB)}"


def pin_voltages(path):
    """(terminal, layer, x, y, volts) of every node of the PLL in one voltage file."""
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    found = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != COLUMNS:
            raise InputError(f"{path}: header {header}, expected {','.join(COLUMNS)}")
        rows = 0
        for number, row in enumerate(reader, start=2):
            rows += 1
            if len(row) != len(COLUMNS):
                raise InputError(f"{path} line {number}: {len(row)} fields")
            instance = row[0].strip().replace("\\", "")
            if instance != INSTANCE:
                continue
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise InputError(f"{path} line {number}: cannot read {row[3:]}") from None
            found.append((row[1].strip(), row[2].strip(), x, y, volts))
    if rows == 0:
        raise InputError(f"{path} holds no node")
    if not found:
        raise InputError(f"{path}: no node of {INSTANCE} among {rows} rows")
    return found


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"{path} not found (sign-off has not run there)")
    with open(path) as handle:
        return json.load(handle), path


def level_drops(folder):
    """(net, drop %, limit %) of each supply from a sign-off report's ir check."""
    report, path = read_report(folder)
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") != "pass":
        raise InputError(f"{path}: the ir check did not pass ({check.get('status') if check else 'not run'})")
    drops = []
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"^([\d.eE+-]+) % \(at most ([\d.eE+-]+)\)", item["text"])
        if not match:
            raise InputError(f"{path}: cannot read the drop of {item['name']} from '{item['text']}'")
        drops.append((item["name"].split("/", 1)[1], float(match.group(1)), float(match.group(2))))
    if not drops:
        raise InputError(f"{path}: the ir check holds no drop")
    return drops, path


def power_figure(folder):
    report, path = read_report(folder)
    value = report.get("figures", {}).get("power_mw")
    if value is None:
        raise InputError(f"{path}: no power_mw figure")
    return float(value["value"] if isinstance(value, dict) else value), path


def drop_table(build, run, share, limit):
    """The hand-off table of static drop, both levels from sign-off and the PLL's pins from this script."""
    lines = [
        f".. list-table:: Static drop, sign-off's solver fed at the bumps, run ``{run}``",
        "   :header-rows: 1",
        "",
        "   * - Level and net",
        "     - Share",
        "     - Measured",
    ]
    for level, folder in LEVELS:
        drops, path = level_drops(os.path.join(build, folder))
        print(f"Read the drop of {', '.join(net for net, *rest in drops)} from {path}")
        for net, value, bar in drops:
            lines += [f"   * - {level}, ``{net}``", f"     - {bar:g}%", f"     - {value:.2f}%"]
    lines += [f"   * - PLL pins, ``{POWER}`` drop plus ``{GROUND}`` bounce",
              f"     - {limit:g}%", f"     - {share:.2f}%"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder (default: build/)")
    parser.add_argument("--ir", default=None, help="folder with NET.voltage.csv (default: BUILD/" + IR_DIR + ")")
    parser.add_argument("--config", default=os.path.join(ROOT, CONFIG))
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--rst", metavar="RUN", help="also print the power and the static drop of both levels "
                                                    "for the hand-off, with RUN in the caption")
    args = parser.parse_args()
    args.ir = args.ir or os.path.join(args.build, IR_DIR)

    try:
        volts, source = supply_volts(args.config)
        print(f"Supply {volts:g} V ({source})")
        power = pin_voltages(os.path.join(args.ir, f"{POWER}.voltage.csv"))
        ground = pin_voltages(os.path.join(args.ir, f"{GROUND}.voltage.csv"))
    except (InputError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"PLL SUPPLY DROP FAIL: {error}")
        return 1

    # Take the lowest supply node and the highest ground node of the PLL
    terminal, layer, x, y, low = min(power, key=lambda node: node[4])
    drop = volts - low
    print(f"{POWER}: {len(power)} nodes of {INSTANCE}, lowest {low:.6f} V at {terminal} {layer} ({x:g}, {y:g}), "
          f"drop {drop * 1e3:.2f} mV")
    terminal, layer, x, y, bounce = max(ground, key=lambda node: node[4])
    print(f"{GROUND}: {len(ground)} nodes of {INSTANCE}, highest {bounce:.6f} V at {terminal} {layer} ({x:g}, {y:g}), "
          f"bounce {bounce * 1e3:.2f} mV")
    if drop < 0 or bounce < 0:
        print(f"PLL SUPPLY DROP FAIL: a node lies outside the rails (drop {drop * 1e3:.2f} mV, bounce {bounce * 1e3:.2f} mV)")
        return 1

    share = 100 * (drop + bounce) / volts
    print(f"Drop plus bounce {(drop + bounce) * 1e3:.2f} mV, {share:.2f}% of {volts:g} V, limit {args.limit_pct:g}%")

    # Print the hand-off figures of both levels
    if args.rst:
        try:
            milliwatts, path = power_figure(os.path.join(args.build, "signoff/sorotin_cse"))
            core, source = supply_volts(args.config, "VDD")
            print(f"Power {milliwatts:.1f} mW from {path}, about {milliwatts / core:.0f} mA at {core:g} V ({source})")
            table = drop_table(args.build, args.rst, share, args.limit_pct)
        except (InputError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
            print(f"PLL SUPPLY DROP FAIL: {error}")
            return 1
        print()
        print(table)
    if share > args.limit_pct:
        print(f"PLL SUPPLY DROP FAIL: {share:.2f}% over {args.limit_pct:g}%")
        return 1
    print(f"PLL SUPPLY DROP PASS: {share:.2f}% at most {args.limit_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
