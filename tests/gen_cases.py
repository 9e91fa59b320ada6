#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Test vectors of the slice from the reference model
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import flint_model as model  # noqa: E402

SPECTRUM_SCALE = 32
CHANNEL_UNITY = 4096

UNIQUE_WORD = np.array([
    [int(c) for c in "2332000123301332302021123210130222230222321303300330011033303330"],
    [int(c) for c in "1221332110110323210320131020230130012223222202332022232112230221"],
])

TAPS = {
    "mild":     (64, 16, 6, -3, 1, 1),
    "medium":   (64, 22, -9, 5, -3, 2),
    "long":     (56, 26, -4, 8, -2, 3),
    "tight":    (48, 24, 8, -4, 2, 1),
    "short":    (72, 12, -6, 2, 2, -1),
    "negative": (64, -20, 10, -6, 4, -2),
    "none":     (0, 0, 0, 0, 0, 0),
}


def packet(taps, noise_var, passes):
    return ("packet", model.Params(TAPS[taps], noise_var, passes == 2))


PILOT = ("pilot",)
DATA = ("data",)
RESERVED = ("reserved",)


def alternating(sets):
    items = []
    for index, (taps, noise_var, passes) in enumerate(sets):
        if index % 2 == 0:
            items += [packet(taps, noise_var, passes), PILOT, DATA]
        else:
            items += [PILOT, packet(taps, noise_var, passes), DATA]
    return items


# Channel noise follows the noise variance of each block's own set unless a case fixes it
CASES = {
    "workload": dict(seed=101, items=[packet("medium", 1500, 2), PILOT] + [DATA] * 16),
    "narrow": dict(seed=102, items=[packet("tight", 2500, 2), PILOT] + [DATA] * 6),
    "pilots_params": dict(seed=103, items=alternating([
        ("mild", 20, 2),
        ("negative", 600, 2),
        ("long", 1200, 2),
        ("short", 2500, 1),
        ("medium", 5000, 2),
        ("tight", 10000, 2),
        ("mild", 20000, 1),
        ("negative", 40000, 2),
    ])),
    "passes_mixed": dict(seed=104, items=[
        packet("mild", 1200, 1), PILOT, DATA,
        packet("mild", 1200, 2), DATA, DATA,
        packet("mild", 1200, 1), DATA, DATA, DATA,
        packet("mild", 1200, 2), DATA,
        packet("mild", 1200, 1), DATA,
        packet("mild", 1200, 2), DATA, DATA,
    ]),
    "ends_odd": dict(seed=105, items=[packet("short", 2000, 2), PILOT] + [DATA] * 5),
    "ends_even": dict(seed=106, items=[packet("long", 3000, 2), PILOT] + [DATA] * 4),
    "short": dict(seed=107, noise=16, items=[PILOT, DATA, DATA]),
    "no_pilot": dict(seed=108, items=[packet("mild", 1500, 2), DATA, DATA, PILOT, DATA, DATA]),
    "reserved": dict(seed=109, reserved_bits=True, items=[
        packet("medium", 1500, 2), RESERVED, PILOT, DATA,
        RESERVED, DATA, RESERVED, RESERVED,
        packet("medium", 1500, 1), DATA, RESERVED,
    ]),
    "no_channel": dict(seed=110, samples=["zero", "random"], apriori="full_range",
                       items=[packet("none", 4096, 2), DATA, DATA]),
    "buffers_held": dict(seed=111, items=[packet("mild", 1500, 2), PILOT] + [DATA] * 5 +
                         [packet("short", 2000, 1), DATA]),
}


# ============================================================================
# Signal chain outside the slice
# ============================================================================

def rail_samples(codes, taps, rng):
    levels = np.concatenate([np.full(5, -3.0), 2.0 * codes - 3.0])
    mismatch = np.array(taps, dtype=float) + 0.3 * rng.standard_normal(6)
    return 16.0 * np.convolve(levels, mismatch)[5:5 + model.STEPS]


def spectrum_power(taps):
    return 2.0 * 256.0 * 5.0 * float(np.sum(np.square(taps))) * model.BINS / SPECTRUM_SCALE ** 2


def bin_noise(noise_var, taps, rng):
    sigma = np.sqrt(noise_var * spectrum_power(taps) / 2.0 ** 15 / 2.0)
    return sigma * (rng.standard_normal(model.BINS) + 1j * rng.standard_normal(model.BINS))


def random_channel(rng):
    impulse = np.zeros(model.BINS, dtype=complex)
    impulse[0] = 1.0
    count = int(rng.integers(2, 5))
    delays = rng.choice(np.arange(1, 24), size=count, replace=False)
    magnitudes = rng.uniform(0.3, 1.0, size=count)
    magnitudes *= rng.uniform(0.2, 0.45) / magnitudes.sum()
    impulse[delays] = magnitudes * np.exp(2j * np.pi * rng.uniform(size=count))
    gain = rng.uniform(0.8, 1.4) * np.exp(2j * np.pi * rng.uniform())
    return CHANNEL_UNITY * gain * np.fft.fft(impulse)


def quantize(values, bits):
    limit = 1 << (bits - 1)
    return np.clip(np.round(values), -limit, limit - 1).astype(np.int64)


def pilot_spectrum():
    return 1j ** model.pilot_codes()


def engine_time_samples(equalized, channel):
    weight = equalized.wr + 1j * equalized.wi
    gain = np.mean(np.real(weight * channel)) / 2.0 ** 24
    spectrum = equalized.zr + 1j * equalized.zi
    samples = 256.0 * SPECTRUM_SCALE * np.fft.ifft(spectrum) / gain
    return quantize(samples.real, 24), quantize(samples.imag, 24)


def apriori(codes, rng):
    strength = rng.uniform(20.0, 40.0)
    values = []
    for bits in (model.BIT0[codes], model.BIT1[codes]):
        soft = (1 - 2 * bits) * strength + strength / 3.0 * rng.standard_normal(codes.size)
        values.append(model.sat8(np.round(soft).astype(np.int64)))
    return values


# Any 8-bit value, with the extremes at the two steps of the first beat pair
def apriori_full_range(rng):
    la0 = rng.integers(-128, 128, size=model.STEPS)
    la1 = rng.integers(-128, 128, size=model.STEPS)
    la0[model.HALF], la1[model.HALF] = 126, 0
    la0[model.HALF - 1], la1[model.HALF - 1] = 127, -128
    return [la0, la1]


def override_samples(kind, rng):
    if kind == "zero":
        return np.zeros(model.STEPS, dtype=np.int64), np.zeros(model.STEPS, dtype=np.int64)
    return tuple(rng.integers(-(1 << 23), 1 << 23, size=model.STEPS) for _ in range(2))


# ============================================================================
# One case
# ============================================================================

def build(case, states):
    rng = np.random.default_rng(case["seed"])
    params = model.RESET_PARAMS
    channel = np.full(model.BINS, CHANNEL_UNITY, dtype=complex)
    spec_in = []
    transmitted = []

    for item in case["items"]:
        reserved = int(rng.integers(0, 1 << 62)) if case.get("reserved_bits") else 0
        noise_var = case.get("noise", params.noise_var)

        if item[0] == "packet":
            params = item[1]
            spec_in += model.parameter_packet(params, reserved)

        elif item[0] == "reserved":
            spec_in.append(model.header_word(model.HEADER_RESERVED, reserved=reserved))

        elif item[0] == "pilot":
            channel = random_channel(rng)
            received = channel * pilot_spectrum() + bin_noise(noise_var, params.taps, rng)
            spec_in.append(model.header_word(model.HEADER_PILOT, reserved=reserved))
            spec_in += model.pack_block(quantize(received.real, 16), quantize(received.imag, 16))

        else:
            codes = rng.integers(0, 4, size=(2, model.STEPS))
            codes[:, :64] = UNIQUE_WORD
            samples = rail_samples(codes[0], params.taps, rng) + 1j * rail_samples(codes[1], params.taps, rng)
            spectrum = np.fft.fft(samples) / SPECTRUM_SCALE
            received = channel * spectrum / CHANNEL_UNITY + bin_noise(noise_var, params.taps, rng)
            spec_in.append(model.header_word(model.HEADER_DATA, reserved=reserved))
            spec_in += model.pack_block(quantize(received.real, 16), quantize(received.imag, 16))
            transmitted.append((codes, channel, params))

    equalized = model.front_end(model.parse_spectrum(spec_in))
    time_in = []
    apr_in = []
    for index, (block, (codes, channel, params)) in enumerate(zip(equalized, transmitted)):
        if "samples" in case:
            sample_i, sample_q = override_samples(case["samples"][index], rng)
        else:
            sample_i, sample_q = engine_time_samples(block, channel)
        time_in += [model.pack_time(i, q) for i, q in zip(sample_i, sample_q)]
        if params.two_pass:
            for rail in range(2):
                if case.get("apriori") == "full_range":
                    apr_in += model.apr_beats(*apriori_full_range(rng))
                else:
                    apr_in += model.apr_beats(*apriori(codes[rail], rng))

    result = model.run_slice(spec_in, time_in, apr_in, states)
    return spec_in, time_in, apr_in, result, [codes for codes, _, _ in transmitted]


def bit_errors(result, codes):
    counts = {"pass 1": [0, 0], "pass 1 of two-pass": [0, 0], "pass 2": [0, 0]}
    for block, block_codes in zip(result.blocks, codes):
        for index, rail_pass in enumerate(block.passes):
            b0, b1 = rail_pass.bits()
            truth = block_codes[index % 2]
            errors = int(np.sum(b0 != model.BIT0[truth]) + np.sum(b1 != model.BIT1[truth]))
            keys = ["pass 2"] if index >= 2 else ["pass 1"]
            if index < 2 and block.equalized.params.two_pass:
                keys.append("pass 1 of two-pass")
            for key in keys:
                counts[key][0] += errors
                counts[key][1] += 2 * model.STEPS
    return counts


# ============================================================================
# Files
# ============================================================================

def write_hex(path, name, words, bits):
    digits = (bits + 3) // 4
    lines = [f"// generated by tests/gen_cases.py, case {name}; do not edit"]
    lines += [f"{int(word):0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def write_case(directory, name, spec_in, time_in, apr_in, result):
    directory.mkdir(parents=True, exist_ok=True)
    two_pass = [int(block.equalized.params.two_pass) for block in result.blocks]
    summary = [len(spec_in), len(result.blocks), len(result.spec_out), len(result.ext),
               len(apr_in), sum(two_pass), 0, 0] + two_pass
    write_hex(directory / "spec_in.hex", name, spec_in, 64)
    write_hex(directory / "spec_out.hex", name, result.spec_out, 64)
    write_hex(directory / "time_in.hex", name, time_in, 48)
    write_hex(directory / "ext.hex", name, result.ext, 42)
    write_hex(directory / "apr.hex", name, apr_in, 33)
    write_hex(directory / "case.hex", name, summary, 32)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--states", type=int, default=4)
    parser.add_argument("--output", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    for name in arguments.cases:
        spec_in, time_in, apr_in, result, codes = build(CASES[name], arguments.states)
        write_case(arguments.output / name, name, spec_in, time_in, apr_in, result)
        report = [f"{name:14s} blocks {len(result.blocks):2d}"]
        for key, (errors, bits) in bit_errors(result, codes).items():
            rate = errors / bits if bits else float("nan")
            report.append(f"{key} BER {rate:.1e} ({errors}/{bits})")

        print("  ".join(report))

if __name__ == "__main__":
    main()
