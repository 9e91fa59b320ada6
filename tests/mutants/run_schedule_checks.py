#!/usr/bin/env python3
# ============================================================================
# run_schedule_checks.py  RTL bench runs with the schedule assertions
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TESTS = ROOT / "tests" / "mutants"
CHECKS = ROOT / "tb" / "schedule_checks.sv"
CELLS = ROOT / "tests" / "clock" / "cell_models.sv"

TIME_OUT = 120

# Every fault must end its run on this line, not on a data mismatch
FAULT_LINE = "BENCH FAIL: schedule:"


def design():
    with open(ROOT / "design.json") as handle:
        return json.load(handle)


def rtl_folder(fault, out):
    if fault is None:
        return ROOT / "rtl"
    copy = out / "rtl"
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", copy)
    patch = TESTS / "faults" / f"{fault}.patch"
    subprocess.run(["patch", "-s", "-p1", "-d", str(out), "-i", str(patch)], check=True)
    return copy


# A patched copy's design file names its files from the project's root, so
# leading folders are dropped until the name is found under this root
def local(name):
    parts = Path(name).parts
    for start in range(len(parts)):
        candidate = ROOT.joinpath(*parts[start:])
        if candidate.exists():
            return candidate
    return ROOT / name


def local_cases(plusargs):
    return re.sub(r"[+]cases=(\S+)", lambda match: f"+cases={local(match.group(1))}", plusargs)


def build(folder, out, settings):
    target = out / "verilator"
    out.mkdir(parents=True, exist_ok=True)
    sources = [str(folder / Path(name).name) if Path(name).parent.name == "rtl" else str(local(name))
               for name in settings["files"]]
    bench = settings["bench"]
    command = [
        "verilator", "--binary", "--timing", "-j", "3", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", bench["timescale"], "--x-initial", "unique", "--x-assign", "unique",
        "-DSCHEDULE_CHECKS", "--top-module", bench["top"], "--Mdir", str(target), "-o", "bench",
        str(CELLS),
    ] + sources + [str(CHECKS)] + [str(local(name)) for name in bench["files"]]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        print(f"FAIL: verilator could not run: {error}")
        return None
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        return None
    return str(target / "bench")


def run(binary, plusargs, log):
    # Last printed line, schedule lines and the first failure of one run
    try:
        result = subprocess.run([binary] + plusargs.split(), capture_output=True, text=True,
                                timeout=TIME_OUT, cwd=ROOT)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "time-out\n"
    log.write_text(output)
    lines = [line for line in output.splitlines()
             if line.strip() and "$finish" not in line and not line.startswith("- ")]
    closing = lines[-1] if lines else ""
    failures = [line for line in lines
                if "BENCH FAIL" in line or line.startswith("%Error") or line == "time-out"]
    schedule = [line for line in lines if line.startswith("SCHEDULE ")]
    return closing, schedule, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/mut/schedule", help="build folder")
    parser.add_argument("--no-faults", action="store_true", help="skip the expected-fail runs")
    arguments = parser.parse_args()

    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    settings = design()
    period = settings["clocks"][0]["period_ns"]
    runs = [f"{local_cases(plusargs)} +period_ns={period}" for plusargs in settings["bench"]["plusargs"]]
    passed = True

    # Frozen RTL: every run passes, and each prints nonzero counts
    start = time.time()
    binary = build(ROOT / "rtl", out / "main", settings)
    print(f"build {time.time() - start:.0f} s")
    if binary is None:
        print("FAIL: the RTL bench with the schedule checks did not build")
        return 1
    logs = out / "main" / "logs"
    logs.mkdir(exist_ok=True)
    for plusargs in runs:
        name = re.sub(r" [+]cases=\S+", "", plusargs).replace(" +", ",").lstrip("+").split(",period_ns")[0]
        closing, schedule, failures = run(binary, plusargs, logs / f"{name}.log")
        good = closing == "BENCH PASS" and not failures and len(schedule) == 2
        passed &= good
        print(f"{'PASS' if good else 'FAIL'}  {name}")
        for line in schedule + failures[:2]:
            print(f"      {line}")

    # Planted schedule faults: the workload run must stop on a schedule line
    if not arguments.no_faults:
        for patch in sorted((TESTS / "faults").glob("*.patch")):
            fault = patch.stem
            folder = rtl_folder(fault, out / f"fault_{fault}")
            binary = build(folder, out / f"fault_{fault}", settings)
            if binary is None:
                print(f"FAIL  fault {fault}: did not build")
                passed = False
                continue
            closing, schedule, failures = run(binary, runs[0], out / f"fault_{fault}" / "workload.log")
            caught = bool(failures) and failures[0].startswith(FAULT_LINE)
            passed &= caught
            print(f"{'FAIL (expected)' if caught else 'FAIL: not caught by a schedule check'}  fault {fault}")
            for line in failures[:1] or [closing]:
                print(f"      {line}")

    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
