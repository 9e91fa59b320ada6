#!/usr/bin/env python3
# ============================================================================
# run_tests.py  Detector unit tests: build, run, summary
# ============================================================================

import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BUILD = ROOT / "build" / "bcjr"
CASES = BUILD / "cases"

TURNAROUND_LIMIT = 38
BLOCK_LIMIT = 2200

results = []


RTL = ["flint_pkg", "bcjr_pkg", "branch_square", "branch_cap", "min_tree", "bcjr_fetch", "bcjr_fwd",
       "bcjr_bwd", "bcjr_llr", "fwd_store", "bwd_store", "apr_store", "apr_rx", "ext_tx", "bcjr_ctrl",
       "bcjr_core"]


def build(bench, states, rtl=None):
    rtl = pathlib.Path(rtl) if rtl else ROOT / "rtl"
    out = BUILD / f"obj_{bench}_{states}"
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "3", "--top-module", bench, f"-GSTATES={states}", "-Mdir", str(out), "-o", bench]
    command += [str(rtl / f"{name}.sv") for name in RTL]
    command += [str(HERE / "sram_model.sv"), str(HERE / f"{bench}.sv")]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if done.returncode != 0:
        print(done.stdout[-3000:] + done.stderr[-3000:])
        return None
    return str(out / bench)


def generate(script, name, *options):
    out = CASES / name
    subprocess.run([sys.executable, str(HERE / script), "--out", str(out), *options],
                   check=True, capture_output=True)
    return out


def run(binary, *plusargs):
    if binary is None:
        return "", {}
    done = subprocess.run([binary, *plusargs], cwd=ROOT, capture_output=True, text=True, timeout=600)
    text = done.stdout + done.stderr
    figures = {key: int(value) for key, value in re.findall(r"FIGURE (\w+) (-?\d+)", text)}
    return text, figures


def passed(text):
    return "RESULT PASS" in text and "Assertion failed" not in text


def record(name, ok, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}".rstrip())


def silent_second_passes(case):
    lines = (case / "ext.hex").read_text().splitlines()
    beats = [int(line, 16) for line in lines if not line.startswith("//")]
    second = [beat for index, beat in enumerate(beats) if index % 1024 >= 512]
    return len(second) > 0 and all(beat & 0xFFFFFFFF == 0 for beat in second)


def no_channel(binary, states):
    # With every tap 0 the model's second-pass extrinsics are all 0, and the RTL must match them
    for channel in ("zero", "capped"):
        case = generate("gen_detector.py", f"core_{states}_{channel}", "--blocks", "3", "--seed", str(20 + states),
                        "--states", str(states), "--passes", "2", "--apriori", "extreme", "--channel", channel)
        text, figures = run(binary, f"+dir={case}", "+credit_delay=20")
        record(f"core states={states} no channel, {channel} samples", silent_second_passes(case) and passed(text),
               f"beats {figures.get('beats')}")


def corrupt(case, file_name, line):
    bad = CASES / (case.name + "_bad")
    bad.mkdir(exist_ok=True)
    for path in case.glob("*.hex"):
        lines = path.read_text().splitlines()
        if path.name == file_name:
            lines[line] = f"{int(lines[line], 16) ^ 1:0{len(lines[line])}x}"
        (bad / path.name).write_text("\n".join(lines) + "\n")
    return bad


def main():
    # ACS steps of both units, both slots interleaved, with stall bubbles
    for states in (8, 4, 16):
        binary = build("tb_recursion", states)
        styles = [("random", 1), ("random", 2), ("ties", 1), ("saturate", 1)] if states == 8 else [("random", 3)]
        for style, seed in styles:
            case = generate("gen_recursion.py", f"rec_{states}_{style}{seed}", "--states", str(states),
                            "--style", style, "--seed", str(seed))
            text, figures = run(binary, f"+dir={case}")
            record(f"recursion states={states} {style} seed={seed}", passed(text), f"steps {figures.get('steps')}")
        if states == 8:
            text, _ = run(binary, f"+dir={corrupt(case, 'expected.hex', 700)}")
            record("recursion sees a wrong expected state", "RESULT FAIL" in text)

    # Whole detector against the model extrinsics
    binary = build("tb_core", 8)
    case = generate("gen_detector.py", "core_one", "--blocks", "1", "--seed", "3", "--passes", "2")
    text, figures = run(binary, f"+dir={case}")
    record("core one block in one slot", passed(text), f"beats {figures.get('beats')}")

    case = generate("gen_detector.py", "core_mixed", "--blocks", "9", "--seed", "4")
    for plusargs in ([], ["+credit_delay=40", "+seed=2"], ["+apr_gap=5", "+seed=3"],
                     ["+quiet_rate=25", "+credit_delay=8", "+seed=4"], ["+block_gap=2500", "+seed=5"]):
        text, figures = run(binary, f"+dir={case}", *plusargs)
        record(f"core both slots {' '.join(plusargs) or 'free flow'}", passed(text), f"beats {figures.get('beats')}")
    text, _ = run(binary, f"+dir={corrupt(case, 'ext.hex', 2000)}")
    record("core sees a wrong extrinsic", "RESULT FAIL" in text)
    no_channel(binary, 8)

    case = generate("gen_detector.py", "core_extreme", "--blocks", "4", "--seed", "6", "--passes", "2",
                    "--apriori", "extreme", "--noise", "3000")
    text, figures = run(binary, f"+dir={case}", "+credit_delay=20")
    record("core extreme a priori and noise", passed(text), f"beats {figures.get('beats')}")

    # Sustained two-pass blocks: turnaround and cycles per block
    case = generate("gen_detector.py", "core_sustained", "--blocks", "10", "--seed", "7", "--passes", "2")
    text, figures = run(binary, f"+dir={case}")
    turnaround = figures.get("turnaround_max", 10 ** 6)
    per_block = figures.get("cycles_per_block", 10 ** 6)
    record("sustained schedule", passed(text) and turnaround <= TURNAROUND_LIMIT and per_block <= BLOCK_LIMIT,
           f"turnaround {figures.get('turnaround_min')}..{turnaround} cycles, {per_block} cycles per block")
    text, figures = run(binary, f"+dir={case}", "+apr_gap=6")
    record("schedule check sees a slow decoder", figures.get("turnaround_max", 0) > TURNAROUND_LIMIT,
           f"turnaround up to {figures.get('turnaround_max')} cycles")

    for states in (4, 16):
        binary = build("tb_core", states)
        case = generate("gen_detector.py", f"core_{states}", "--blocks", "4", "--seed", str(states),
                        "--states", str(states))
        text, figures = run(binary, f"+dir={case}", "+credit_delay=20")
        record(f"core states={states}", passed(text), f"beats {figures.get('beats')}")
        no_channel(binary, states)

    # Store sharing: without the write lag the assertion must fire
    scratch = BUILD / "rtl_unlag"
    subprocess.run([sys.executable, str(HERE / "unlag.py"), str(ROOT / "rtl"), str(scratch)], check=True)
    binary = build("tb_core", 8, scratch)
    text, _ = run(binary, f"+dir={CASES / 'core_sustained'}")
    fired = re.search(r"Assertion failed in \S+u_(fwd|bwd)_store", text)
    record("store sharing assertion fires without the write lag", fired is not None,
           fired.group(0) if fired else "")
    build("tb_core", 8)

    # Port units
    binary = build("tb_ports", 8)
    text, _ = run(binary)
    record("extrinsic and a priori ports", passed(text))

    count = sum(results)
    print(f"{count} passed, {len(results) - count} failed")
    return 0 if count == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
