#!/usr/bin/env python3
# DATR reference model

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_coef import GAIN, PHASES, TAPS, WIDTH, coef_table

NOM = 73728
FRACTION_BITS = 16
PHASE_SHIFT = 11
LOOP_DELAY = 12

SAMPLE_BITS = 6
SAMPLES_PER_BEAT = 4
SAMPLES_PER_WORD = 42
SOFT_PER_BEAT = 21
SOFT_LAST_BIT = 63
OUTPUTS_PER_BEAT = 8
MAX_LENGTH = 36864

LOOP_GAINS_RESET = 0x0A040806
SLIP_RESET = 0x00062000

OUTPUT_RANGE = (-128, 127)
INTEG_RANGE = (-32768, 32767)
CORR_RANGE = (-65536, 65535)
SLIP_SUM_RANGE = (-524288, 524287)
SLIP_COUNT_LIMIT = 255
PASS_FILL_CYCLES = 22


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def clamp(value, limits):
    return min(max(value, limits[0]), limits[1])


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Capture and frame rules

def expected_beats(length):
    return ceil_div(9 * length, 32)


def tolerance(length):
    return expected_beats(length) // 128 + 1


def accept_window(length):
    beats = expected_beats(length)
    margin = tolerance(length)
    return beats - margin, beats + margin


def capture_verdict(length, end_beat):
    """Outcome of a capture whose end marker is on beat end_beat (start beat is 1).

    Returns ("held", end_beat), ("early", end_beat) or ("late", last_written)."""
    first, last = accept_window(length)
    if end_beat is None or end_beat > last:
        return "late", last
    if end_beat < first:
        return "early", end_beat
    return "held", end_beat


def soft_beats(length):
    return ceil_div(length, SOFT_PER_BEAT)


def output_beats(length):
    return ceil_div(length, OUTPUTS_PER_BEAT)


def group_count(length, lanes):
    return ceil_div(length, lanes)


def pass_cycles(length, lanes):
    """Exact pass length with the decoder always ready, as "Pass length" gives it for P = 5."""
    groups = group_count(length, lanes)
    cycles = groups + PASS_FILL_CYCLES
    # The last group writes a second beat when it completes one and starts another
    if OUTPUTS_PER_BEAT * ((lanes * (groups - 1)) // OUTPUTS_PER_BEAT + 1) < length:
        cycles += 1
    return cycles


# Register fields

def decode_loop_gains(word):
    return {
        "kp": word & 0xFF,
        "kp_shift": (word >> 8) & 0xF,
        "ki": (word >> 16) & 0xFF,
        "ki_shift": (word >> 24) & 0xF,
    }


def decode_slip(word):
    return {
        "threshold": word & 0xFFFF,
        "leak": (word >> 16) & 0xF,
        "enable": (word >> 31) & 1,
    }


# Front-end beats and sample store words

def samples_from_beats(beats):
    samples = []
    for beat in beats:
        for index in range(SAMPLES_PER_BEAT):
            samples.append(signed(beat >> (SAMPLE_BITS * index), SAMPLE_BITS))
    return samples


def beats_from_samples(samples):
    if len(samples) % SAMPLES_PER_BEAT:
        raise ValueError("sample count is not a whole number of beats")
    mask = (1 << SAMPLE_BITS) - 1
    beats = []
    for first in range(0, len(samples), SAMPLES_PER_BEAT):
        beat = 0
        for index in range(SAMPLES_PER_BEAT):
            beat |= (samples[first + index] & mask) << (SAMPLE_BITS * index)
        beats.append(beat)
    return beats


def word_images(beats):
    """Sample store words after capturing these beats, word 0 first.

    Positions at or beyond the captured count, and bits 255:252, are zero."""
    samples = samples_from_beats(beats)
    mask = (1 << SAMPLE_BITS) - 1
    words = []
    for first in range(0, len(samples), SAMPLES_PER_WORD):
        word = 0
        for offset, sample in enumerate(samples[first:first + SAMPLES_PER_WORD]):
            word |= (sample & mask) << (SAMPLE_BITS * offset)
        words.append(word)
    return words


# Soft values and output beats

def decision(soft):
    reliability = soft & 3
    return -reliability if soft & 4 else reliability


def pack_soft(values, length):
    """Soft-load beats for values 0 .. length-1; unused slots of the last beat are zero."""
    if len(values) < length:
        raise ValueError("fewer soft values than the sector length")
    count = soft_beats(length)
    beats = []
    for beat_index in range(count):
        beat = 0
        for slot in range(SOFT_PER_BEAT):
            index = beat_index * SOFT_PER_BEAT + slot
            if index < length:
                beat |= (values[index] & 7) << (3 * slot)
        if beat_index == count - 1:
            beat |= 1 << SOFT_LAST_BIT
        beats.append(beat)
    return beats


def unpack_soft(beats, length):
    values = []
    for beat in beats:
        for slot in range(SOFT_PER_BEAT):
            values.append((beat >> (3 * slot)) & 7)
    return values[:length]


def pack_output(outputs, length):
    beats = []
    for beat_index in range(output_beats(length)):
        beat = 0
        for lane in range(OUTPUTS_PER_BEAT):
            index = beat_index * OUTPUTS_PER_BEAT + lane
            if index < length:
                beat |= (outputs[index] & 0xFF) << (8 * lane)
        beats.append(beat)
    return beats


# Whole pass

class PassResult:
    def __init__(self, lanes, length, captured):
        self.lanes = lanes
        self.length = length
        self.captured = captured
        self.outputs = []
        self.groups = []
        self.counts = {
            "slips_up": 0,
            "slips_down": 0,
            "saturated": 0,
            "integ_clamp": 0,
            "corr_clamp": 0,
            "slip_sum_clamp": 0,
        }

    @property
    def beats(self):
        return pack_output(self.outputs, self.length)

    @property
    def slips(self):
        return self.counts["slips_up"] + self.counts["slips_down"]

    @property
    def slips_register(self):
        """SLIPS after the pass: DELETED (+NOM) in bits 7:0 and INSERTED (-NOM) in 15:8, each saturated."""
        deleted = min(self.counts["slips_up"], SLIP_COUNT_LIMIT)
        inserted = min(self.counts["slips_down"], SLIP_COUNT_LIMIT)
        return inserted << 8 | deleted


def run_pass(lanes, length, samples, soft, loop_gains=LOOP_GAINS_RESET, slip=SLIP_RESET, table=None):
    if not 1 <= length <= MAX_LENGTH:
        raise ValueError(f"sector length {length} is outside 1 .. {MAX_LENGTH}")
    if len(soft) < length:
        raise ValueError("fewer soft values than the sector length")
    table = table or coef_table()
    gains = decode_loop_gains(loop_gains)
    slip_settings = decode_slip(slip)
    captured = len(samples)
    result = PassResult(lanes, length, captured)
    counts = result.counts

    # Pad so that every 8-tap span inside the sector is one slice
    padded = [0] * TAPS + list(samples) + [0] * TAPS

    acc = 0
    integ = 0
    slip_sum = 0
    previous_y = 0
    previous_d = 0
    corrections = []

    for group in range(group_count(length, lanes)):
        lane_n = []
        lane_mu = []
        lane_y = []
        lane_e = []

        # Interpolate and detect each lane
        for lane in range(lanes):
            index = group * lanes + lane
            position = acc + lane * NOM
            n = position >> FRACTION_BITS
            mu = (position & ((1 << FRACTION_BITS) - 1)) >> PHASE_SHIFT
            if n - 3 >= captured:
                z = 0
            else:
                span = padded[n - 3 + TAPS:n + 5 + TAPS]
                z = sum(weight * sample for weight, sample in zip(table[mu], span))
            unclamped = (z + 16) >> 5
            y = clamp(unclamped, OUTPUT_RANGE)

            if index < length:
                if y != unclamped:
                    counts["saturated"] += 1
                d = decision(soft[index])
                e = y * previous_d - previous_y * d
                result.outputs.append(y)
            else:
                d = 0
                e = 0
            previous_y = y
            previous_d = d

            lane_n.append(n)
            lane_mu.append(mu)
            lane_y.append(y)
            lane_e.append(e)

        esum = sum(lane_e)

        # Filter the group error
        integ_raw = integ + ((esum * gains["ki"]) >> gains["ki_shift"])
        integ = clamp(integ_raw, INTEG_RANGE)
        if integ != integ_raw:
            counts["integ_clamp"] += 1
        prop = (esum * gains["kp"]) >> gains["kp_shift"]
        corr_raw = integ + prop
        corr = clamp(corr_raw, CORR_RANGE)
        if corr != corr_raw:
            counts["corr_clamp"] += 1

        # Detect a cycle slip
        slip_raw = slip_sum + esum - (slip_sum >> slip_settings["leak"])
        slip_next = clamp(slip_raw, SLIP_SUM_RANGE)
        if slip_next != slip_raw:
            counts["slip_sum_clamp"] += 1
        if slip_settings["enable"] and slip_next > slip_settings["threshold"]:
            slip_step = NOM
            slip_sum = 0
            counts["slips_up"] += 1
        elif slip_settings["enable"] and slip_next < -slip_settings["threshold"]:
            slip_step = -NOM
            slip_sum = 0
            counts["slips_down"] += 1
        else:
            slip_step = 0
            slip_sum = slip_next
        corrections.append(corr + slip_step)

        result.groups.append({
            "g": group,
            "acc": acc,
            "n": lane_n,
            "mu": lane_mu,
            "y": lane_y,
            "e": lane_e,
            "esum": esum,
            "integ": integ,
            "prop": prop,
            "corr": corr,
            "slip": slip_step,
            "s": slip_sum,
        })

        # Step the accumulator with the correction from 12 groups back
        delayed = corrections[group - LOOP_DELAY] if group >= LOOP_DELAY else 0
        acc = acc + lanes * NOM + delayed

    return result


# Files

def lanes_from_rtl(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit(f"cannot read {path}: {error.strerror}")
    match = re.search(r"\bparameter\s+int\s+LANES\s*=\s*(\d+)", text)
    if not match:
        raise SystemExit(f"no 'parameter int LANES = N' in {path}")
    lanes = int(match.group(1))
    if not 3 <= lanes <= 5:
        raise SystemExit(f"LANES = {lanes} in {path} is outside 3 .. 5")
    return lanes


def read_hex(path, digits, count=None):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not re.fullmatch(f"[0-9a-fA-F]{{{digits}}}", text):
                raise SystemExit(f"{path}:{number}: expected {digits} hex digits, got '{text}'")
            values.append(int(text, 16))
    if count is not None and len(values) != count:
        raise SystemExit(f"{path}: {len(values)} lines, expected {count}")
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def read_case(prefix):
    config = read_hex(prefix + "_cfg.hex", 8, 8)
    length, loop_gains, slip, fe_count, soft_count, out_count, captured, _ = config
    if fe_count * SAMPLES_PER_BEAT != captured:
        raise SystemExit(f"{prefix}_cfg.hex: {captured} samples do not match {fe_count} beats")
    if soft_count != soft_beats(length) or out_count != output_beats(length):
        raise SystemExit(f"{prefix}_cfg.hex: beat counts do not match L = {length}")
    fe = read_hex(prefix + "_fe.hex", 6, fe_count)
    soft = read_hex(prefix + "_soft.hex", 16, soft_count)
    return {
        "config": config,
        "length": length,
        "loop_gains": loop_gains,
        "slip": slip,
        "fe": fe,
        "soft": unpack_soft(soft, length),
        "expected": prefix + "_out.hex",
        "out_count": out_count,
    }


def print_groups(result, first, last):
    print("g acc n mu y esum integ prop corr slip s")
    for record in result.groups[first:last + 1]:
        print(
            f"{record['g']} {record['acc']} "
            f"{','.join(map(str, record['n']))} {','.join(map(str, record['mu']))} "
            f"{','.join(map(str, record['y']))} {record['esum']} {record['integ']} "
            f"{record['prop']} {record['corr']} {record['slip']} {record['s']}"
        )


# Self-test

def parse_package(path):
    with open(path) as handle:
        text = handle.read()
    rows = {}
    for number, line in enumerate(text.splitlines(), 1):
        if "coef_row =" not in line or "default" in line:
            continue
        body = re.fullmatch(r"\s*5'd(\d+): coef_row = \{(.*)\};\s*", line)
        if not body:
            raise SystemExit(f"{path}:{number}: cannot parse row")
        row = []
        for item in body.group(2).split(","):
            literal = re.fullmatch(rf"\s*(-?){WIDTH}'sd(\d+)\s*", item)
            if not literal:
                raise SystemExit(f"{path}:{number}: cannot parse value '{item.strip()}'")
            row.append(-int(literal.group(2)) if literal.group(1) else int(literal.group(2)))
        rows[int(body.group(1))] = list(reversed(row))
    return [rows[phase] for phase in sorted(rows)]


def table_faults(table):
    faults = []
    limit = 1 << (WIDTH - 1)
    if len(table) != PHASES:
        faults.append(f"{len(table)} phases, expected {PHASES}")
    for phase, row in enumerate(table):
        if len(row) != TAPS:
            faults.append(f"phase {phase} has {len(row)} taps")
        if sum(row) != GAIN:
            faults.append(f"phase {phase} sums to {sum(row)}")
        for value in row:
            if not -limit <= value < limit:
                faults.append(f"phase {phase} value {value} does not fit {WIDTH} bits")
    return faults


def direct_output(table, samples, position):
    n = position // 65536
    mu = (position % 65536) // 2048
    z = 0
    for tap in range(TAPS):
        index = n - 3 + tap
        if 0 <= index < len(samples):
            z += table[mu][tap] * samples[index]
    return max(-128, min(127, (z + 16) // 32))


def self_test(package):
    failures = []

    def check(name, faults):
        if faults:
            print(f"self-test: {name}: FAIL")
            for fault in faults[:10]:
                print(f"  {fault}")
            failures.append(name)
        else:
            print(f"self-test: {name}: ok")

    table = coef_table()
    check("coefficient rule", table_faults(table))

    # Compare the generated package with the rule
    try:
        committed = parse_package(package)
    except OSError as error:
        committed = None
        check(f"package {package}", [f"cannot read: {error.strerror}"])
    if committed is not None:
        faults = table_faults(committed)
        if committed != table:
            faults.append("table differs from coef_table(); rerun model/gen_coef.py")
        check(f"package {package}", faults)

    # Check the frame rules at full length
    faults = []
    for name, value, expected in (
        ("B", expected_beats(MAX_LENGTH), 10368),
        ("T", tolerance(MAX_LENGTH), 82),
        ("K", soft_beats(MAX_LENGTH), 1756),
        ("output beats", output_beats(MAX_LENGTH), 4608),
        ("window", accept_window(37), (10, 12)),
    ):
        if value != expected:
            faults.append(f"{name} = {value}, expected {expected}")
    check("frame rules", faults)

    generator = random.Random(11)
    length = 503
    beats = [generator.getrandbits(24) for _ in range(expected_beats(length))]
    samples = samples_from_beats(beats)
    soft = [generator.getrandbits(3) for _ in range(length)]

    # Round-trip the packing
    faults = []
    if beats_from_samples(samples) != beats:
        faults.append("fe beats do not survive unpacking")
    for index, word in enumerate(word_images(beats)):
        if word >> 252:
            faults.append(f"word {index} has bits 255:252 set")
        for offset in range(SAMPLES_PER_WORD):
            sample_index = index * SAMPLES_PER_WORD + offset
            expected = samples[sample_index] if sample_index < len(samples) else 0
            if signed(word >> (6 * offset), 6) != expected:
                faults.append(f"word {index} offset {offset} is wrong")
    soft_stream = pack_soft(soft, length)
    if unpack_soft(soft_stream, length) != soft:
        faults.append("soft values do not survive packing")
    if [beat >> SOFT_LAST_BIT for beat in soft_stream] != [0] * (len(soft_stream) - 1) + [1]:
        faults.append("bit 63 is not set on the last soft beat alone")
    check("packing", faults)

    # Open the loop and compare with the formula
    faults = []
    for lanes in (3, 4, 5):
        result = run_pass(lanes, length, samples, soft, loop_gains=0, slip=0)
        for index, output in enumerate(result.outputs):
            expected = direct_output(table, samples, index * NOM)
            if output != expected:
                faults.append(f"P = {lanes}: output {index} is {output}, formula gives {expected}")
                break
        if len(result.outputs) != length:
            faults.append(f"P = {lanes}: {len(result.outputs)} outputs for L = {length}")
        tail = result.beats[-1] >> (8 * (length % OUTPUTS_PER_BEAT)) if length % OUTPUTS_PER_BEAT else 0
        if tail:
            faults.append(f"P = {lanes}: lanes beyond L in the last beat are not zero")
    check("open loop equals direct interpolation", faults)

    # Check that a zero soft set corrects nothing
    faults = []
    for lanes in (3, 4, 5):
        result = run_pass(lanes, length, samples, [0] * length, loop_gains=0x00FF00FF, slip=0x80000001)
        for record in result.groups:
            if record["esum"] or record["corr"] or record["slip"]:
                faults.append(f"P = {lanes}: group {record['g']} has esum {record['esum']}, "
                              f"corr {record['corr']}, slip {record['slip']}")
                break
    check("zero soft set gives no correction", faults)

    # Saturate both slip counts with a zero threshold
    faults = []
    length = 3200
    beats = [generator.getrandbits(24) for _ in range(expected_beats(length))]
    samples = samples_from_beats(beats)
    soft = [generator.getrandbits(3) for _ in range(length)]
    for lanes in (3, 4, 5):
        result = run_pass(lanes, length, samples, soft, slip=0x80000000)
        up = sum(1 for record in result.groups if record["slip"] > 0)
        down = sum(1 for record in result.groups if record["slip"] < 0)
        if (up, down) != (result.counts["slips_up"], result.counts["slips_down"]):
            faults.append(f"P = {lanes}: counts {result.counts['slips_up']} / {result.counts['slips_down']} "
                          f"against {up} / {down} slips in the groups")
        if min(up, down) <= SLIP_COUNT_LIMIT:
            faults.append(f"P = {lanes}: only {up} / {down} slips, too few to saturate")
        elif result.slips_register != 0xFFFF:
            faults.append(f"P = {lanes}: SLIPS 0x{result.slips_register:04X} with {up} / {down} slips")
        result = run_pass(lanes, length, samples, soft, slip=0x00000000)
        if result.slips_register:
            faults.append(f"P = {lanes}: SLIPS 0x{result.slips_register:04X} with the detector disabled")
    check("slip counts saturate at 255", faults)

    # Compare the pass length with the figures of the specification
    faults = []
    for length, expected in ((MAX_LENGTH, 7395), (60, 35), (37, 30)):
        if pass_cycles(length, 5) != expected:
            faults.append(f"L = {length}: {pass_cycles(length, 5)} cycles, expected {expected}")
    check("pass length at P = 5", faults)

    if failures:
        print(f"self-test: FAIL ({len(failures)} of the checks)")
        return 1
    print("self-test: PASS")
    return 0


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="DATR reference model.")
    parser.add_argument("--self-test", action="store_true", help="check the model's invariants")
    parser.add_argument("--package", default=os.path.join(root, "rtl", "datr_coef_pkg.sv"),
                        help="coefficient package for the self-test")
    parser.add_argument("--case", help="case prefix, for example tests/cases/offset")
    parser.add_argument("--lanes", type=int, help="P; default from rtl/datr.sv")
    parser.add_argument("--rtl", default=os.path.join(root, "rtl", "datr.sv"))
    parser.add_argument("--first", type=int, default=0, help="first group to print")
    parser.add_argument("--last", type=int, help="last group to print")
    parser.add_argument("--summary", action="store_true", help="print no groups")
    parser.add_argument("--loop-gains", type=lambda text: int(text, 0), help="LOOP_GAINS instead of the case's")
    parser.add_argument("--slip", type=lambda text: int(text, 0), help="SLIP instead of the case's")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test(arguments.package)
    if not arguments.case:
        parser.error("give --self-test or --case")

    lanes = arguments.lanes or lanes_from_rtl(arguments.rtl)
    case = read_case(arguments.case)
    loop_gains = case["loop_gains"] if arguments.loop_gains is None else arguments.loop_gains
    slip = case["slip"] if arguments.slip is None else arguments.slip
    result = run_pass(lanes, case["length"], samples_from_beats(case["fe"]), case["soft"], loop_gains, slip)
    if not arguments.summary:
        last = arguments.last if arguments.last is not None else len(result.groups) - 1
        print_groups(result, arguments.first, last)
    print(f"P = {lanes}, L = {case['length']}, S = {result.captured}, groups = {len(result.groups)}, "
          f"LOOP_GAINS = 0x{loop_gains:08X}, SLIP = 0x{slip:08X}")
    print(", ".join(f"{key} = {value}" for key, value in result.counts.items()))
    print(f"SLIPS = 0x{result.slips_register:04X}, PASS_CYCLES = {pass_cycles(case['length'], lanes)} "
          f"with the decoder always ready")

    # Summarise the error over the first and last quarter
    quarter = max(1, len(result.groups) // 4)
    errors = [abs(record["esum"]) for record in result.groups]
    print(f"mean |esum| {sum(errors[:quarter]) / quarter:.1f} in the first quarter, "
          f"{sum(errors[-quarter:]) / quarter:.1f} in the last")

    # Compare with the expected beats when they are present
    if (loop_gains, slip) != (case["loop_gains"], case["slip"]):
        print("settings differ from the case, so the outputs are not compared")
        return 0
    if not os.path.exists(case["expected"]):
        print(f"no {case['expected']} to compare with")
        return 0
    expected = read_hex(case["expected"], 16, case["out_count"])
    for index, (got, want) in enumerate(zip(result.beats, expected)):
        if got != want:
            print(f"MISMATCH at beat {index}: model {got:016x}, {case['expected']} {want:016x}")
            return 1
    print(f"model matches {case['expected']} ({len(expected)} beats)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
