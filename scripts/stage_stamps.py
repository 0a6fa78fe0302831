#!/usr/bin/env python3
"""Content stamps of the flow's stages"""

import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = "asap7"
HASH_CACHE = BUILD / "stage_hashes.json"

# Dates given to stale outputs by a dry run: long past, and earlier for each
# later output, so that make takes every one of them to be redone
AGED_NS = 2_000_000_000

# Hook and file variables that every ORFS stage reads
COMMON_VARIABLES = ["ADDITIONAL_LEFS", "ADDITIONAL_LIBS", "LIB_FILES", "SLOW_LIB_FILES", "FAST_LIB_FILES",
                    "PLATFORM_TCL"]

# ORFS stages: results in build order (@ for a log that make builds), the
# results that make the stage whole, patterns of its other files, and the
# variables naming the files that its scripts read
ORFS_STAGES = [
    {"name": "synth",
     "results": ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc", "mem.json",
                 "mem_hierarchical.json", "1_synth.odb", "1_synth.sdc"],
     "whole": ["1_2_yosys.v", "1_synth.odb", "1_synth.sdc"],
     "more_results": ["1_*"], "logs": ["1_*"], "reports": ["synth_*"],
     "variables": ["VERILOG_FILES", "SDC_FILE", "SYNTH_CANONICALIZE_TCL", "PRE_SYNTH_TCL", "POST_SYNTH_TCL",
                   "SYNTH_NETLIST_FILES", "ADDER_MAP_FILE", "LATCH_MAP_FILE"]},
    {"name": "floorplan",
     "results": ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb", "2_2_floorplan_macro.tcl",
                 "2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb", "bumps.toml", "2_floorplan.odb",
                 "2_floorplan.sdc"],
     "whole": ["2_floorplan.odb", "2_floorplan.sdc"],
     "more_results": ["2_*"], "logs": ["2_*"], "reports": ["2_*"],
     "variables": ["PRE_FLOORPLAN_TCL", "POST_FLOORPLAN_TCL", "FOOTPRINT_TCL", "FOOTPRINT", "SIG_MAP_FILE",
                   "IO_CONSTRAINTS", "MAKE_TRACKS", "FASTROUTE_TCL", "PRE_MACRO_PLACE_TCL", "POST_MACRO_PLACE_TCL",
                   "MACRO_PLACEMENT_TCL", "MACRO_PLACEMENT", "PRE_TAPCELL_TCL", "POST_TAPCELL_TCL", "TAPCELL_TCL",
                   "PRE_PDN_TCL", "POST_PDN_TCL", "PDN_TCL"]},
    {"name": "place",
     "results": ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_2_place_iop.tcl", "3_3_place_gp.odb",
                 "3_4_place_resized.odb", "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"],
     "whole": ["3_place.odb", "3_place.sdc"],
     "more_results": ["3_*"], "logs": ["3_*"], "reports": ["3_*"],
     "variables": ["PRE_GLOBAL_PLACE_SKIP_IO_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL", "PRE_IO_PLACEMENT_TCL",
                   "POST_IO_PLACEMENT_TCL", "PRE_GLOBAL_PLACE_TCL", "POST_GLOBAL_PLACE_TCL", "PRE_RESIZE_TCL",
                   "POST_RESIZE_TCL", "PRE_DETAIL_PLACE_TCL", "POST_DETAIL_PLACE_TCL"]},
    {"name": "cts",
     "results": ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
     "whole": ["4_cts.odb", "4_cts.sdc"],
     "more_results": ["4_*"], "logs": ["4_*", "debug_cts*"], "reports": ["4_*"],
     "variables": ["PRE_CTS_TCL", "POST_CTS_TCL"]},
    {"name": "grt",
     "results": ["route.guide", "5_1_grt.odb", "5_1_grt.sdc"],
     "whole": ["5_1_grt.odb"],
     "more_results": ["5_1_*"], "logs": ["5_1_*"], "reports": ["5_global_route*", "congestion*", "grt_*"],
     "variables": ["PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL", "FASTROUTE_TCL"]},
    {"name": "route",
     "results": ["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"],
     "whole": ["5_route.odb", "5_route.sdc"],
     "more_results": ["5_2_*", "5_3_*", "5_route*", "output_guide.mod", "updated_clks.sdc"],
     "logs": ["5_2_*", "5_3_*"], "reports": ["5_route*", "drt_*"],
     "variables": ["PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL", "PRE_FILLCELL_TCL", "POST_FILLCELL_TCL"]},
    {"name": "final",
     "results": ["6_1_fill.odb", "6_1_fill.sdc", "6_final.sdc", "@6_report.log", "6_final.odb", "6_final.def",
                 "6_final.v", "6_final.spef", "6_1_merged.gds", "6_final.gds"],
     "whole": ["6_final.odb", "6_final.v", "6_final.spef", "6_final.gds"],
     "more_results": ["6_*"], "logs": ["6_*"], "reports": ["6_*", "final_*", "cts_*"],
     "variables": ["PRE_DENSITY_FILL_TCL", "POST_DENSITY_FILL_TCL", "FILL_CONFIG", "PRE_FINAL_REPORT_TCL",
                   "POST_FINAL_REPORT_TCL", "ADDITIONAL_GDS", "GDS_FILES", "SEAL_GDS"]},
]
FINAL = ORFS_STAGES[-1]

# Each level: its routed variants (a script on the base's final layout, then
# the final report and GDS), and its hand-off views
LEVELS = {
    "cse_agent": {
        "variants": {"eco": {"script": "flow/cse_agent/eco.tcl", "rounds": None}},
        "views": {"script": "scripts/write_views.sh", "tcl": "flow/cse_agent/views.tcl",
                  "files": ["flow/common/views_sdc.tcl", "constraints/cse_agent_func.sdc",
                            "constraints/cse_agent_shift.sdc"],
                  "variant": "agent_variant"},
        "upstream": None,
    },
    "sorotin_cse": {
        "variants": {"feed": {"script": "flow/sorotin_cse/eco.tcl", "rounds": "0"},
                     "eco": {"script": "flow/sorotin_cse/eco.tcl", "rounds": "env",
                             "files": ["scripts/flat_timing.py", "scripts/flat_timing.tcl",
                                       "constraints/sorotin_cse_func.sdc", "constraints/sorotin_cse_shift.sdc",
                                       "views/cse_pll/cse_pll_ss.lib", "views/cse_pll/cse_pll_ff.lib"]}},
        "views": {"script": "scripts/write_views.sh", "tcl": "flow/sorotin_cse/views.tcl",
                  "files": ["flow/common/views_sdc.tcl", "constraints/sorotin_cse_func.sdc",
                            "constraints/sorotin_cse_shift.sdc",
                            "build/cse_agent/views/cse_agent_slow.lib", "build/cse_agent/views/cse_agent_typical.lib",
                            "build/cse_agent/views/cse_agent_fast.lib", "views/cse_pll/cse_pll_ss.lib",
                            "views/cse_pll/cse_pll_tt.lib", "views/cse_pll/cse_pll_ff.lib"],
                  "variant": "top_variant"},
        "upstream": "cse_agent",
    },
}

# Views in the order that the views scripts write them; the last one is
# written only once every view has been read back
VIEW_FILES = ["{d}_slow.lib", "{d}_typical.lib", "{d}.lef", "{d}_fast.lib", "{d}.v", "{d}_slow.spef",
              "{d}_typical.spef", "{d}_fast.spef", "{d}.gds", "{d}_func.sdc", "{d}_shift.sdc", "{d}_views.txt"]

# Variables of the tool environment that change the flow's results
ENVIRONMENT = ["ECO_HOLD_MARGIN"]

# Tool versions and kit digests found so far, by tool and platform
ENVIRONMENTS = {}


class StampError(Exception):
    pass


def say(text):
    print(f"stamps: {text}", file=sys.stderr, flush=True)


def real(path):
    return os.path.realpath(str(path))


class Hasher:
    """sha256 of files, kept in build/ by size and date"""

    def __init__(self):
        self.known = {}
        self.changed = False
        if HASH_CACHE.is_file():
            try:
                self.known = json.loads(HASH_CACHE.read_text())
            except ValueError:
                self.known = {}

    def file(self, path):
        path = real(path)
        status = os.stat(path)
        entry = self.known.get(path)
        if entry and entry[0] == status.st_size and entry[1] == status.st_mtime_ns:
            return entry[2]
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        self.known[path] = [status.st_size, status.st_mtime_ns, digest.hexdigest()]
        self.changed = True
        return digest.hexdigest()

    def save(self):
        if not self.changed or not BUILD.is_dir():
            return
        temporary = HASH_CACHE.with_suffix(f".{os.getpid()}")
        temporary.write_text(json.dumps(self.known))
        os.replace(temporary, HASH_CACHE)


class Clock:
    """Increasing file dates, from a start no earlier than any input"""

    def __init__(self, newest_input_ns):
        self.next_ns = max(time.time_ns(), newest_input_ns + 1000)

    def tick(self):
        self.next_ns += 1000
        return self.next_ns

    def settle(self):
        # Wait until the last date given is in the past, or make warns of clock skew
        while time.time_ns() <= self.next_ns:
            time.sleep(0.001)


class Level:
    """One level's stages, their inputs and their stamps"""

    def __init__(self, name, options, hasher):
        self.name = name
        self.spec = LEVELS[name]
        self.options = options
        self.hasher = hasher
        # Each level's flow may keep a thread count of its own
        level_cores = options.agent_cores if name == "cse_agent" else options.top_cores
        self.cores = level_cores or options.cores
        self.config = ROOT / "flow" / name / "config.mk"
        self.work = BUILD / name
        self.stamp_file = self.work / "stage_stamps.json"
        self.variables = self.orfs_variables()
        self.stages = self.stage_list()

    # Variables as ORFS resolves them for this design
    def orfs_variables(self):
        names = set(COMMON_VARIABLES) | {"OPENROAD_EXE", "YOSYS_EXE", "KLAYOUT_CMD", "PLATFORM_DIR"}
        for stage in ORFS_STAGES:
            names |= set(stage["variables"])
        for hook in sorted((ROOT / "flow" / self.name).glob("*.tcl")):
            names |= set(re.findall(r"env\((\w+)\)", hook.read_text(errors="replace")))
        command = ["make", "--no-print-directory", "-s", "-f", str(FLOW_HOME / "Makefile"),
                   f"DESIGN_CONFIG={self.config}", f"WORK_HOME={self.work}", f"NUM_CORES={self.cores}"]
        command += [f"print-{name}" for name in sorted(names)]
        environment = {key: value for key, value in os.environ.items()
                       if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment, timeout=300)
        if result.returncode != 0:
            raise StampError(f"ORFS could not list the variables of {self.name}:\n{result.stderr.strip()}")
        values = {}
        for line in result.stdout.splitlines():
            name, separator, value = line.partition(": ")
            if separator and name in names:
                values[name] = value.strip()
            elif line.endswith(":") and line[:-1] in names:
                values[line[:-1]] = ""
        missing = names - set(values)
        if missing:
            raise StampError(f"ORFS printed no value for {', '.join(sorted(missing))}")
        return values

    def folder(self, kind, variant):
        return self.work / kind / PLATFORM / self.name / variant

    # Stages in build order, each after its parent
    def stage_list(self):
        stages = []
        parent = None
        for stage in ORFS_STAGES:
            key = f"base/{stage['name']}"
            stages.append(dict(stage, key=key, variant="base", parent=parent, kind="orfs"))
            parent = key
        for variant, recipe in self.spec["variants"].items():
            stages.append(dict(FINAL, key=f"{variant}/{variant}", name=variant, variant=variant, parent="base/final",
                               kind="variant", recipe=recipe))
        views_variant = getattr(self.options, self.spec["views"]["variant"])
        views_parent = "base/final" if views_variant == "base" else f"{views_variant}/{views_variant}"
        if views_parent not in [stage["key"] for stage in stages]:
            raise StampError(f"{self.name} has no variant {views_variant}")
        stages.append({"key": "views", "name": "views", "variant": views_variant, "parent": views_parent,
                       "kind": "views", "results": [name.format(d=self.name) for name in VIEW_FILES],
                       "whole": [name.format(d=self.name) for name in VIEW_FILES]})
        return stages

    def children(self, key):
        return [stage for stage in self.stages if stage["parent"] == key]

    def descendants(self, key):
        found = []
        for child in self.children(key):
            found += [child] + self.descendants(child["key"])
        return found

    # Files that a stage wrote, in the order to date them
    def outputs(self, stage):
        variant = stage["variant"]
        results = self.folder("results", variant)
        logs = self.folder("logs", variant)
        reports = self.folder("reports", variant)
        if stage["kind"] == "views":
            views = self.work / "views"
            ordered = [views / name for name in stage["results"]]
            extra = sorted(path for path in views.glob("*") if path.is_file() and path not in ordered)
            view_logs = sorted(logs.glob("views_*.log")) if logs.is_dir() else []
            return [path for path in view_logs + extra + ordered if path.is_file()]
        if stage["kind"] == "variant":
            side = [path for path in sorted(logs.glob("*")) if not path.name.startswith("views_")]
            side += sorted(reports.glob("*"))
            patterns = ["*"]
        else:
            side = self.matching(logs, stage["logs"]) + self.matching(reports, stage["reports"])
            patterns = stage["more_results"]
        ordered = [logs / name[1:] if name.startswith("@") else results / name for name in stage["results"]]
        side = [path for path in side if path not in ordered]
        extra = [path for path in self.matching(results, patterns) if path not in ordered]
        return [path for path in side + extra + ordered if path.is_file()]

    def matching(self, folder, patterns):
        if not folder.is_dir():
            return []
        return sorted(path for path in folder.iterdir()
                      if path.is_file() and any(fnmatch.fnmatch(path.name, pattern) for pattern in patterns))

    def objects(self, variant):
        folder = self.folder("objects", variant)
        return sorted(path for path in folder.rglob("*") if path.is_file()) if folder.is_dir() else []

    def whole(self, stage):
        folder = self.work / "views" if stage["kind"] == "views" else self.folder("results", stage["variant"])
        for name in stage["whole"]:
            path = self.folder("logs", stage["variant"]) / name[1:] if name.startswith("@") else folder / name
            if not path.is_file():
                return False
        return True

    # Content of the files that a stage reads
    def key_of(self, path):
        """Name of an input in the stamp, or None where the build or the kit covers it"""
        path = real(path)
        for prefix in (real(self.work), real(FLOW_HOME.parent)):
            if path == prefix or path.startswith(prefix + os.sep):
                return None
        for prefix, label in ((real(BUILD), "build/"), (real(ROOT), "")):
            if path.startswith(prefix + os.sep):
                return label + path[len(prefix) + 1:]
        return path

    def files_of(self, value):
        return [word for word in value.split() if os.path.isfile(word)]

    def references(self, path):
        """Files that a hook script names through the environment or by an absolute path"""
        text = Path(path).read_text(errors="replace")
        found = []
        for name, suffix in re.findall(r"env\((\w+)\)((?:/[\w.+-]+)*)", text):
            value = self.variables.get(name, os.environ.get(name, ""))
            if suffix:
                found += [value + suffix] if os.path.isfile(value + suffix) else []
            else:
                found += self.files_of(value)
        found += [word for word in re.findall(r"(?<![\w$)])(/[\w.+-]+(?:/[\w.+-]+)+)", text) if os.path.isfile(word)]
        return found

    def closure(self, paths):
        seen = {}
        pending = list(paths)
        while pending:
            path = pending.pop()
            key = self.key_of(path)
            if key is None or key in seen:
                continue
            # Tools outside the project count by their versions
            if key.startswith("/") and os.access(path, os.X_OK):
                continue
            seen[key] = path
            if path.endswith((".tcl", ".sdc", ".sh")):
                pending += self.references(path)
        return seen

    def stage_inputs(self, stage, parent_hash, environment):
        inputs = {"after": parent_hash or "", "tools": environment["tools"], "kit": environment["kit"],
                  "var:NUM_CORES": str(self.cores)}
        files = [str(self.config)]
        names = list(COMMON_VARIABLES)
        if stage["kind"] == "orfs":
            names += stage["variables"]
        elif stage["kind"] == "variant":
            names += FINAL["variables"] + ["PRE_GLOBAL_ROUTE_TCL", "FASTROUTE_TCL"]
            files.append(str(ROOT / stage["recipe"]["script"]))
            # Files that the script reaches through a program, not a hook
            for name in stage["recipe"].get("files", []):
                if not (ROOT / name).is_file():
                    raise StampError(f"{stage['key']}: input {name} not found")
                files.append(str(ROOT / name))
            rounds = stage["recipe"]["rounds"]
            inputs["var:ECO_ROUNDS"] = os.environ.get("ECO_ROUNDS", "") if rounds == "env" else (rounds or "")
        else:
            views = self.spec["views"]
            files += [str(ROOT / views["script"]), str(ROOT / views["tcl"])]
            files += [str(ROOT / name) for name in views["files"] if (ROOT / name).is_file()]
            inputs["var:VARIANT"] = stage["variant"]
        for name in names:
            files += self.files_of(self.variables.get(name, ""))
        for name in ENVIRONMENT:
            inputs[f"var:{name}"] = os.environ.get(name, "")
        for key, path in self.closure(files).items():
            inputs[f"file:{key}"] = self.hasher.file(path)
        return inputs

    def hashes(self, environment):
        found = {}
        for stage in self.stages:
            parent = found[stage["parent"]]["hash"] if stage["parent"] else None
            inputs = self.stage_inputs(stage, parent, environment)
            digest = hashlib.sha256(json.dumps(inputs, sort_keys=True).encode()).hexdigest()
            found[stage["key"]] = {"hash": digest, "inputs": inputs}
        return found

    def newest_input_ns(self, found):
        newest = 0
        for entry in found.values():
            for key in entry["inputs"]:
                if key.startswith("file:"):
                    name = key[5:]
                    path = Path(name) if name.startswith("/") else (BUILD / name[6:] if name.startswith("build/")
                                                                   else ROOT / name)
                    if path.exists():
                        newest = max(newest, path.stat().st_mtime_ns)
        return newest

    # Stamps of the last build
    def load(self):
        if not self.stamp_file.is_file():
            return None
        try:
            return json.loads(self.stamp_file.read_text())["stages"]
        except (ValueError, KeyError) as error:
            raise StampError(f"{self.stamp_file} cannot be read ({error}); remove it and run make stamps-adopt "
                             f"LEVEL={self.name} if the build is known to match its inputs")

    def save(self, stamps):
        self.work.mkdir(parents=True, exist_ok=True)
        temporary = self.stamp_file.with_suffix(f".{os.getpid()}")
        temporary.write_text(json.dumps({"level": self.name, "stages": stamps}, indent=1, sort_keys=True) + "\n")
        os.replace(temporary, self.stamp_file)

    # Compare every stage with its stamp
    def judge(self, found, stamps):
        states = {}
        for stage in self.stages:
            key = stage["key"]
            files = self.outputs(stage)
            if not files:
                states[key] = "absent"
                continue
            parent_current = stage["parent"] is None or states[stage["parent"]] == "current"
            stamp = (stamps or {}).get(key)
            later = any(self.outputs(other) for other in self.descendants(key))
            if stamp is None:
                states[key] = "unstamped"
            elif not parent_current:
                states[key] = "after-stale"
            elif stamp["hash"] != found[key]["hash"]:
                states[key] = "changed"
            elif not self.whole(stage) and later:
                states[key] = "partial"
            else:
                states[key] = "current"
        return states

    def changes(self, stamp, entry):
        """Inputs that differ between a stamp and the present"""
        old = stamp.get("inputs", {})
        new = entry["inputs"]
        return sorted(key for key in set(old) | set(new) if old.get(key) != new.get(key))


def environment_of(level, hasher):
    """Tool versions and the ORFS installation, shared by every stage"""
    tools = tuple(level.variables[name] for name in ("OPENROAD_EXE", "YOSYS_EXE", "KLAYOUT_CMD", "PLATFORM_DIR"))
    if tools in ENVIRONMENTS:
        return ENVIRONMENTS[tools]
    versions = []
    for variable, flag in (("OPENROAD_EXE", "-version"), ("YOSYS_EXE", "-V"), ("KLAYOUT_CMD", "-v")):
        command = level.variables[variable].split() + [flag]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        except OSError as error:
            raise StampError(f"{variable} ({level.variables[variable]}) cannot run: {error}")
        if result.returncode != 0 or not result.stdout.strip():
            raise StampError(f"{' '.join(command)} gave no version")
        versions.append(result.stdout.strip())
    kit = hashlib.sha256()
    sources = [FLOW_HOME / "Makefile"]
    for folder in (FLOW_HOME / "scripts", FLOW_HOME / "util", Path(level.variables["PLATFORM_DIR"])):
        sources += sorted(path for path in folder.rglob("*") if path.is_file() and "__pycache__" not in path.parts)
    for path in sources:
        kit.update(f"{path.relative_to(FLOW_HOME) if FLOW_HOME in path.parents else path}".encode())
        kit.update(hasher.file(path).encode())
    ENVIRONMENTS[tools] = {"tools": " | ".join(versions), "kit": kit.hexdigest()}
    return ENVIRONMENTS[tools]


def describe(key, state):
    return {"absent": "not built", "current": "current", "unstamped": "built without a stamp",
            "after-stale": "after a stale stage", "changed": "inputs changed",
            "partial": "partly built, with later stages"}[state]


def sync_level(level, mode, environment, quiet=False):
    """Date current stages in build order; remove (or, in a dry run, age) the rest"""
    stamps = level.load()
    found = level.hashes(environment)
    states = level.judge(found, stamps)
    if stamps is None and any(state != "absent" for state in states.values()):
        raise StampError(f"build/{level.name} holds a build with no stamps. If it is known to match the present "
                         f"inputs, run make stamps-adopt LEVEL={level.name}; otherwise remove it (make clean)")
    clock = Clock(level.newest_input_ns(found))
    stamps = dict(stamps or {})
    dry = mode in ("dry-run", "question")

    # Date the flow's working files ahead of every stage
    for variant in ["base"] + list(level.spec["variants"]):
        owner = "base/synth" if variant == "base" else f"{variant}/{variant}"
        if states[owner] == "current":
            for path in level.objects(variant):
                os.utime(path, ns=(clock.tick(),) * 2)

    current = []
    aged = AGED_NS
    for stage in level.stages:
        key = stage["key"]
        state = states[key]
        files = level.outputs(stage)
        if state == "current":
            for path in files:
                os.utime(path, ns=(clock.tick(),) * 2)
            current.append(key)
            continue
        if state != "absent":
            reason = describe(key, state)
            if state == "changed":
                changed = level.changes(stamps[key], found[key])
                reason += ": " + ", ".join(changed[:6]) + (f" and {len(changed) - 6} more" if len(changed) > 6 else "")
            if stage["kind"] == "orfs" and stage["name"] == "synth" or stage["kind"] == "variant":
                files = level.objects(stage["variant"]) + files
            if dry:
                for path in files:
                    aged -= 1000
                    os.utime(path, ns=(aged,) * 2)
                say(f"{level.name} {key}: stale ({reason}); a build would remove its {len(files)} files")
            else:
                # Stale outputs move to stale/ beside the build rather than
                # away for good, since a checkout of a later commit once took
                # a signed-off layout with them (top-r10).
                keep = Path(level.work) / "stale"
                for path in files:
                    target = keep / os.path.relpath(real(path), real(level.work))
                    target.parent.mkdir(parents=True, exist_ok=True)
                    os.replace(path, target)
                say(f"{level.name} {key}: stale ({reason}); {len(files)} files moved to {keep}")
        if not dry:
            stamps.pop(key, None)
    if not dry:
        level.save(stamps)
    clock.settle()
    if not quiet:
        say(f"{level.name}: current and dated in order: {', '.join(current) or 'none'}")
    return found, states


def sync(options):
    """Bring each level in line; a level waits while the views that it reads are to be rebuilt"""
    hasher = Hasher()
    ready = {}
    try:
        for name in options.levels:
            upstream = LEVELS[name]["upstream"]
            if upstream in ready and not ready[upstream]:
                say(f"{name}: left as it is until build/{upstream}'s views are rebuilt, then judged again")
                continue
            level = Level(name, options, hasher)
            environment = environment_of(level, hasher)
            states = sync_level(level, options.mode, environment)[1]
            ready[name] = states["views"] == "current" and level.whole(level.stages[-1])
    finally:
        hasher.save()
    return 0


def stage_of(level, target):
    target = real(target)
    for stage in level.stages:
        folder = level.work / "views" if stage["kind"] == "views" else level.folder("results", stage["variant"])
        for name in stage["results"]:
            if not name.startswith("@") and real(folder / name) == target:
                return stage
    raise StampError(f"{target} is no result of a stage of {level.name}")


def run(options):
    """Bring the level in line, run the build command unless the target is current, then stamp what exists"""
    hasher = Hasher()
    try:
        level = Level(options.level, options, hasher)
        environment = environment_of(level, hasher)
        found, states = sync_level(level, options.mode, environment, quiet=True)
    finally:
        hasher.save()
    stage = stage_of(level, options.target)
    target = Path(options.target)
    if states[stage["key"]] == "current" and target.is_file():
        say(f"{level.name} {stage['key']}: {target.name} is current, nothing to build")
        return 0
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if options.mode == "question":
        return 1
    if options.mode == "dry-run":
        if os.path.basename(command[0]) == "make":
            return subprocess.run(command).returncode
        print("would run: " + " ".join(command), flush=True)
        return 0

    say(f"{level.name} {stage['key']}: building {target.name}")
    try:
        status = subprocess.run(command).returncode
    except KeyboardInterrupt:
        say(f"{level.name}: interrupted, so the stages built in this call get no stamp and will be built again")
        raise
    stamps = level.load() or {}
    recorded = []
    for each in level.stages:
        if level.outputs(each):
            stamps[each["key"]] = dict(found[each["key"]], recorded=time.strftime("%Y-%m-%d %H:%M:%S"))
            recorded.append(each["key"])
        else:
            stamps.pop(each["key"], None)
    level.save(stamps)
    say(f"{level.name}: stamped {', '.join(recorded) or 'nothing'} (command ended with {status})")
    return status


def adopt(options):
    """Stamp an existing build with the present inputs, trusting that it was built from them"""
    hasher = Hasher()
    try:
        level = Level(options.level, options, hasher)
        environment = environment_of(level, hasher)
        found = level.hashes(environment)
    finally:
        hasher.save()
    say(f"TRUSTING build/{level.name}: every stage that has outputs is stamped with the present inputs, "
        f"with no check that it was built from them")
    clock = Clock(level.newest_input_ns(found))
    stamps = {}
    for variant in ["base"] + list(level.spec["variants"]):
        for path in level.objects(variant):
            os.utime(path, ns=(clock.tick(),) * 2)
    for stage in level.stages:
        files = level.outputs(stage)
        if not files:
            say(f"{level.name} {stage['key']}: not built")
            continue
        for path in files:
            os.utime(path, ns=(clock.tick(),) * 2)
        stamps[stage["key"]] = dict(found[stage["key"]], recorded=time.strftime("%Y-%m-%d %H:%M:%S"),
                                    adopted=True)
        whole = "" if level.whole(stage) else ", partly built"
        say(f"{level.name} {stage['key']}: adopted, {len(files)} files{whole}")
    level.save(stamps)
    clock.settle()
    return 0


def status(options):
    """Each stage's state and, where it changed, the inputs that differ"""
    hasher = Hasher()
    try:
        for name in options.levels:
            level = Level(name, options, hasher)
            environment = environment_of(level, hasher)
            stamps = level.load()
            found = level.hashes(environment)
            states = level.judge(found, stamps)
            for stage in level.stages:
                key = stage["key"]
                line = f"{name:12} {key:16} {describe(key, states[key])}"
                if states[key] == "changed":
                    line += ": " + ", ".join(level.changes(stamps[key], found[key]))
                print(line)
                if options.inputs:
                    for item in sorted(found[key]["inputs"]):
                        print(f"{'':30}{item}")
    finally:
        hasher.save()
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cores", default="6", help="NUM_CORES of the flow")
    parser.add_argument("--agent-cores", default=None, help="NUM_CORES of the partition's flow (default --cores)")
    parser.add_argument("--top-cores", default=None, help="NUM_CORES of the top's flow (default --cores)")
    parser.add_argument("--agent-variant", default="eco")
    parser.add_argument("--top-variant", default="feed")
    commands = parser.add_subparsers(dest="action", required=True)

    command = commands.add_parser("sync", help="bring the dates of the levels' builds in line with their stamps")
    command.add_argument("levels", nargs="+", choices=list(LEVELS))
    command.add_argument("--dry-run", dest="mode", action="store_const", const="dry-run", default="build")
    command.add_argument("--question", dest="mode", action="store_const", const="question")

    command = commands.add_parser("run", help="build a target through a command, then stamp the level")
    command.add_argument("--dry-run", dest="mode", action="store_const", const="dry-run", default="build")
    command.add_argument("--question", dest="mode", action="store_const", const="question")
    command.add_argument("level", choices=list(LEVELS))
    command.add_argument("target")
    command.add_argument("command", nargs=argparse.REMAINDER)

    command = commands.add_parser("adopt", help="stamp an existing build, trusting it")
    command.add_argument("level", choices=list(LEVELS))

    command = commands.add_parser("status", help="show each stage's state")
    command.add_argument("levels", nargs="*", default=list(LEVELS))
    command.add_argument("--inputs", action="store_true", help="list every input of every stage")

    options = parser.parse_args()
    try:
        if options.action == "sync":
            return sync(options)
        if options.action == "run":
            if not options.command:
                parser.error("run needs a command after --")
            return run(options)
        if options.action == "adopt":
            return adopt(options)
        return status(options)
    except StampError as error:
        say(f"FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
