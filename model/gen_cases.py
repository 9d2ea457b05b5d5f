#!/usr/bin/env python3
# Bench case generator

import argparse
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import datr_model as model

SAMPLES_PER_BIT = 9 / 8
PULSE_REACH = 8
NOISE_RMS = 0.5
FLIP_RATE = 0.01
SIZE_LIMIT = 1 << 20
OUTPUT_FIFO_BEATS = 64
SLIP_ENABLE = 1 << 31

CASES = [
    {
        "name": "workload",
        "purpose": "full sector at nominal speed with the reset register values",
        "length": 36864,
        "offset": 0.0,
        "phase": 0.25,
        "amplitude": 10.0,
        "loop_gains": model.LOOP_GAINS_RESET,
        "slip": model.SLIP_RESET,
        "seed": 1,
    },
    {
        "name": "offset",
        "purpose": "end marker late inside the tolerance, loop tracks the offset",
        "length": 2003,
        "offset": 0.006,
        "phase": 0.2,
        "amplitude": 10.0,
        "loop_gains": 0x04020460,
        "slip": model.SLIP_RESET,
        "seed": 2,
    },
    {
        "name": "slip",
        "purpose": "end marker early inside the tolerance, slips of both signs",
        "length": 1501,
        "offset": -0.005,
        "phase": -0.1,
        "amplitude": 10.0,
        "loop_gains": model.LOOP_GAINS_RESET,
        "slip": 0x80040800,
        "seed": 3,
    },
    {
        "name": "tiny",
        "purpose": "short sector with a masked last group",
        "length": 37,
        "offset": 0.0,
        "phase": 0.2,
        "amplitude": 10.0,
        "loop_gains": model.LOOP_GAINS_RESET,
        "slip": model.SLIP_RESET,
        "seed": 4,
    },
    {
        "name": "lastslip",
        "purpose": "one slip, in the last group, with a frame longer than the output FIFO",
        "length": 605,
        "offset": 0.0,
        "phase": 0.15,
        "amplitude": 10.0,
        "loop_gains": model.LOOP_GAINS_RESET,
        "slip": None,
        "seed": 18,
    },
    {
        "name": "saturate",
        "purpose": "full-scale samples, output saturation and both loop clamps",
        "length": 997,
        "offset": 0.0,
        "phase": 0.3,
        "amplitude": 24.0,
        "loop_gains": 0x00FF00FF,
        "slip": model.SLIP_RESET,
        "seed": 5,
    },
]


def noise(generator):
    # Sum four uniforms for a near-Gaussian value of unit rms. Only random()
    # and IEEE arithmetic are used, so the cases do not depend on the platform.
    return (sum(generator.random() for _ in range(4)) - 2.0) * math.sqrt(3.0)


def synthesize(case):
    generator = random.Random(case["seed"])
    length = case["length"]
    spacing = SAMPLES_PER_BIT * (1.0 + case["offset"])

    # Draw the bits, with random neighbours on both sides of the sector
    margin = 2 * PULSE_REACH
    bits = [int(generator.random() < 0.5) for _ in range(length + 2 * margin)]

    # Sample the Lorentzian bit responses
    beat_count = math.ceil(length * spacing / model.SAMPLES_PER_BEAT)
    samples = []
    for index in range(beat_count * model.SAMPLES_PER_BEAT):
        centre = (index - case["phase"]) / spacing
        value = 0.0
        for bit in range(math.floor(centre) - PULSE_REACH, math.floor(centre) + PULSE_REACH + 1):
            distance = centre - bit
            level = 1 - 2 * bits[bit + margin]
            value += level / (1.0 + distance * distance)
        value = case["amplitude"] * value + NOISE_RMS * noise(generator)
        samples.append(max(-32, min(31, math.floor(value + 0.5))))

    # Make soft decisions from the true bits
    soft = []
    for index in range(length):
        bit = bits[index + margin]
        if generator.random() < FLIP_RATE:
            bit ^= 1
            reliability = (0, 1, 1, 2)[int(4 * generator.random())]
        else:
            reliability = (1, 2, 2, 3, 3, 3, 3, 3)[int(8 * generator.random())]
        soft.append(bit << 2 | reliability)

    return samples, soft, beat_count, spacing


def last_group_slip(lanes, case, samples, soft):
    # With LEAK 0 the slip sum of each group is its own error, and a slip changes
    # no later group of the pass. The threshold is set to the largest sum before
    # the last group, so that only the last group can pass it.
    result = model.run_pass(lanes, case["length"], samples, soft, case["loop_gains"], 0)
    sums = [record["s"] for record in result.groups]
    threshold = max(abs(value) for value in sums[:-1])
    if threshold > 0xFFFF:
        threshold = 0xFFFF
    return SLIP_ENABLE | threshold


def quarter_means(values):
    quarter = max(1, len(values) // 4)
    return (sum(abs(value) for value in values[:quarter]) / quarter,
            sum(abs(value) for value in values[-quarter:]) / quarter)


def timing_errors(result, case, spacing):
    # Measure each output's distance from its bit centre in bit periods
    errors = []
    for record in result.groups:
        for lane in range(result.lanes):
            index = record["g"] * result.lanes + lane
            if index >= result.length:
                break
            position = (record["acc"] + lane * model.NOM) / 65536
            errors.append((position - case["phase"] - index * spacing) / spacing)
    return errors


def purpose_faults(case, result, beat_count, statistics):
    length = case["length"]
    first, last = model.accept_window(length)
    expected = model.expected_beats(length)
    faults = []
    if not first <= beat_count <= last:
        faults.append(f"{beat_count} beats lie outside the window {first} .. {last}")
    name = case["name"]
    if name == "workload":
        if length != model.MAX_LENGTH or beat_count != expected or result.slips:
            faults.append("not a full nominal sector without slips")
    elif name == "offset":
        if beat_count <= expected:
            faults.append(f"end beat {beat_count} is not late (B = {expected})")
        if statistics["esum"][1] >= statistics["esum"][0]:
            faults.append("mean |esum| does not fall from the first to the last quarter")
        if statistics["timing"][1] >= statistics["timing"][0]:
            faults.append("timing error does not fall from the first to the last quarter")
    elif name == "slip":
        if beat_count >= expected:
            faults.append(f"end beat {beat_count} is not early (B = {expected})")
        if not result.counts["slips_up"] or not result.counts["slips_down"]:
            faults.append("slips of both signs are not reached")
    elif name == "tiny":
        if length % result.lanes == 0:
            faults.append(f"L = {length} is a multiple of P, so no lane is masked")
    elif name == "lastslip":
        slipped = [record["g"] for record in result.groups if record["slip"]]
        if slipped != [len(result.groups) - 1]:
            faults.append(f"slips in groups {slipped[:8]}, expected only the last group {len(result.groups) - 1}")
        if model.output_beats(length) <= OUTPUT_FIFO_BEATS:
            faults.append(f"{model.output_beats(length)} output beats fit the {OUTPUT_FIFO_BEATS}-beat output FIFO")
        # A command written on a clk_cfg edge lands in the last-beat cycle only when the pass length is odd
        if model.pass_cycles(length, result.lanes) % 2 == 0:
            faults.append(f"pass length {model.pass_cycles(length, result.lanes)} is even")
    elif name == "saturate":
        for key in ("saturated", "integ_clamp", "corr_clamp"):
            if not result.counts[key]:
                faults.append(f"{key} is not reached")
    return faults


def write_case(folder, case, samples, soft, beat_count, result):
    length = case["length"]
    prefix = os.path.join(folder, case["name"])
    config = [
        length,
        case["loop_gains"],
        case["slip"],
        beat_count,
        model.soft_beats(length),
        model.output_beats(length),
        len(samples),
        result.slips_register,
    ]
    model.write_hex(prefix + "_cfg.hex", config, 8)
    model.write_hex(prefix + "_fe.hex", model.beats_from_samples(samples), 6)
    model.write_hex(prefix + "_soft.hex", model.pack_soft(soft, length), 16)
    model.write_hex(prefix + "_out.hex", result.beats, 16)


def readme_text(lanes, rows):
    lines = [
        "Bench cases",
        "===========",
        "",
        "Every file in this folder is generated by ``model/gen_cases.py`` from the",
        "reference model and fixed seeds. Do not edit them by hand. Run ``make cases``",
        "to write them again, and ``make cases-check`` to compare them with a fresh run.",
        f"They are generated for P = {lanes}, which must equal the default of ``LANES``",
        "in ``rtl/datr.sv``, because the expected outputs hold only for that P.",
        "",
        "Files",
        "-----",
        "",
        "Each case ``NAME`` has four files, one value per line in hex without a prefix.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - lines",
        "     - content",
        "   * - ``NAME_cfg.hex``",
        "     - 8",
        "     - ``SECTOR_LENGTH``, ``LOOP_GAINS``, ``SLIP``, fe beats b, soft beats K,",
        "       output beats, captured samples 4b, ``SLIPS`` after the pass",
        "   * - ``NAME_fe.hex``",
        "     - b",
        "     - one ``fe_sample`` beat of 6 digits, sample 0 in bits 5:0; the start marker",
        "       goes with the first beat and the end marker with the last",
        "   * - ``NAME_soft.hex``",
        "     - K",
        "     - one ``dec_soft_data`` beat of 16 digits, bit 63 set on the last",
        "   * - ``NAME_out.hex``",
        "     - ceil(L/8)",
        "     - the expected ``dec_out_data`` beats of one pass",
        "",
        "Waveform",
        "--------",
        "",
        "The bits are random. Bit 0 is written as the positive level and bit 1 as the",
        "negative level, which matches the sign of the decision in the error detector.",
        "Each bit contributes a Lorentzian pulse with a PW50 of two bit periods, so the",
        "bit-spaced response is close to the PR2 target (1, 2, 1) with a small tail. The",
        "waveform is sampled at 9/8 of the bit rate, scaled by a frequency offset, shifted",
        "by an initial phase, given white noise of 0.5 LSB rms, rounded and clipped to",
        "6-bit two's complement. The number of beats covers exactly L bit periods, so",
        "a case with a positive offset ends late and one with a negative offset ends early.",
        "",
        "The soft decisions carry the true bits. About 1% of them are flipped, with a",
        "reliability of 0 to 2, and the rest have a random reliability of 1 to 3.",
        "",
        "Cases",
        "-----",
        "",
        "The phase is the position of bit 0 in samples. The timing error is the mean",
        "distance of the outputs from their bit centres, in bit periods, over the first",
        "and the last quarter of the pass.",
        "",
        "The ``SLIP`` value of ``lastslip`` comes from the model rather than from the table",
        "in ``model/gen_cases.py``. With LEAK 0 the slip sum of a group is its own error,",
        "so THRESHOLD is set to the largest sum before the last group, and only the last",
        "group slips. Its pass length is odd, and its frame is longer than the output FIFO.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - purpose",
        "     - L",
        "     - b (window)",
        "     - offset",
        "     - phase",
        "     - ``LOOP_GAINS``",
        "     - ``SLIP``",
        "     - slips (+/-)",
        "     - saturated outputs",
        "     - integ and corr clamps",
        "     - timing error",
    ]
    for row in rows:
        lines += [
            f"   * - ``{row['name']}``",
            f"     - {row['purpose']}",
            f"     - {row['length']:,}",
            f"     - {row['beats']:,} ({row['window'][0]:,} to {row['window'][1]:,})",
            f"     - {row['offset'] * 100:+.1f}%",
            f"     - {row['phase']}",
            f"     - 0x{row['loop_gains']:08X}",
            f"     - 0x{row['slip']:08X}",
            f"     - {row['counts']['slips_up']} / {row['counts']['slips_down']}",
            f"     - {row['counts']['saturated']}",
            f"     - {row['counts']['integ_clamp']} and {row['counts']['corr_clamp']}",
            f"     - {row['timing'][0]:.3f} to {row['timing'][1]:.3f}",
        ]
    return "\n".join(lines) + "\n"


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Write the bench cases.")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--rtl", default=os.path.join(root, "rtl", "datr.sv"))
    parser.add_argument("--lanes", type=int, help="P for a trial run; default from --rtl")
    arguments = parser.parse_args()

    start = time.monotonic()
    if arguments.lanes is not None:
        if not 3 <= arguments.lanes <= 5:
            sys.exit(f"gen_cases: P = {arguments.lanes} is outside 3 .. 5")
        lanes = arguments.lanes
        print(f"gen_cases: P = {lanes} from --lanes")
    else:
        lanes = model.lanes_from_rtl(arguments.rtl)
        print(f"gen_cases: P = {lanes} from {arguments.rtl}")
    os.makedirs(arguments.out, exist_ok=True)

    rows = []
    failures = []
    for case in CASES:
        name = case["name"]
        samples, soft, beat_count, spacing = synthesize(case)
        if case["slip"] is None:
            case = {**case, "slip": last_group_slip(lanes, case, samples, soft)}
        result = model.run_pass(lanes, case["length"], samples, soft, case["loop_gains"], case["slip"])
        statistics = {
            "esum": quarter_means([record["esum"] for record in result.groups]),
            "timing": quarter_means(timing_errors(result, case, spacing)),
        }
        write_case(arguments.out, case, samples, soft, beat_count, result)

        counts = result.counts
        print(f"gen_cases: {name}: L = {case['length']}, b = {beat_count} "
              f"(B = {model.expected_beats(case['length'])}, window {model.accept_window(case['length'])}), "
              f"groups = {len(result.groups)}")
        print(f"gen_cases: {name}: slips +{counts['slips_up']} -{counts['slips_down']} "
              f"(SLIPS 0x{result.slips_register:04X}, SLIP 0x{case['slip']:08X}), "
              f"saturated {counts['saturated']}, integ clamp {counts['integ_clamp']}, "
              f"corr clamp {counts['corr_clamp']}, slip sum clamp {counts['slip_sum_clamp']}")
        print(f"gen_cases: {name}: mean |esum| {statistics['esum'][0]:.1f} -> {statistics['esum'][1]:.1f}, "
              f"timing error {statistics['timing'][0]:.3f} -> {statistics['timing'][1]:.3f} bit "
              f"(first -> last quarter)")

        faults = purpose_faults(case, result, beat_count, statistics)
        for fault in faults:
            print(f"gen_cases: {name}: FAIL: {fault}")
        if faults:
            failures.append(name)

        rows.append({
            **case,
            "beats": beat_count,
            "window": model.accept_window(case["length"]),
            "counts": dict(counts),
            "timing": statistics["timing"],
        })

    with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
        handle.write(readme_text(lanes, rows))

    # Keep the folder small enough for the repository
    size = sum(os.path.getsize(os.path.join(arguments.out, entry)) for entry in os.listdir(arguments.out))
    print(f"gen_cases: {size:,} bytes in {arguments.out}, {time.monotonic() - start:.1f} s")
    if size >= SIZE_LIMIT:
        failures.append(f"size {size:,} bytes")

    if failures:
        sys.exit(f"gen_cases: FAIL: {', '.join(failures)}")
    print("gen_cases: all cases reach their purpose")


if __name__ == "__main__":
    main()
