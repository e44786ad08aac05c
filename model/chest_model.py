#!/usr/bin/env python3
# ============================================================================
# chest_model.py : bit-exact reference model of chest_top
# ============================================================================

import math
import os
import sys
from collections import namedtuple

# ============================================================================
# Sizes and formats
# ============================================================================

SEGMENT        = 512
BLOCK_BEATS    = 128
SEGMENT_BEATS  = 64
TILES          = 8
ANTENNAS       = 64
GOLD_NC        = 1600
CDM_SCALE      = 23170

FLOAT_MAX_CODE = 0xFFFF

HEADER_MASK    = (1 << 30) - 1
LINE_DIGITS    = 80

TileConfig = namedtuple("TileConfig", "thr shift neighbours passes")
InBeat     = namedtuple("InBeat", "data user first last gap sync clear passes_clear",
                        defaults=(0,))
Block      = namedtuple("Block", "header beats flagged")
Segment    = namedtuple("Segment", "tile antenna header flagged floor estimates lines")


class Case:
    def __init__(self, nid0, nid1, tilecfg, beats):
        self.nid0    = nid0
        self.nid1    = nid1
        self.tilecfg = tilecfg
        self.beats   = beats


def sat16(value):
    return max(-32768, min(32767, value))


def halve_even(value):
    # round half to even, so the sum branch carries no bias into tap 0
    return (value + ((value >> 1) & 1)) >> 1


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def bitrev9(value):
    result = 0
    for bit in range(9):
        result |= ((value >> bit) & 1) << (8 - bit)
    return result


# ============================================================================
# Header and configuration fields
# ============================================================================

def header_fields(user):
    return {
        "antenna":   user & 0x3F,
        "cdm_group": (user >> 6) & 0x3,
        "occ":       (user >> 8) & 0x1,
        "n_scid":    (user >> 9) & 0x1,
        "slot":      (user >> 10) & 0x1F,
        "symbol":    (user >> 15) & 0xF,
        "first_re":  (user >> 19) & 0x7FF,
    }


def make_header(antenna, cdm_group=0, occ=0, n_scid=0, slot=0, symbol=0, first_re=0):
    return (antenna
            | (cdm_group << 6)
            | (occ << 8)
            | (n_scid << 9)
            | (slot << 10)
            | (symbol << 15)
            | (first_re << 19))


def header_in_range(user):
    fields = header_fields(user)
    return (fields["cdm_group"] <= 2
            and fields["slot"] <= 19
            and fields["symbol"] <= 13
            and fields["first_re"] <= 1024
            and fields["first_re"] % 2 == 0)


def tile_config(tilecfg):
    return TileConfig(thr=tilecfg & 0xFF,
                      shift=(tilecfg >> 8) & 0xF,
                      neighbours=(tilecfg >> 12) & 0x7,
                      passes=(tilecfg >> 16) & 0x3)


def make_tilecfg(thr, shift, neighbours, passes):
    return thr | (shift << 8) | (neighbours << 12) | (passes << 16)


# ============================================================================
# Gold sequence
# ============================================================================

# Pseudo-random sequence of 3GPP TS 38.211 (Release 16, V16.6.0), clause
# 5.2.1, and its initial value for dmrs-Uplink-r16 from clause 6.4.1.1.1.1.
# The LFSRs are stepped one bit at a time, with no jump-ahead.

def gold_bits(c_init_value, start, count):
    x1 = 1
    x2 = c_init_value & 0x7FFFFFFF

    for _ in range(GOLD_NC + start):
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)

    bits = []
    for _ in range(count):
        bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return bits


def c_init(slot, symbol, cdm_group, n_scid, nid0, nid1):
    n = 1 - n_scid if cdm_group == 1 else n_scid
    nid = nid1 if n else nid0
    value = ((1 << 17) * (14 * slot + symbol + 1) * (2 * nid + 1)
             + (1 << 17) * (cdm_group >> 1)
             + 2 * nid
             + n)
    return value % (1 << 31)


def header_c_init(user, nid0, nid1):
    fields = header_fields(user)
    return c_init(fields["slot"], fields["symbol"], fields["cdm_group"],
                  fields["n_scid"], nid0, nid1)


# ============================================================================
# Framing
# ============================================================================

class Framer:
    def __init__(self):
        self.header = None
        self.beats  = []
        self.broken = False

    def is_open(self):
        return self.header is not None

    def _close(self):
        beats = self.beats + [0] * (BLOCK_BEATS - len(self.beats))
        flagged = self.broken or not header_in_range(self.header)
        block = Block(self.header, beats, flagged)
        self.header = None
        self.beats  = []
        self.broken = False
        return block

    def offer(self, data, user, first, last):
        closed = []

        # first inside an open block
        if first and self.header is not None:
            self.broken = True
            closed.append(self._close())

        if first:
            self.header = user & HEADER_MASK
            self.beats  = [data]
            self.broken = False
        elif self.header is None:
            return closed
        else:
            self.beats.append(data)

        # end of block
        index = len(self.beats) - 1
        if index < BLOCK_BEATS - 1 and last:
            self.broken = True
            closed.append(self._close())
        elif index == BLOCK_BEATS - 1:
            if not last:
                self.broken = True
            closed.append(self._close())
        return closed


def frame_blocks(beats):
    framer = Framer()
    blocks = []
    for beat in beats:
        blocks.extend(framer.offer(beat.data, beat.user, beat.first, beat.last))
    return blocks


# ============================================================================
# Descrambling and CDM separation
# ============================================================================

def cdm_estimates(header, beats, nid0, nid1):
    fields = header_fields(header)
    sequence = gold_bits(header_c_init(header, nid0, nid1),
                         2 * fields["first_re"], 4 * SEGMENT)
    second_weight = -1 if fields["occ"] else 1

    estimates = []
    for i in range(SEGMENT):
        sum_i = 0
        sum_q = 0
        for k in (0, 1):
            index = 2 * i + k
            word = beats[index >> 3] >> (32 * (index & 7))
            re = signed16(word)
            im = signed16(word >> 16)
            a = 1 - 2 * sequence[2 * index]
            b = 1 - 2 * sequence[2 * index + 1]
            weight = second_weight if k else 1
            sum_i += weight * (a * re + b * im)
            sum_q += weight * (a * im - b * re)
        estimates.append((sat16((sum_i * CDM_SCALE + (1 << 15)) >> 16),
                          sat16((sum_q * CDM_SCALE + (1 << 15)) >> 16)))
    return estimates


# ============================================================================
# Power float format
# ============================================================================

def decode_power(code):
    exponent = (code >> 11) & 0x1F
    mantissa = code & 0x7FF
    if exponent == 0:
        return mantissa
    return (2048 + mantissa) << (exponent - 1)


def encode_power(value):
    if value < 0:
        raise ValueError("negative power %d" % value)
    if value < 4096:
        return value
    shift = value.bit_length() - 12
    mantissa = (value + (1 << (shift - 1))) >> shift
    if mantissa == 4096:
        mantissa = 2048
        shift += 1
    exponent = shift + 1
    if exponent > 31:
        return FLOAT_MAX_CODE
    return (exponent << 11) | (mantissa - 2048)


# ============================================================================
# Tables
# ============================================================================

# Every table entry is rounded as floor(x + 0.5). No entry lies within 1e-6
# of a half, so round-half-even or half-away-from-zero give the same tables.

def round_half_up(value):
    return math.floor(value + 0.5)


def window_value(e):
    return 32768 * (0.25 + 0.375 * (1 - math.cos(math.pi * (e + 0.5) / 16)))


WIN = [round_half_up(window_value(e)) for e in range(16)]
UNW = [((1 << 29) + weight) // (2 * weight) for weight in WIN]
TWC = [round_half_up(16384 * math.cos(2 * math.pi * k / SEGMENT)) for k in range(256)]
TWS = [round_half_up(16384 * math.sin(2 * math.pi * k / SEGMENT)) for k in range(256)]


# ============================================================================
# Tile processing
# ============================================================================

class Profile:
    def __init__(self):
        self.valid = False
        self.codes = [0] * SEGMENT

    def clear(self):
        self.valid = False


def edge_index(n):
    if n < 16:
        return n
    if n > SEGMENT - 17:
        return SEGMENT - 1 - n
    return None


def apply_window(re, im):
    for n in range(SEGMENT):
        e = edge_index(n)
        if e is not None:
            re[n] = (re[n] * WIN[e] + (1 << 14)) >> 15
            im[n] = (im[n] * WIN[e] + (1 << 14)) >> 15


def apply_unwindow(re, im):
    for n in range(SEGMENT):
        e = edge_index(n)
        if e is not None:
            re[n] = sat16((re[n] * UNW[e] + (1 << 12)) >> 13)
            im[n] = sat16((im[n] * UNW[e] + (1 << 12)) >> 13)


def inverse_dft(re, im):
    for p in range(9):
        span = 256 >> p
        for i in range(SEGMENT):
            if i & span:
                continue
            j = i + span
            k = (i % span) << p
            cos_w = TWC[k]
            sin_w = TWS[k]
            diff_re = re[i] - re[j]
            diff_im = im[i] - im[j]
            re[i] = halve_even(re[i] + re[j])
            im[i] = halve_even(im[i] + im[j])
            re[j] = sat16((diff_re * cos_w - diff_im * sin_w + (1 << 14)) >> 15)
            im[j] = sat16((diff_re * sin_w + diff_im * cos_w + (1 << 14)) >> 15)


def forward_dft(re, im):
    for p in range(9):
        span = 1 << p
        for i in range(SEGMENT):
            if i & span:
                continue
            j = i + span
            k = (i % span) << (8 - p)
            cos_w = TWC[k]
            sin_w = TWS[k]
            t_re = (re[j] * cos_w + im[j] * sin_w + (1 << 13)) >> 14
            t_im = (im[j] * cos_w - re[j] * sin_w + (1 << 13)) >> 14
            a_re = re[i]
            a_im = im[i]
            re[i] = sat16(a_re + t_re)
            im[i] = sat16(a_im + t_im)
            re[j] = sat16(a_re - t_re)
            im[j] = sat16(a_im - t_im)


def update_profile(power, profile, shift):
    half = (1 << (shift - 1)) if shift > 0 else 0
    smoothed = []
    for q in range(SEGMENT):
        target = power[q] << 11
        if profile.valid:
            stored = decode_power(profile.codes[q])
            target = stored + ((target - stored + half) >> shift)
        profile.codes[q] = encode_power(target)
        smoothed.append(decode_power(profile.codes[q]))
    profile.valid = True
    return smoothed


def threshold_taps(smoothed, thr, passes):
    floor = sum(smoothed) >> 9
    floors = [floor]
    keep = [True] * SEGMENT
    for _ in range(passes):
        limit = (floor * thr) >> 4
        keep = [value > limit for value in smoothed]
        rejected = [value for value, kept in zip(smoothed, keep) if not kept]
        if rejected:
            floor = sum(rejected) // len(rejected)
        floors.append(floor)
    return keep, floor, floors


def widen(keep, neighbours):
    survive = [False] * SEGMENT
    for q in range(SEGMENT):
        if keep[q]:
            for d in range(-neighbours, neighbours + 1):
                survive[(q + d) % SEGMENT] = True
    return survive


def tile_process(samples, profile, cfg, flagged, trace=None):
    re = [sample[0] for sample in samples]
    im = [sample[1] for sample in samples]

    # delay domain
    apply_window(re, im)
    inverse_dft(re, im)
    power = [re[bitrev9(q)] ** 2 + im[bitrev9(q)] ** 2 for q in range(SEGMENT)]

    # profile and threshold
    if flagged:
        survive = [True] * SEGMENT
        floor_code = 0
        smoothed = None
        floors = None
    else:
        smoothed = update_profile(power, profile, cfg.shift)
        keep, floor, floors = threshold_taps(smoothed, cfg.thr, cfg.passes)
        survive = widen(keep, cfg.neighbours)
        floor_code = encode_power(floor)

    if trace is not None:
        trace["taps"] = [(re[bitrev9(q)], im[bitrev9(q)]) for q in range(SEGMENT)]
        trace["power"] = power
        trace["smoothed"] = smoothed
        trace["floors"] = floors
        trace["survive"] = survive

    # tone domain
    for q in range(SEGMENT):
        if not survive[q]:
            re[bitrev9(q)] = 0
            im[bitrev9(q)] = 0
    forward_dft(re, im)
    apply_unwindow(re, im)
    return list(zip(re, im)), floor_code


# ============================================================================
# Detector beats
# ============================================================================

def segment_lines(header, flagged, estimates, floor_code):
    user = (header & HEADER_MASK) | (int(flagged) << 30) | (floor_code << 31)
    lines = []
    for d in range(SEGMENT_BEATS):
        data = 0
        for j in range(8):
            re, im = estimates[8 * d + j]
            data |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * j)
        lines.append(data | (user << 256) | (int(d == SEGMENT_BEATS - 1) << 303))
    return lines


def run_segments(case, trace=None):
    cfg = tile_config(case.tilecfg)
    profiles = [Profile() for _ in range(ANTENNAS)]
    framer = Framer()
    segments = []

    clear_after = set()

    for beat in case.beats:
        if beat.clear:
            profiles[beat.user & 0x3F].clear()

        # A clear in the threshold passes follows the block's update, so it
        # acts as a clear between this block and the next of its antenna.
        if beat.passes_clear:
            clear_after.add(beat.user & 0x3F)

        for block in framer.offer(beat.data, beat.user, beat.first, beat.last):
            antenna = block.header & 0x3F
            samples = cdm_estimates(block.header, block.beats, case.nid0, case.nid1)
            block_trace = {} if trace is not None else None
            estimates, floor_code = tile_process(samples, profiles[antenna], cfg,
                                                 block.flagged, block_trace)
            if antenna in clear_after:
                profiles[antenna].clear()
                clear_after.discard(antenna)
            if trace is not None:
                block_trace["samples"] = samples
                trace.append(block_trace)
            lines = segment_lines(block.header, block.flagged, estimates, floor_code)
            segments.append(Segment(antenna % TILES, antenna, block.header,
                                    block.flagged, floor_code, estimates, lines))
    return segments


def run(case):
    per_tile = {tile: [] for tile in range(TILES)}
    for segment in run_segments(case):
        per_tile[segment.tile].extend(segment.lines)
    return per_tile


# ============================================================================
# Case files
# ============================================================================

def pack_in_beat(beat):
    return (beat.data
            | ((beat.user & HEADER_MASK) << 256)
            | (int(beat.first) << 286)
            | (int(beat.last) << 287)
            | ((beat.gap & 0xFF) << 288)
            | (int(beat.sync) << 296)
            | (int(beat.clear) << 297)
            | (int(beat.passes_clear) << 298))


def unpack_in_beat(value):
    return InBeat(data=value & ((1 << 256) - 1),
                  user=(value >> 256) & HEADER_MASK,
                  first=(value >> 286) & 1,
                  last=(value >> 287) & 1,
                  gap=(value >> 288) & 0xFF,
                  sync=(value >> 296) & 1,
                  clear=(value >> 297) & 1,
                  passes_clear=(value >> 298) & 1)


def read_hex(path):
    values = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text:
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ValueError("%s:%d: not a hex value: %r" % (path, number, text))
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def load_case(folder):
    cfg = read_hex(os.path.join(folder, "cfg.hex"))
    if len(cfg) != 5:
        raise ValueError("%s: cfg.hex holds %d lines, not 5" % (folder, len(cfg)))
    beats = [unpack_in_beat(value) for value in read_hex(os.path.join(folder, "in.hex"))]
    if len(beats) != cfg[3]:
        raise ValueError("%s: in.hex holds %d lines, cfg.hex says %d" % (folder, len(beats), cfg[3]))
    return Case(cfg[0], cfg[1], cfg[2], beats)


def write_case(folder, case, lines):
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "cfg.hex"),
              [case.nid0, case.nid1, case.tilecfg, len(case.beats), len(lines)], 8)
    write_hex(os.path.join(folder, "in.hex"), [pack_in_beat(beat) for beat in case.beats], LINE_DIGITS)
    write_hex(os.path.join(folder, "exp.hex"), lines, LINE_DIGITS)


def expected_lines(case):
    lines = []
    for segment in run_segments(case):
        lines.extend(segment.lines)
    return lines


# ============================================================================
# Command line
# ============================================================================

# Each argument is a case folder. Its exp.hex is compared with the model's
# result for its cfg.hex and in.hex.

def main(folders):
    if not folders:
        print("usage: chest_model.py CASE_FOLDER...", file=sys.stderr)
        return 2
    failures = 0
    for folder in folders:
        try:
            case = load_case(folder)
            expected = read_hex(os.path.join(folder, "exp.hex"))
            counted = read_hex(os.path.join(folder, "cfg.hex"))[4]
        except (OSError, ValueError) as error:
            failures += 1
            print("ERROR    %s: %s" % (folder, error))
            continue
        lines = expected_lines(case)
        mismatch = [n for n, (a, b) in enumerate(zip(lines, expected)) if a != b]
        if len(lines) != len(expected) or len(expected) != counted or mismatch:
            failures += 1
            first = mismatch[0] if mismatch else min(len(lines), len(expected))
            print("MISMATCH %s: model %d lines, exp.hex %d, cfg.hex %d, first difference at line %d"
                  % (folder, len(lines), len(expected), counted, first + 1))
        else:
            print("match    %s: %d lines" % (folder, len(lines)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
