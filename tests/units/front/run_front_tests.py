#!/usr/bin/env python3
# ============================================================================
# run_front_tests.py  Build and run the front-end unit tests
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "front"

MODELS = ["models/fakeram_256x64.sv", "models/fakeram7_128x64.sv"]
WRAPPERS = ["rtl/flint_pkg.sv", "rtl/sram_256x64.sv", "rtl/sram_128x64.sv",
            "rtl/rx_store.sv", "rtl/wgt_store.sv", "rtl/eq_store.sv"]

BENCHES = {
    "chan_est": ["rtl/chan_est.sv", "rtl/recip_divider.sv", "rtl/booth_sum.sv"],
    "fde_apply": ["rtl/fde_apply.sv", "rtl/complex_mult.sv", "rtl/booth_sum.sv"],
    "spec_rx": ["rtl/spec_rx.sv"],
    "time_rx": ["rtl/time_rx.sv"],
    "front": ["rtl/spec_rx.sv", "rtl/chan_est.sv", "rtl/recip_divider.sv", "rtl/booth_sum.sv",
              "rtl/fde_apply.sv", "rtl/complex_mult.sv", "rtl/time_rx.sv"],
}

# Project cases for the whole front end, with the run's own plusargs
FRONT_CASES = [
    ("short", ["+steady"]),
    ("pilots_params", ["+seed=1"]),
    ("reserved", ["+seed=2"]),
    ("no_pilot", ["+seed=3"]),
    ("workload", ["+steady"]),
]

RUNS = {
    "chan_est": [[]],
    "fde_apply": [["+steady"], ["+seed=1"], ["+seed=2"]],
    "spec_rx": [["+steady"], ["+seed=1"], ["+seed=2"]],
    "time_rx": [["+steady"], ["+seed=1"], ["+seed=2"]],
    "front": [],
}

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def build(bench, rtl):
    object_dir = BUILD / bench / "obj"
    object_dir.mkdir(parents=True, exist_ok=True)
    sources = [str(rtl / f[4:]) if f.startswith("rtl/") else str(ROOT / f)
               for f in WRAPPERS + BENCHES[bench] + MODELS]
    sources.append(str(HERE / f"{bench}_tb.sv"))
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", f"{bench}_tb", "--Mdir", str(object_dir),
               "-o", f"{bench}_tb"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    (BUILD / bench / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        return None
    return object_dir / f"{bench}_tb"


def run(bench, binary, plusargs, vectors):
    command = [str(binary), f"+vectors={vectors}"] + plusargs
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return 0, 1, "time-out"
    output = result.stdout + result.stderr
    name = "_".join(a.strip("+").replace("=", "").replace("/", "_") for a in plusargs) or "default"
    (BUILD / bench / f"run_{name}.log").write_text(output)
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    match = summaries[-1] if summaries else None
    if not match:
        tail = "\n".join(lines[-5:])
        return 0, 1, f"no summary line (exit {result.returncode}):\n{tail}"
    passed, failed = int(match.group(1)), int(match.group(2))
    bad = [line for line in lines if "Assertion failed" in line or line.startswith("%Error")]
    if bad or result.returncode != 0:
        return passed, failed + 1, "\n".join(bad[:5]) or f"exit {result.returncode}"
    return passed, failed, "\n".join(line for line in lines if line.startswith("FAIL"))[:2000]


def main():
    parser = argparse.ArgumentParser(description="front-end unit tests")
    parser.add_argument("benches", nargs="*", default=sorted(BENCHES))
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit in every bench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="RTL folder to test")
    arguments = parser.parse_args()

    total_passed = 0
    total_failed = 0
    for bench in arguments.benches:
        if bench == "front":
            runs = [(BUILD / "vectors" / f"front_{case}", plusargs + [f"+case=tests/cases/{case}"], case)
                    for case, plusargs in FRONT_CASES]
        else:
            runs = [(BUILD / "vectors" / bench, plusargs, None) for plusargs in RUNS[bench]]
        for vectors, _, case in runs:
            generate = [sys.executable, str(HERE / "front_vectors.py"), bench, str(vectors),
                        f"--seed={arguments.seed}"]
            if case:
                generate.append(f"--case={case}")
            if arguments.corrupt:
                generate.append("--corrupt")
            subprocess.run(generate, check=True)
        binary = build(bench, arguments.rtl.resolve())
        if binary is None:
            print(f"{bench}: build failed")
            total_failed += 1
            continue
        for vectors, plusargs, _ in runs:
            passed, failed, note = run(bench, binary, plusargs, vectors)
            label = " ".join(plusargs) or "default"
            print(f"{bench} {label}: {passed} passed, {failed} failed")
            if note:
                print("  " + note.replace("\n", "\n  "))
            total_passed += passed
            total_failed += failed

    print(f"{total_passed} passed, {total_failed} failed")
    return 0 if total_failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
