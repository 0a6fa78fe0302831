#!/usr/bin/env python3
"""STATUS crossing test of cse_regs in Icarus Verilog"""

import argparse
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "status_crossing" / "status_crossing_tb.sv"
PACKAGE_SOURCES = ["rtl/cse_pkg.sv", "rtl/cse_sync.sv"]
REGS = "rtl/cse_regs.sv"
SCENARIOS = ["locked_error_late", "locked_done_late", "drifting"]
RUN_SECONDS = 120

# Places in cse_regs where the bench can put the crossing delays
HOLD_CAPTURE = re.compile(r"^(\s*)status_ref <= status_hold;$", re.M)
HOLD_DECLARATION = re.compile(r"^(\s*)logic(\s*)\[15:0\](\s*)status_hold;$", re.M)
BIT_SYNCHRONIZERS = re.compile(r"\bg_status_sync\b")

TEAR_FIELDS = ("torn_samples", "torn_reads", "misread_outcomes")


def fail(message):
    print(f"status_crossing: {message}")
    print("STATUS CROSSING FAIL")
    sys.exit(1)


def prepare_regs(source, out):
    """Copy cse_regs, rerouting the held word's capture through a net that the bench delays."""
    text = source.read_text()
    captures = HOLD_CAPTURE.findall(text)
    if "status_hold" in text:
        declarations = HOLD_DECLARATION.findall(text)
        if len(captures) != 1 or len(declarations) != 1:
            fail(f"{source}: expected one 'status_ref <= status_hold;' and one status_hold declaration, "
                 f"found {len(captures)} and {len(declarations)}")
        text = HOLD_CAPTURE.sub(r"\1status_ref <= status_hold_late;", text)
        text = HOLD_DECLARATION.sub(r"\g<0>\n\1logic\2[15:0]\3status_hold_late;", text)
        copy = out / "cse_regs.sv"
        copy.write_text(text)
        print("status_crossing: held-word crossing: each status_hold bit reaches status_ref through its own delay")
        return copy, ["-DSTATUS_HOLD_LATE"]
    if BIT_SYNCHRONIZERS.search(text):
        print("status_crossing: bit-wise crossing: each status bit reaches its synchronizer through its own delay")
        return source, []
    fail(f"{source}: neither a status_hold capture nor g_status_sync, so the crossing delays have no place")


def run_scenario(binary, name, out):
    """Run one scenario, echoing the bench's progress, and return its result fields."""
    log_path = out / f"{name}.log"
    start = time.monotonic()
    process = subprocess.Popen(["vvp", "-n", str(binary), f"+scenario={name}"], cwd=out,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    stopped = threading.Event()

    # Kill a run that outlives its limit
    def stop():
        stopped.set()
        process.kill()

    timer = threading.Timer(RUN_SECONDS, stop)
    timer.start()
    result = None
    errors = []
    with log_path.open("w") as log:
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            if line.startswith("status_crossing:"):
                print(f"  {line}")
            elif line.startswith("STATUS_CROSSING ERROR"):
                print(f"  {line}")
                errors.append(line)
            elif line.startswith("STATUS_CROSSING RESULT "):
                result = dict(field.split("=", 1) for field in line.split()[2:])
    process.wait()
    timer.cancel()
    timed_out = stopped.is_set()
    seconds = time.monotonic() - start

    problems = []
    if timed_out:
        problems.append(f"did not finish within {RUN_SECONDS} s")
    elif process.returncode != 0:
        problems.append(f"vvp exited with {process.returncode}")
    if result is None:
        problems.append("no result line")
        result = {}
    elif "timeout" in result:
        problems.append("the bench's time limit was reached")
    if errors:
        problems.append(f"{len(errors)} bench errors")
    if result and "timeout" not in result:
        if int(result["ends"]) != int(result["commands"]):
            problems.append(f"{result['ends']} command ends of {result['commands']}")
        if int(result["reads"]) < int(result["ends"]):
            problems.append("fewer STATUS reads than command ends")
        if int(result["exposed_changes"]) == 0:
            problems.append("no status change straddled a clk_ref edge, so the skew was never exercised")
    result["seconds"] = f"{seconds:.1f}"
    result["problems"] = problems
    return result


def main():
    parser = argparse.ArgumentParser(description="STATUS crossing test of cse_regs with per-bit path delays")
    parser.add_argument("regs", nargs="?", default=REGS,
                        help=f"cse_regs source to test in place of {REGS} (for example an older version)")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "status_crossing"),
                        help="directory for the build and the logs")
    args = parser.parse_args()

    # Find the tools and the sources
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[0]
    print(f"status_crossing: {shutil.which('iverilog')}: {version}")
    major = re.match(r"Icarus Verilog version (\d+)", version)
    if not major or int(major.group(1)) < 13:
        fail("Icarus Verilog 13 or later is needed")
    regs = Path(args.regs)
    if not regs.is_absolute():
        regs = (Path.cwd() / regs) if regs.is_file() else ROOT / regs
    sources = [ROOT / source for source in PACKAGE_SOURCES] + [BENCH]
    for source in sources + [regs]:
        if not source.is_file():
            fail(f"missing source {source}")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    print(f"status_crossing: testing {regs}")

    # Compile
    regs_copy, defines = prepare_regs(regs, out)
    command_file = out / "status_crossing.cmd"
    command_file.write_text("+timescale+1ns/1fs\n" + "".join(f"{source}\n" for source in
                                                             sources[:2] + [regs_copy, BENCH]))
    binary = out / "status_crossing.vvp"
    if binary.exists():
        binary.unlink()
    compile_command = ["iverilog", "-g2012", *defines, "-s", "status_crossing_tb", "-o", str(binary),
                       "-c", str(command_file)]
    print("status_crossing: compiling " + " ".join(compile_command))
    result = subprocess.run(compile_command, cwd=ROOT, capture_output=True, text=True)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        for line in (result.stdout + result.stderr).splitlines()[:40]:
            print(f"  {line}")
        fail(f"compile failed (exit {result.returncode}), log in {out / 'compile.log'}")

    # Run every scenario
    results = {}
    for name in SCENARIOS:
        print(f"status_crossing: running {name}, log in {out / (name + '.log')}")
        results[name] = run_scenario(binary, name, out)

    # Summarize
    columns = ("ends", "failed_ends", "exposed_changes", "samples", "torn_samples", "false_success_samples",
               "reads", "torn_reads", "false_success_reads", "misread_outcomes", "errors", "seconds")
    headings = ("ends", "failed", "exposed", "samples", "torn", "false ok", "reads", "torn", "false ok",
                "misread", "errors", "s")
    print("status_crossing: " + f"{'scenario':<18}" + "".join(f"{h:>9}" for h in headings))
    for name, fields in results.items():
        print("status_crossing: " + f"{name:<18}" + "".join(f"{fields.get(c, '-'):>9}" for c in columns))
    print("status_crossing: samples are the reference-side word each clk_ref cycle, reads are STATUS reads "
          "through the register port; 'false ok' counts BUSY 0, DONE 1, ERROR 0 after a failed command")

    problems = []
    for name, fields in results.items():
        problems += [f"{name}: {problem}" for problem in fields["problems"]]
        tears = {field: int(fields[field]) for field in TEAR_FIELDS if field in fields}
        if any(tears.values()):
            problems.append(f"{name}: " + ", ".join(f"{count} {field.replace('_', ' ')}"
                                                    for field, count in tears.items()))
    for problem in problems:
        print(f"status_crossing: {problem}")
    if problems:
        print("STATUS CROSSING FAIL")
        sys.exit(1)
    print("STATUS CROSSING PASS")


if __name__ == "__main__":
    main()
