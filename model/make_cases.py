#!/usr/bin/env python3
# =============================================================================
# make_cases.py : testbench vectors and self-check for mondego_dec
# =============================================================================

import argparse
import math
import pathlib
import random
import sys
from dataclasses import dataclass

import numpy as np

import mondego_model as model

# =============================================================================
# Cases
# =============================================================================


@dataclass(frozen=True)
class Case:
    name:         str
    mode:         str
    words:        int
    seed:         int
    amplitude:    float
    tone_offset:  float
    notch_offset: float
    noise:        float


CASES = (
    Case("wide",   "wide",   12288, 1101, 3.0, -0.0031, 0.0040, 0.15),
    Case("narrow", "narrow", 16384, 2203, 3.0, -0.0017, 0.0040, 0.15),
)

CONTROL    = model.RESET_CONTROL
NCO_FREQ   = model.RESET_NCO_FREQ
LMS_CONFIG = model.RESET_LMS_CONFIG
TUNE_CODE  = model.RESET_TUNE_CODE

PLAN_WORDS = 192
ROOT       = pathlib.Path(__file__).resolve().parent.parent
CASES_DIR  = ROOT / "tests" / "cases"

# =============================================================================
# Modulator stimulus
# =============================================================================

FRACTION = 16
ONE      = 1 << FRACTION


def modulator(case):
    """Fourth-order error-feedback bandpass loop with a 4-bit quantizer."""
    rng   = random.Random(case.seed)
    theta = 2 * math.pi * (0.25 + case.notch_offset)
    a     = -2 * math.cos(theta)
    ntf   = [2 * a, a * a + 2, 2 * a, 1.0]
    gains = [round(value * ONE) for value in ntf]

    errors = [0, 0, 0, 0]
    words  = []
    for w in range(case.words):
        tone   = case.amplitude * math.cos(2 * math.pi * (0.25 + case.tone_offset) * w)
        dither = case.noise * (rng.random() - rng.random())
        u      = round((tone + dither) * ONE)

        feedback = sum(gain * error for gain, error in zip(gains, errors)) >> FRACTION
        v        = u + feedback
        level    = model.clamp((v + ONE // 2) >> FRACTION, -8, 7)
        errors   = [level * ONE - v] + errors[:3]
        words.append(level & 0xF)
    return words

# =============================================================================
# Coefficient plan
# =============================================================================


def lowpass(taps):
    """Decimate-by-2 lowpass with a small complex part, 12-bit taps."""
    center = (taps - 1) / 2
    offset = np.arange(taps) - center
    window = np.kaiser(taps, 7.0)
    real   = 0.5 * np.sinc(0.5 * offset) * window
    real  /= real.sum()
    shaped = 2048 * real * np.exp(2j * np.pi * 0.01 * offset)
    tap_i  = [model.clamp(int(round(value)), -2048, 2047) for value in shaped.real]
    tap_q  = [model.clamp(int(round(value)), -2048, 2047) for value in shaped.imag]
    return list(zip(tap_i, tap_q))


def coefficient_plan():
    wide   = lowpass(model.MODES["wide"].taps)
    narrow = lowpass(model.MODES["narrow"].taps)
    banks  = []
    for k in range(model.LANES):
        bank = [0] * PLAN_WORDS
        for t in range(model.MODES["wide"].segment):
            bank[t] = model.pack_plan_word(*wide[16 * k + t])
        for t in range(model.MODES["narrow"].segment):
            bank[model.NARROW_OFFSET + t] = model.pack_plan_word(*narrow[32 * k + t])
        banks.append(bank)
    return banks

# =============================================================================
# Files
# =============================================================================


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def read_lines(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path.read_text().splitlines()


def hex32(value):
    return f"{value & 0xFFFF_FFFF:08x}"


def output_line(bb_i, bb_q):
    return f"{bb_i & 0xFFFF:04x}{bb_q & 0xFFFF:04x}"


def write_case(folder, case, words, banks, result):
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "words.hex", [f"{word:x}" for word in words])
    write_lines(folder / "coef.hex", [hex32(word) for bank in banks for word in bank])
    write_lines(folder / "expect.hex", [output_line(i, q) for _, i, q in result.outputs])
    write_lines(folder / "tune.hex", [hex32(window.code) for window in result.windows])
    write_lines(folder / "error.hex", [hex32(window.ntf_error) for window in result.windows])
    write_lines(folder / "case.txt", [
        f"mode {case.mode}",
        f"words {len(words)}",
        f"outputs {len(result.outputs)}",
        f"windows {len(result.windows)}",
        f"nco_freq {NCO_FREQ:08x}",
        f"lms_config {LMS_CONFIG:08x}",
        f"control {CONTROL:08x}",
    ])

# =============================================================================
# Summary
# =============================================================================


def changed_by_adaptation(words, banks, case, result):
    fixed = model.run(words, banks, case.mode, CONTROL & ~0x4, NCO_FREQ, LMS_CONFIG, TUNE_CODE)
    changed = [a[0] for a, b in zip(result.outputs, fixed.outputs) if a != b]
    return changed


def summary(case, words, banks, result):
    largest = max(max(abs(i), abs(q)) for _, i, q in result.outputs)
    changed = changed_by_adaptation(words, banks, case, result)
    first   = changed[0] if changed else None
    print(f"case {case.name}")
    print(f"  words        {len(words)}")
    print(f"  outputs      {len(result.outputs)} (m {result.outputs[0][0]} to {result.outputs[-1][0]})")
    print(f"  windows      {len(result.windows)}")
    print(f"  tune codes   {' '.join(hex32(window.code) for window in result.windows)}")
    print(f"  ntf errors   {' '.join(str(window.error) for window in result.windows)}")
    print(f"  tap errors   {' '.join(str(window.tap_error) for window in result.windows)}")
    print(f"  swaps at m   {' '.join(str(m) for m in result.swaps)}")
    print(f"  adapted      {len(changed)} outputs differ from a run without adaptation, first m {first}")
    print(f"  largest      {largest}")
    return changed

# =============================================================================
# Generation
# =============================================================================


def generate(folder):
    banks = coefficient_plan()
    for case in CASES:
        words  = modulator(case)
        result = model.run(words, banks, case.mode, CONTROL, NCO_FREQ, LMS_CONFIG, TUNE_CODE)
        changed = summary(case, words, banks, result)
        if not changed:
            raise SystemExit(f"case {case.name}: no output shows a tap adaptation")
        write_case(folder / case.name, case, words, banks, result)

# =============================================================================
# Plain recomputation
# =============================================================================


class CheckError(Exception):
    pass


def plain_front_end(words, mode, frequency):
    d     = np.array([model.word_value(int(word, 16)) for word in words], dtype=np.int64)
    index = [((w * frequency) % (1 << 24)) >> 14 for w in range(len(words))]

    def table(p):
        return math.floor(2047 * math.sin(2 * math.pi * (p + 0.5) / 1024) + 0.5)

    sine   = np.array([table(p) for p in index], dtype=np.int64)
    cosine = np.array([table((p + 256) % 1024) for p in index], dtype=np.int64)

    kernel = np.ones(1, dtype=np.int64)
    for _ in range(model.CIC_ORDER):
        kernel = np.convolve(kernel, np.ones(mode.decimation, dtype=np.int64))

    count = len(words) // mode.decimation
    last  = mode.decimation * np.arange(1, count + 1) - 1
    c_i   = np.convolve(d * cosine, kernel)[last] >> mode.shift
    c_q   = np.convolve(-(d * sine), kernel)[last] >> mode.shift
    return c_i, c_q


def plain_reference(words, coef_lines, mode_name, control, frequency, lms_config, tune_code):
    mode   = model.MODES[mode_name]
    config = model.decode_registers(control, frequency, lms_config)
    c_i, c_q = plain_front_end(words, mode, config.nco_freq)

    # taps in filter order
    offset = model.PLAN_STRIDE * config.plan_select
    offset += model.NARROW_OFFSET if mode_name == "narrow" else 0
    plan   = [int(line, 16) for line in coef_lines]
    h16_i  = np.zeros(mode.taps, dtype=np.int64)
    h16_q  = np.zeros(mode.taps, dtype=np.int64)
    for i in range(mode.taps):
        word = plan[PLAN_WORDS * (i // mode.segment) + offset + i % mode.segment]
        h16_i[i] = 16 * model.signed(word, 12)
        h16_q[i] = 16 * model.signed(word >> 12, 12)

    # window sums
    e_i = np.clip(np.diff(c_i, prepend=0), -32768, 32767)
    e_q = np.clip(np.diff(c_q, prepend=0), -32768, 32767)
    a_terms = np.concatenate(([0], e_i[:-1])) * e_q
    b_terms = np.concatenate(([0], e_q[:-1])) * e_i
    length  = 1 << config.window_log2
    windows = len(c_i) // length

    codes    = []
    errors   = []
    versions = [(0, h16_i.copy(), h16_q.copy())]
    code     = tune_code
    for j in range(windows):
        span  = slice(j * length, (j + 1) * length)
        error = int(a_terms[span].sum()) - int(b_terms[span].sum())
        if config.tune_enable:
            code = min(max(code + (error >> config.step_shift), 0), 0xFFFF_FFFF)
        codes.append(code)
        errors.append(min(max(error, -(1 << 31)), (1 << 31) - 1))

        mu = (j + 1) * length // 2
        if not config.adapt_enable or 2 * mu + 1 >= len(c_i):
            continue
        g      = min(max(error >> config.tap_shift, -128), 127)
        newest = 2 * mu + 1 - np.arange(mode.taps)
        h16_i  = np.clip(h16_i + ((g * c_i[newest]) >> 8), -32768, 32767)
        h16_q  = np.clip(h16_q - ((g * c_q[newest]) >> 8), -32768, 32767)
        versions.append((mu + 2, h16_i.copy(), h16_q.copy()))

    outputs = []
    for m in range(mode.first_output, len(c_i) // 2):
        _, tap_i, tap_q = [v for v in versions if v[0] <= m][-1]
        tap_i  = tap_i >> 4
        tap_q  = tap_q >> 4
        newest = 2 * m + 1 - np.arange(mode.taps)
        x_i    = c_i[newest]
        x_q    = c_q[newest]
        acc_i  = int(np.dot(tap_i, x_i) - np.dot(tap_q, x_q))
        acc_q  = int(np.dot(tap_i, x_q) + np.dot(tap_q, x_i))
        bb_i   = min(max((acc_i + 1024) >> 11, -32768), 32767)
        bb_q   = min(max((acc_q + 1024) >> 11, -32768), 32767)
        outputs.append(output_line(bb_i, bb_q))
    return outputs, [hex32(code) for code in codes], [hex32(error) for error in errors]

# =============================================================================
# Self-check
# =============================================================================


def compare(name, expected, found):
    if len(expected) != len(found):
        raise CheckError(f"{name}: {len(found)} lines, {len(expected)} expected")
    wrong = [q for q, (a, b) in enumerate(zip(expected, found)) if a != b]
    if wrong:
        q = wrong[0]
        raise CheckError(f"{name}: {len(wrong)} lines differ, first line {q}: "
                         f"file {found[q]}, recomputed {expected[q]}")


def check_format(name, lines, count, digits):
    if len(lines) != count:
        raise CheckError(f"{name}: {len(lines)} lines, {count} expected")
    for q, line in enumerate(lines):
        if len(line) != digits or any(ch not in "0123456789abcdefABCDEF" for ch in line):
            raise CheckError(f"{name}: line {q} is not {digits} hex digits: {line!r}")


def check_case(folder):
    fields = dict(line.split() for line in read_lines(folder / "case.txt"))
    for key in ("mode", "words", "outputs", "windows", "nco_freq", "lms_config", "control"):
        if key not in fields:
            raise CheckError(f"{folder.name}: case.txt has no {key}")
    mode_name  = fields["mode"]
    mode       = model.MODES[mode_name]
    control    = int(fields["control"], 16)
    frequency  = int(fields["nco_freq"], 16)
    lms_config = int(fields["lms_config"], 16)
    windows    = int(fields["windows"])
    outputs    = int(fields["outputs"])

    words  = read_lines(folder / "words.hex")
    coef   = read_lines(folder / "coef.hex")
    expect = read_lines(folder / "expect.hex")
    tune   = read_lines(folder / "tune.hex")
    error  = read_lines(folder / "error.hex")
    check_format("words.hex", words, int(fields["words"]), 1)
    check_format("coef.hex", coef, model.LANES * PLAN_WORDS, 8)
    check_format("expect.hex", expect, outputs, 8)
    check_format("tune.hex", tune, windows, 8)
    check_format("error.hex", error, windows, 8)

    # plain sums against the files
    plain_out, plain_tune, plain_error = plain_reference(
        words, coef, mode_name, control, frequency, lms_config, TUNE_CODE)
    compare("expect.hex (plain)", plain_out, expect)
    compare("tune.hex (plain)", plain_tune, tune)
    compare("error.hex (plain)", plain_error, error)

    # lane model against the files
    banks  = [[int(line, 16) for line in coef[PLAN_WORDS * k:PLAN_WORDS * (k + 1)]]
              for k in range(model.LANES)]
    result = model.run([int(word, 16) for word in words], banks, mode_name,
                       control, frequency, lms_config, TUNE_CODE)
    compare("expect.hex (lanes)", [output_line(i, q) for _, i, q in result.outputs], expect)
    compare("tune.hex (lanes)", [hex32(w.code) for w in result.windows], tune)
    compare("error.hex (lanes)", [hex32(w.ntf_error) for w in result.windows], error)
    if result.outputs[0][0] != mode.first_output:
        raise CheckError(f"first output is m {result.outputs[0][0]}, not {mode.first_output}")
    return len(expect), windows


def check(folder):
    failures = 0
    for case in CASES:
        try:
            outputs, windows = check_case(folder / case.name)
            print(f"check {case.name}: pass ({outputs} outputs, {windows} windows)")
        except (CheckError, KeyError, ValueError) as problem:
            print(f"check {case.name}: FAIL: {problem}")
            failures += 1
    return failures

# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="mondego_dec testbench vectors")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--cases", type=pathlib.Path, default=CASES_DIR)
    arguments = parser.parse_args()

    if arguments.check:
        sys.exit(1 if check(arguments.cases) else 0)
    generate(arguments.out)


if __name__ == "__main__":
    main()
