#!/usr/bin/env python3
# ============================================================================
# check_model.py : self-check of the reference model and cases
# ============================================================================

import argparse
import cmath
import math
import os
import random
import sys

import chest_model as model
import gen_cases as gen

TAP_TOLERANCE      = 4
INTERIOR_RMS_LIMIT = 20
INTERIOR_MAX_LIMIT = 80
EDGE_MAX_LIMIT     = 500
FIRST_MAX_LIMIT    = 2000
FLOOR_LIMIT_DB     = 0.5

failures = []


def check(condition, message):
    print("%s  %s" % ("ok  " if condition else "FAIL", message))
    if not condition:
        failures.append(message)


def rms(values):
    return math.sqrt(sum(abs(value) ** 2 for value in values) / len(values))


# ============================================================================
# Perturbations
# ============================================================================

# Each option breaks one constant of the model, to show that the checks
# below catch it.

def truncating_encode(value):
    if value < 4096:
        return value
    shift = value.bit_length() - 12
    exponent = shift + 1
    if exponent > 31:
        return model.FLOAT_MAX_CODE
    return (exponent << 11) | ((value >> shift) - 2048)


def perturb(name):
    if name == "gold_nc":
        model.GOLD_NC = 1601
    elif name == "cdm_scale":
        model.CDM_SCALE = 23171
    elif name == "window":
        model.WIN[3] += 1
    elif name == "twiddle":
        model.TWS[37] += 1
    elif name == "float_round":
        model.encode_power = truncating_encode
    elif name != "none":
        raise SystemExit("unknown perturbation %s" % name)


# ============================================================================
# Gold sequence
# ============================================================================

def slow_gold(c_init_value, count):
    x1 = [1] + [0] * 30
    x2 = [(c_init_value >> i) & 1 for i in range(31)]
    total = 1600 + count
    for n in range(total):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(count)]


def check_gold():
    rng = random.Random(1)
    seeds = [0, 1, 0x7FFFFFFF, model.c_init(12, 3, 1, 1, 17, 900)]
    seeds += [rng.getrandbits(31) for _ in range(4)]
    for seed in seeds:
        reference = slow_gold(seed, 4200)
        head = model.gold_bits(seed, 0, 64)
        tail = model.gold_bits(seed, 4096, 104)
        check(head == reference[:64] and tail == reference[4096:4200],
              "Gold sequence of c_init 0x%08x matches the bitwise recurrence" % seed)

    # c_init cases of the n_scid rule
    check(model.c_init(12, 3, 0, 0, 17, 900) == ((1 << 17) * 172 * 35 + 34) % (1 << 31),
          "c_init uses NID0 for CDM group 0 with n_scid 0")
    check(model.c_init(12, 3, 1, 0, 17, 900) == ((1 << 17) * 172 * 1801 + 1801) % (1 << 31),
          "c_init uses NID1 and n = 1 for CDM group 1 with n_scid 0")
    check(model.c_init(0, 0, 2, 1, 0, 5) == ((1 << 17) * 11 + (1 << 17) + 11) % (1 << 31),
          "c_init adds 2^17 for CDM group 2")


# ============================================================================
# Power float
# ============================================================================

def check_float():
    round_trip = all(model.encode_power(model.decode_power(code)) == code for code in range(1 << 16))
    check(round_trip, "encode(decode(code)) == code for all 65,536 codes")

    ordered = all(model.decode_power(code + 1) > model.decode_power(code) for code in range((1 << 16) - 1))
    check(ordered, "decoded values rise strictly with the code")

    halfway = True
    for code in range(0x1000, 0xFFFF):
        value = model.decode_power(code)
        step = model.decode_power(code + 1) - value
        if step < 2:
            continue
        if model.encode_power(value + step // 2) != code + 1:
            halfway = False
        if model.encode_power(value + step // 2 - 1) != code:
            halfway = False
    check(halfway, "halfway values round up, values below halfway round down")

    top = model.decode_power(0xFFFF)
    check(top == 4095 << 30, "largest float value is 4095 << 30")
    check(model.encode_power(top + (1 << 29) - 1) == 0xFFFF
          and model.encode_power(top + (1 << 29)) == 0xFFFF
          and model.encode_power(1 << 42) == 0xFFFF
          and model.encode_power(1 << 60) == 0xFFFF,
          "encode saturates at e = 31, f = 2047")
    check(model.encode_power((4095 << 4) + 8) == 6 << 11
          and model.encode_power((4095 << 4) + 7) == (5 << 11) | 2047,
          "rounding carries into the next exponent")


# ============================================================================
# Transforms
# ============================================================================

def check_transforms():
    worst_tap = 0.0
    interior = []
    interior_max = 0.0
    edge_max = 0.0
    first_max = 0.0

    for seed in range(4):
        rng = random.Random(seed)
        channel = gen.Channel(rng, delay_spread_ns=300.0, offset_taps=rng.uniform(-3.0, 5.0))
        samples = []
        for i in range(model.SEGMENT):
            value = 4000.0 * channel.response(4 * i)
            samples.append((int(math.floor(value.real + 0.5)), int(math.floor(value.imag + 0.5))))

        # float reference taps of the windowed segment
        windowed = []
        for n, (re, im) in enumerate(samples):
            e = model.edge_index(n)
            weight = 1.0 if e is None else model.WIN[e] / 32768.0
            windowed.append(complex(re, im) * weight)
        reference = [sum(windowed[n] * cmath.exp(2j * math.pi * n * q / model.SEGMENT)
                         for n in range(model.SEGMENT)) / model.SEGMENT
                     for q in range(model.SEGMENT)]

        trace = {}
        estimates, _ = model.tile_process(samples, model.Profile(), model.tile_config(gen.DEFAULT_CFG),
                                          True, trace)
        for tap, ideal in zip(trace["taps"], reference):
            worst_tap = max(worst_tap, abs(tap[0] - ideal.real), abs(tap[1] - ideal.imag))

        errors = [complex(*out) - complex(*ref) for out, ref in zip(estimates, samples)]
        interior += errors[16:496]
        interior_max = max(interior_max, max(abs(error) for error in errors[16:496]))
        edge_max = max(edge_max, max(abs(error) for error in errors[1:16] + errors[496:]))
        first_max = max(first_max, abs(errors[0]))

    check(worst_tap <= TAP_TOLERANCE,
          "inverse DFT taps within %d LSB of the float IDFT (worst %.2f)" % (TAP_TOLERANCE, worst_tap))
    check(rms(interior) <= INTERIOR_RMS_LIMIT and interior_max <= INTERIOR_MAX_LIMIT,
          "round trip, estimates 16 to 495: rms %.1f LSB (limit %d), max %.1f LSB (limit %d)"
          % (rms(interior), INTERIOR_RMS_LIMIT, interior_max, INTERIOR_MAX_LIMIT))
    check(edge_max <= EDGE_MAX_LIMIT,
          "round trip, estimates 1 to 15 and 496 to 511: max %.1f LSB (limit %d)"
          % (edge_max, EDGE_MAX_LIMIT))
    check(first_max <= FIRST_MAX_LIMIT,
          "round trip, estimate 0: max %.1f LSB (limit %d)" % (first_max, FIRST_MAX_LIMIT))

    # tables against the formulas
    win = [math.floor(32768 * (0.25 + 0.375 * (1 - math.cos(math.pi * (e + 0.5) / 16)))
                      + 0.5) for e in range(16)]
    twc = [math.floor(16384 * math.cos(math.pi * k / 256) + 0.5) for k in range(256)]
    tws = [math.floor(16384 * math.sin(math.pi * k / 256) + 0.5) for k in range(256)]
    unw = [math.floor(2 ** 28 / value + 0.5) for value in win]
    check(model.WIN == win and model.UNW == unw and model.TWC == twc and model.TWS == tws,
          "WIN, UNW, TWC and TWS follow their formulas with floor(x + 0.5)")


# ============================================================================
# Floor settling
# ============================================================================

def check_floor():
    case, noise = gen.snr_blocks()
    cfg = model.tile_config(case.tilecfg)
    floors = {}
    for segment in model.run_segments(case):
        floors.setdefault(segment.antenna, []).append(model.decode_power(segment.floor))
    for antenna, snr_db, _ in gen.SNR_POINTS:
        true_floor = gen.true_tap_noise(noise[antenna])
        errors = [10.0 * math.log10(floor / true_floor) if floor else -99.0
                  for floor in floors[antenna]]
        check(abs(errors[-1]) <= FLOOR_LIMIT_DB,
              "floor at %+.0f dB, shift %d, block %d: %+.2f dB from the noise per tap (by block: %s)"
              % (snr_db, cfg.shift, len(errors), errors[-1], " ".join("%+.2f" % e for e in errors)))


# ============================================================================
# Full scale and carrier edge
# ============================================================================

def check_fullscale():
    case = gen.case_fullscale()
    scale = math.floor(65536 / (2 * math.sqrt(2)))
    railed = 0
    beyond = 0
    exact = True
    for block in model.frame_blocks(case.beats):
        fields = model.header_fields(block.header)
        bits = slow_gold(model.header_c_init(block.header, case.nid0, case.nid1), 2048)
        estimates = model.cdm_estimates(block.header, block.beats, case.nid0, case.nid1)
        for i in range(model.SEGMENT):
            total = 0
            for k in (0, 1):
                index = 2 * i + k
                word = block.beats[index >> 3] >> (32 * (index & 7))
                y = complex(model.signed16(word), model.signed16(word >> 16))
                pilot = complex(1 - 2 * bits[2 * index], 1 - 2 * bits[2 * index + 1])
                weight = -1 if (fields["occ"] and k) else 1
                total += weight * y * pilot.conjugate()
            for part, got in ((total.real, estimates[i][0]), (total.imag, estimates[i][1])):
                value = (int(part) * scale + 32768) >> 16
                if value != model.sat16(value):
                    beyond += 1
                if got != model.sat16(value):
                    exact = False
                if got in (32767, -32768):
                    railed += 1
    check(exact and beyond > 0,
          "full-scale CDM estimates saturate and never wrap (%d parts beyond 16 bits, %d at a rail)"
          % (beyond, railed))

    segments = model.run_segments(case)
    in_range = all(-32768 <= part <= 32767
                   for segment in segments for estimate in segment.estimates for part in estimate)
    check(in_range and len(segments) == 6, "full-scale segments processed, every output in range")


def check_carrier_edge():
    case = gen.case_carrier_edge()
    blocks = model.frame_blocks(case.beats)
    segments = model.run_segments(case)
    offset = (gen.CARRIER_RES - gen.BLOCK_RES) // 2
    same = True
    worst_db = -99.0
    for antenna in range(8):
        low = blocks[antenna]
        high = blocks[8 + antenna]
        low_estimates = model.cdm_estimates(low.header, low.beats, case.nid0, case.nid1)
        high_estimates = model.cdm_estimates(high.header, high.beats, case.nid0, case.nid1)
        same = same and low_estimates[offset:] == high_estimates[:model.SEGMENT - offset]

        # denoised estimates of the overlap, away from both segment edges
        low_out = segments[antenna].estimates[offset + 32:model.SEGMENT - 32]
        high_out = segments[8 + antenna].estimates[32:model.SEGMENT - offset - 32]
        difference = rms([complex(*a) - complex(*b) for a, b in zip(low_out, high_out)])
        level = rms([complex(*a) for a in low_out])
        worst_db = max(worst_db, 20.0 * math.log10(difference / level))
    check(same, "CDM estimates of the overlap REs 614 to 1,023 agree bit for bit")
    check(worst_db < -20.0,
          "denoised overlap estimates of both blocks agree within %.1f dB (limit -20 dB)" % worst_db)
    last = segments[-1]
    check(model.header_fields(last.header)["first_re"] == 614
          and 614 + 2 * (model.SEGMENT - 1) + 1 == gen.CARRIER_RES - 1,
          "last block starts at first_re 614 and ends on RE 1,637")


# ============================================================================
# Case files
# ============================================================================

def check_case_files(folder):
    for name, build in gen.CASES:
        path = os.path.join(folder, name)
        try:
            case = model.load_case(path)
            expected = model.read_hex(os.path.join(path, "exp.hex"))
            counted = model.read_hex(os.path.join(path, "cfg.hex"))[4]
        except (OSError, ValueError) as error:
            check(False, "case %s readable: %s" % (name, error))
            continue
        segments = model.run_segments(case)
        lines = [line for segment in segments for line in segment.lines]
        check(lines == expected and counted == len(expected),
              "case %s: exp.hex matches the model (%d lines)" % (name, len(expected)))

        # marked clears and cut blocks must change what the testbench sees
        try:
            gen.check_markers(name, case)
            applied = [gen.check_passes_clear(name, case, segments),
                       gen.check_timed_clear(name, case, segments),
                       gen.check_cut(name, case, segments)]
        except ValueError as error:
            check(False, "case %s" % error)
            continue
        if any(applied):
            check(True, "case %s: its clears or stale settings change the segments they aim at" % name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--perturb", default="none",
                        choices=("none", "gold_nc", "cdm_scale", "window", "twiddle", "float_round"),
                        help="break one model constant to show that the checks fail")
    parser.add_argument("--cases", default=gen.CASES_DIR, help="folder of the generated cases")
    arguments = parser.parse_args()
    perturb(arguments.perturb)

    check_gold()
    check_float()
    check_transforms()
    check_floor()
    check_fullscale()
    check_carrier_edge()
    check_case_files(arguments.cases)

    if failures:
        print("MODEL CHECK FAIL: %d of the checks above failed" % len(failures))
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
