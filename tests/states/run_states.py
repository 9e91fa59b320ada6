#!/usr/bin/env python3
# ============================================================================
# run_states.py  Top-level bench at 8 and 16 trellis states
# ============================================================================

import json
import pathlib
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "states"
DESIGN = json.loads((ROOT / "design.json").read_text())
SIZES = [8, 16]


def generate(states):
    out = BUILD / f"cases{states}"
    subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--states", str(states),
                    "--output", str(out)], cwd=ROOT, check=True, capture_output=True)
    return out


# The bench has no parameter of its own, so a copy of it sets the size
def build(states):
    folder = BUILD / f"tb{states}"
    folder.mkdir(parents=True, exist_ok=True)
    source = (ROOT / "tb" / "flint_det_tb.sv").read_text()
    sized, count = re.subn(r"^  flint_det dut \(", f"  flint_det #(.STATES({states})) dut (", source,
                           flags=re.M)
    if count != 1:
        raise SystemExit(f"FAIL: the bench's flint_det instance was not found ({count} matches)")
    (folder / "flint_det_tb.sv").write_text(sized)
    command = ["verilator", "--binary", "--timing", "--timescale", DESIGN["bench"]["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "3", "-Irtl",
               "--top-module", DESIGN["bench"]["top"], "-Mdir", str(folder / "obj"), "-o", "bench"]
    command += DESIGN["files"] + ["tests/clock/cell_models.sv", str(folder / "flint_det_tb.sv")]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if done.returncode != 0:
        print(done.stdout[-3000:] + done.stderr[-3000:])
        raise SystemExit(f"FAIL: bench at {states} states does not build")
    return folder / "obj" / "bench"


# A run passes when the bench ends on BENCH PASS with no failure on the way
def run(binary, cases, plusargs):
    try:
        done = subprocess.run([str(binary), f"+cases={cases}", *plusargs.split()], cwd=ROOT,
                              capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return False, "time-out"
    text = done.stdout + done.stderr
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    good = done.returncode == 0 and verdicts == ["BENCH PASS"] and "%Error" not in text
    figures = re.findall(r"FIGURE cycles_per_block (\d+)", text)
    detail = next((line for line in lines if "BENCH FAIL" in line or "%Error" in line), "")
    if figures:
        detail = f"{detail} cycles_per_block {figures[-1]}".strip()
    if not verdicts and not detail:
        detail = f"no verdict, exit {done.returncode}"
    return good, detail


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    runs = DESIGN["bench"]["plusargs"]
    with ThreadPoolExecutor(len(SIZES)) as pool:
        cases = dict(zip(SIZES, pool.map(generate, SIZES)))
        binaries = dict(zip(SIZES, pool.map(build, SIZES)))

    jobs = [(states, plusargs) for states in SIZES for plusargs in runs]
    with ThreadPoolExecutor(4) as pool:
        results = list(pool.map(lambda job: run(binaries[job[0]], cases[job[0]], job[1]), jobs))
    failed = 0
    for (states, plusargs), (good, detail) in zip(jobs, results):
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  states={states} {plusargs}  {detail}")
    print(f"{len(jobs) - failed} of {len(jobs)} runs passed")

    # Planted failure: the 8-state slice against the 16-state cases
    good, detail = run(binaries[8], cases[16], runs[0])
    if good:
        failed += 1
        print(f"FAIL  8-state slice passed the 16-state cases: {detail}")
    else:
        print(f"FAIL (expected)  8-state slice against the 16-state cases: {detail}")

    if failed:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
