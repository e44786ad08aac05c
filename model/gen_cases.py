#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : generates the testbench cases in tests/cases
# ============================================================================

import cmath
import math
import os
import random
import sys

import chest_model as model

CASES_DIR      = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

SUBCARRIER_HZ  = 30e3
TAP_SECONDS    = 1.0 / (model.SEGMENT * 4 * SUBCARRIER_HZ)
BLOCK_RES      = 1024
CARRIER_RES    = 1638

DEFAULT_CFG    = model.make_tilecfg(thr=0x40, shift=4, neighbours=1, passes=3)
SNR_CFG        = model.make_tilecfg(thr=0x40, shift=2, neighbours=1, passes=3)

SNR_POINTS     = ((0, -5.0, 2000.0), (9, 10.0, 3000.0), (18, 30.0, 8000.0))
SNR_BLOCKS     = 8

SLOW_CFG       = model.make_tilecfg(thr=0x10, shift=9, neighbours=7, passes=1)
SLOWEST_CFG    = model.make_tilecfg(thr=0xFF, shift=15, neighbours=0, passes=2)
NO_PASSES_CFG  = model.make_tilecfg(thr=0x40, shift=12, neighbours=0, passes=0)
WIDE_CFG       = model.make_tilecfg(thr=0x40, shift=12, neighbours=7, passes=0)
TIMED_CFG      = model.make_tilecfg(thr=0x40, shift=3, neighbours=1, passes=3)
CUT_CFG        = model.make_tilecfg(thr=0x20, shift=3, neighbours=1, passes=2)

# The testbench first writes NID1 with every bit inverted and leaves TILECFG
# at its reset value. It writes the case's values only while the block that
# cut the one before short waits for CTRL.configured.
STALE_TILECFG  = 0x00031440
CUT_BEATS      = 100

# Even and in range, then odd or above 1,024 (flagged). Together they set
# every bit of the Gold jump distance 1,600 + 2 first_re.
FIRST_RES      = (2, 4, 8, 16, 32, 64, 128, 256, 512, 1024, 1022, 682, 340, 170, 86, 1018,
                  1, 3, 1023, 1025, 1248, 1500, 2046, 2047)

# One whole-tap path in each quarter of the delay axis, plus the main path.
# A delay near 512 taps cancels in the average of an RE pair, so the last
# two are given as negative delays.
GRID_TAPS      = (8, 117, 245, -139, -11)
GRID_POWERS    = (1.0, 0.5, 0.5, 0.5, 0.5)

PORTS = {
    0: (0, 0),
    1: (0, 1),
    2: (1, 0),
    3: (1, 1),
}


# ============================================================================
# Channel
# ============================================================================

class Channel:
    def __init__(self, rng, delay_spread_ns=200.0, paths=8, offset_taps=2.0, spaced=False,
                 k_factor_db=None):
        spread = delay_spread_ns * 1e-9
        delays = [0.0] + sorted(rng.uniform(0.0, 4.0 * spread) for _ in range(paths - 1))
        if spaced:
            delays = [round(delay / TAP_SECONDS) * TAP_SECONDS for delay in delays]
        offset = offset_taps * TAP_SECONDS
        self.delays = [delay + offset for delay in delays]
        powers = [math.exp(-delay / spread) for delay in delays]
        self.los = k_factor_db is not None
        if self.los:
            k_factor = 10.0 ** (k_factor_db / 10.0)
            scatter = sum(powers[1:]) * (k_factor + 1.0)
            powers = [k_factor / (k_factor + 1.0)] + [power / scatter for power in powers[1:]]
        total = sum(powers)
        self.powers = [power / total for power in powers]
        self.redraw(rng)

    def redraw(self, rng):
        self.gains = [complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0)) * math.sqrt(power / 2.0)
                      for power in self.powers]
        if self.los:
            self.gains[0] = cmath.rect(math.sqrt(self.powers[0]), rng.uniform(0.0, 2.0 * math.pi))

    def response(self, subcarrier):
        frequency = subcarrier * SUBCARRIER_HZ
        return sum(gain * cmath.exp(-2j * math.pi * frequency * delay)
                   for gain, delay in zip(self.gains, self.delays))


class GridChannel(Channel):
    """Paths on whole taps of the delay grid, with fixed relative powers."""

    def __init__(self, rng, taps, powers):
        total = sum(powers)
        self.delays = [tap * TAP_SECONDS for tap in taps]
        self.powers = [power / total for power in powers]
        self.los = False
        self.redraw(rng)


class Layer:
    def __init__(self, channel, amplitude, occ, n_scid):
        self.channel   = channel
        self.amplitude = amplitude
        self.occ       = occ
        self.n_scid    = n_scid


# ============================================================================
# Pilot REs
# ============================================================================

def pilot_res(layers, cdm_group, first_re, count, noise_power, rng, nid0, nid1, slot, symbol):
    """Received REs of one CDM group, as integer (I, Q) pairs."""
    sequences = []
    for layer in layers:
        seed = model.c_init(slot, symbol, cdm_group, layer.n_scid, nid0, nid1)
        sequences.append(model.gold_bits(seed, 2 * first_re, 2 * count))

    sigma = math.sqrt(noise_power / 2.0)
    res = []
    for index in range(count):
        m = first_re + index
        subcarrier = 2 * m + cdm_group
        value = complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))
        for layer, bits in zip(layers, sequences):
            pilot = complex(1 - 2 * bits[2 * index], 1 - 2 * bits[2 * index + 1]) / math.sqrt(2.0)
            weight = -1 if (layer.occ and m % 2) else 1
            value += layer.amplitude * layer.channel.response(subcarrier) * weight * pilot
        re = int(math.floor(value.real + 0.5))
        im = int(math.floor(value.imag + 0.5))
        if model.sat16(re) != re or model.sat16(im) != im:
            raise ValueError("RE %d clips at (%d, %d)" % (m, re, im))
        res.append((re, im))
    return res


def pack_res(res):
    words = []
    for beat in range(len(res) // 8):
        word = 0
        for j in range(8):
            re, im = res[8 * beat + j]
            word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * j)
        words.append(word)
    return words


def block_beats(res, header, gap=0, sync=False, clear=False, passes_clear=False):
    beats = []
    for index, word in enumerate(pack_res(res)):
        beats.append(model.InBeat(data=word,
                                  user=header,
                                  first=int(index == 0),
                                  last=int(index == model.BLOCK_BEATS - 1),
                                  gap=gap if index == 0 else 0,
                                  sync=int(sync and index == 0),
                                  clear=int(clear and index == 0),
                                  passes_clear=int(passes_clear and index == 0)))
    return beats


def noise_for(amplitude, snr_db):
    return amplitude * amplitude / (10.0 ** (snr_db / 10.0))


def single_port_block(rng, channel, antenna, amplitude, snr_db, nid0, nid1,
                      slot=0, symbol=2, first_re=0, gap=0, sync=False, clear=False,
                      passes_clear=False):
    layer = Layer(channel, amplitude, occ=0, n_scid=0)
    res = pilot_res([layer], 0, first_re, BLOCK_RES, noise_for(amplitude, snr_db),
                    rng, nid0, nid1, slot, symbol)
    header = model.make_header(antenna, slot=slot, symbol=symbol, first_re=first_re)
    return block_beats(res, header, gap=gap, sync=sync, clear=clear, passes_clear=passes_clear)


def true_tap_noise(noise_power):
    """Injected noise power per delay tap, in the fixed-point form F."""
    window_energy = sum((model.WIN[model.edge_index(n)] / 32768.0) ** 2
                        if model.edge_index(n) is not None else 1.0
                        for n in range(model.SEGMENT))
    return noise_power / 2.0 * window_energy / model.SEGMENT ** 2 * 2048.0


# ============================================================================
# Cases
# ============================================================================

def case_workload():
    rng = random.Random(101)
    nid0, nid1 = 301, 302
    beats = []
    for antenna in range(32):
        channel = Channel(rng, delay_spread_ns=rng.choice((100.0, 300.0)),
                          offset_taps=rng.uniform(-2.0, 4.0))
        beats += single_port_block(rng, channel, antenna, 4000.0, 20.0, nid0, nid1,
                                   slot=4, symbol=2)
    return model.Case(nid0, nid1, DEFAULT_CFG, beats)


def case_port_order():
    rng = random.Random(102)
    nid0, nid1 = 45, 46
    beats = []
    slot, symbol = 7, 2
    for antenna in (0, 1):
        layers = {port: Layer(Channel(rng, offset_taps=rng.uniform(0.0, 3.0)), 3000.0,
                              PORTS[port][1], 0)
                  for port in PORTS}
        group_res = {}
        for group in (0, 1):
            members = [layers[port] for port in PORTS if PORTS[port][0] == group]
            group_res[group] = pilot_res(members, group, 0, BLOCK_RES, noise_for(3000.0, 20.0),
                                         rng, nid0, nid1, slot, symbol)
        for port in PORTS:
            group, occ = PORTS[port]
            header = model.make_header(antenna, group, occ, 0, slot, symbol, 0)
            beats += block_beats(group_res[group], header)
    return model.Case(nid0, nid1, DEFAULT_CFG, beats)


def case_lone():
    rng = random.Random(103)
    nid0, nid1 = 0, 1007
    beats = []
    groups = ((5,), (3, 11), (6, 14, 22))
    for number, antennas in enumerate(groups):
        for position, antenna in enumerate(antennas):
            channel = Channel(rng, offset_taps=rng.uniform(0.0, 4.0))
            beats += single_port_block(rng, channel, antenna, 4000.0, 20.0, nid0, nid1,
                                       slot=19, symbol=13, first_re=1024 if number == 2 else 0,
                                       gap=5, sync=(number > 0 and position == 0))
    return model.Case(nid0, nid1, DEFAULT_CFG, beats)


def case_malformed():
    rng = random.Random(104)
    nid0, nid1 = 511, 512
    beats = []

    # stray beats with no block open
    for _ in range(3):
        beats.append(model.InBeat(rng.getrandbits(256), rng.getrandbits(30), 0, rng.getrandbits(1),
                                  rng.randrange(3), 0, 0))

    faults = ("last_0", "last_99", "last_126", "no_last", "first_50", "slot_25", "cdm_group_3")
    for number, fault in enumerate(faults):
        antenna = 8 * number + number % 8
        channel = Channel(rng, offset_taps=rng.uniform(0.0, 3.0))

        def good_block():
            channel.redraw(rng)
            return single_port_block(rng, channel, antenna, 4000.0, 20.0, nid0, nid1,
                                     slot=number, symbol=2, gap=rng.randrange(3))

        beats += good_block()

        channel.redraw(rng)
        faulty = single_port_block(rng, channel, antenna, 4000.0, 20.0, nid0, nid1,
                                   slot=number, symbol=11)
        if fault.startswith("last_"):
            end = int(fault.split("_")[1])
            faulty = faulty[:end + 1]
            faulty[end] = faulty[end]._replace(last=1)
        elif fault == "no_last":
            faulty[-1] = faulty[-1]._replace(last=0)
            faulty += [model.InBeat(rng.getrandbits(256), rng.getrandbits(30), 0, 0, 0, 0, 0)
                       for _ in range(5)]
        elif fault == "first_50":
            faulty = faulty[:50]
        elif fault == "slot_25":
            user = faulty[0].user & ~(0x1F << 10) | (25 << 10)
            faulty = [beat._replace(user=user) for beat in faulty]
        elif fault == "cdm_group_3":
            user = faulty[0].user | (3 << 6)
            faulty = [beat._replace(user=user) for beat in faulty]
        beats += faulty

        beats += good_block()
    return model.Case(nid0, nid1, DEFAULT_CFG, beats)


def case_nscid():
    rng = random.Random(105)
    nid0, nid1 = 17, 900
    slot, symbol = 12, 3

    # UE A (n_scid 0) holds ports 0 and 3, UE B (n_scid 1) ports 1 and 2
    port_scid = {0: 0, 1: 1, 2: 1, 3: 0}
    group_res = {}
    for antenna in range(4):
        layers = {port: Layer(Channel(rng, offset_taps=rng.uniform(0.0, 3.0)), 3000.0,
                              PORTS[port][1], port_scid[port])
                  for port in PORTS}
        for group in (0, 1):
            members = [layers[port] for port in PORTS if PORTS[port][0] == group]
            group_res[antenna, group] = pilot_res(members, group, 0, BLOCK_RES,
                                                  noise_for(3000.0, 20.0),
                                                  rng, nid0, nid1, slot, symbol)
    beats = []
    for port in PORTS:
        group, occ = PORTS[port]
        for antenna in range(4):
            header = model.make_header(antenna, group, occ, port_scid[port], slot, symbol, 0)
            beats += block_beats(group_res[antenna, group], header)
    return model.Case(nid0, nid1, DEFAULT_CFG, beats)


def snr_blocks(spaced=False):
    """Beats of the snr case and the injected noise power of each antenna."""
    rng = random.Random(106)
    nid0, nid1 = 222, 333
    channels = {
        0:  Channel(rng, delay_spread_ns=300.0, paths=8, offset_taps=3.0, spaced=spaced),
        9:  Channel(rng, delay_spread_ns=100.0, paths=6, offset_taps=3.0, spaced=spaced),
        18: Channel(rng, delay_spread_ns=30.0, paths=6, offset_taps=3.0, spaced=spaced,
                    k_factor_db=13.3),
    }
    noise = {antenna: noise_for(amplitude, snr_db) for antenna, snr_db, amplitude in SNR_POINTS}
    beats = []
    for number in range(SNR_BLOCKS):
        for antenna, snr_db, amplitude in SNR_POINTS:
            channels[antenna].redraw(rng)
            beats += single_port_block(rng, channels[antenna], antenna, amplitude, snr_db,
                                       nid0, nid1, slot=number, symbol=2)
    return model.Case(nid0, nid1, SNR_CFG, beats), noise


def case_snr():
    return snr_blocks()[0]


def case_fullscale():
    rng = random.Random(107)
    nid0, nid1 = 1023, 0
    corners = (32767, -32768)
    slot, symbol = 9, 2
    beats = []

    blocks = (
        (0, 0, "all_high"),
        (1, 1, "all_low"),
        (2, 0, "random"),
        (3, 1, "aligned"),
        (0, 1, "aligned"),
        (1, 0, "random"),
    )
    for antenna, occ, pattern in blocks:
        header = model.make_header(antenna, 0, occ, 0, slot, symbol, 0)
        bits = model.gold_bits(model.header_c_init(header, nid0, nid1), 0, 2 * BLOCK_RES)
        res = []
        for m in range(BLOCK_RES):
            if pattern == "all_high":
                res.append((32767, 32767))
            elif pattern == "all_low":
                res.append((-32768, -32768))
            elif pattern == "random":
                res.append((rng.choice(corners), rng.choice(corners)))
            else:
                # Corners chosen so that one part of every estimate adds in phase
                # and the sum exceeds the 16-bit range before saturation.
                a = 1 - 2 * bits[2 * m]
                b = 1 - 2 * bits[2 * m + 1]
                sign = rng.choice((1, -1)) if m % 2 == 0 else sign
                weight = -1 if (occ and m % 2) else 1
                target_i = sign * weight * a
                target_q = sign * weight * b
                res.append((corners[0] if target_i > 0 else corners[1],
                            corners[0] if target_q > 0 else corners[1]))
        beats += block_beats(res, header)
    return model.Case(nid0, nid1, DEFAULT_CFG, beats)


def case_carrier_edge():
    rng = random.Random(108)
    nid0, nid1 = 700, 701
    slot, symbol = 15, 2
    carrier = {}
    for antenna in range(8):
        layer = Layer(Channel(rng, delay_spread_ns=300.0, offset_taps=rng.uniform(-2.0, 3.0)),
                      4000.0, 0, 0)
        carrier[antenna] = pilot_res([layer], 0, 0, CARRIER_RES, noise_for(4000.0, 20.0),
                                     rng, nid0, nid1, slot, symbol)
    beats = []
    for first_re in (0, CARRIER_RES - BLOCK_RES):
        for antenna in range(8):
            header = model.make_header(antenna, 0, 0, 0, slot, symbol, first_re)
            beats += block_beats(carrier[antenna][first_re:first_re + BLOCK_RES], header)
    return model.Case(nid0, nid1, DEFAULT_CFG, beats)


def case_clear():
    rng = random.Random(109)
    nid0, nid1 = 88, 89
    channel = Channel(rng, offset_taps=2.5)
    beats = []
    for number in range(6):
        channel.redraw(rng)
        beats += single_port_block(rng, channel, 4, 4000.0, 15.0, nid0, nid1,
                                   slot=number, symbol=2, gap=2,
                                   sync=(number == 3), clear=(number == 3))
    return model.Case(nid0, nid1, DEFAULT_CFG, beats)


# Antenna 13 (tile 5, behind the station) gets four blocks, each after the
# one before has left. The clear is written while the second block is in
# its threshold passes, so the third must start from a plain write.
def case_clear_passes():
    rng = random.Random(118)
    nid0, nid1 = 90, 91
    channel = Channel(rng, offset_taps=1.5)
    beats = []
    for number in range(4):
        channel.redraw(rng)
        beats += single_port_block(rng, channel, 13, 4000.0, 15.0, nid0, nid1,
                                   slot=number, symbol=2, gap=2, sync=(number > 0),
                                   passes_clear=(number == 1))
    return model.Case(nid0, nid1, DEFAULT_CFG, beats)


def case_small():
    rng = random.Random(110)
    nid0, nid1 = 5, 6
    first_res = (0, 614, 1024, 2, 1022, 100, 512, 0)
    beats = []
    for antenna in range(16):
        channel = Channel(rng, offset_taps=rng.uniform(-2.0, 4.0))
        beats += single_port_block(rng, channel, antenna, 4000.0, 20.0, nid0, nid1,
                                   slot=antenna, symbol=2 + antenna % 3,
                                   first_re=first_res[antenna % 8],
                                   gap=antenna % 3)
    return model.Case(nid0, nid1, DEFAULT_CFG, beats)


def case_first_re():
    rng = random.Random(111)
    nid0, nid1 = 613, 614
    slot, symbol = 3, 5
    beats = []
    for index, first_re in enumerate(FIRST_RES):
        antenna = index % 8 + 8 * (index // 8)
        channel = Channel(rng, offset_taps=rng.uniform(-2.0, 4.0))
        beats += single_port_block(rng, channel, antenna, 4000.0, 20.0, nid0, nid1,
                                   slot=slot, symbol=symbol, first_re=first_re)
    return model.Case(nid0, nid1, DEFAULT_CFG, beats)


def settings_blocks(seed, channels, blocks, tilecfg, gap=0):
    """Blocks of antennas 0 to 7, antenna innermost, one channel per antenna."""
    rng = random.Random(seed)
    nid0, nid1 = 31, 32
    beats = []
    for number in range(blocks):
        for antenna in range(8):
            channels[antenna].redraw(rng)
            beats += single_port_block(rng, channels[antenna], antenna, 4000.0, 20.0, nid0, nid1,
                                       slot=number, symbol=4, gap=gap)
    return model.Case(nid0, nid1, tilecfg, beats)


# A weak block between silent ones leaves most taps of the profile below
# 256 units of F, so the decay in the next silent block rounds to a step of
# zero and depends on the rounding bit of the shift.
def case_profile_slow():
    rng = random.Random(112)
    nid0, nid1 = 31, 32
    channels = [Channel(rng, offset_taps=rng.uniform(-2.0, 4.0)) for _ in range(8)]
    beats = []
    for number, silent in enumerate((True, False, True, False)):
        for antenna in range(8):
            header = model.make_header(antenna, slot=number, symbol=4)
            if silent:
                beats += block_beats([(0, 0)] * BLOCK_RES, header)
            else:
                channels[antenna].redraw(rng)
                beats += single_port_block(rng, channels[antenna], antenna, 80.0, 0.0, nid0, nid1,
                                           slot=number, symbol=4)
    return model.Case(nid0, nid1, SLOW_CFG, beats)


def case_profile_slowest():
    rng = random.Random(114)
    channels = [GridChannel(rng, GRID_TAPS, GRID_POWERS) for _ in range(8)]
    return settings_blocks(115, channels, 3, SLOWEST_CFG)


def no_passes_blocks(tilecfg):
    rng = random.Random(116)
    channels = [Channel(rng, offset_taps=rng.uniform(-2.0, 4.0)) for _ in range(8)]
    return settings_blocks(117, channels, 2, tilecfg, gap=3)


def case_no_passes():
    return no_passes_blocks(NO_PASSES_CFG)


def case_no_passes_wide():
    return no_passes_blocks(WIDE_CFG)


# Antennas 2, 13 and 31 get three blocks each. The clear of the second
# block's antenna is written while that block is still in its transforms, so
# its update must store the tap power unchanged, and the third block must
# average with it. The model clears before the block, as for any clear that
# reaches the tile ahead of the update.
def case_clear_transforms():
    rng = random.Random(119)
    nid0, nid1 = 120, 121
    antennas = (2, 13, 31)
    channels = {antenna: Channel(rng, offset_taps=rng.uniform(0.5, 3.0)) for antenna in antennas}
    beats = []
    for number in range(3):
        for antenna in antennas:
            channels[antenna].redraw(rng)
            beats += single_port_block(rng, channels[antenna], antenna, 4000.0, 15.0, nid0, nid1,
                                       slot=number, symbol=2, sync=(number == 1),
                                       clear=(number == 1))
    return model.Case(nid0, nid1, TIMED_CFG, beats)


# Antennas 40 to 47, one on each tile, get a block each, then four rounds of
# one block each with a clear written near the block's last beat, so that on
# some tiles the clear meets the segment's start. Every round's segments must
# show the clear.
def case_clear_start():
    rng = random.Random(123)
    nid0, nid1 = 124, 125
    antennas = range(40, 48)
    channels = {antenna: Channel(rng, offset_taps=rng.uniform(0.5, 3.0)) for antenna in antennas}
    beats = []
    for number in range(5):
        for antenna in antennas:
            channels[antenna].redraw(rng)
            beats += single_port_block(rng, channels[antenna], antenna, 4000.0, 15.0, nid0, nid1,
                                       slot=number, symbol=2, sync=(number > 0 and antenna == 40),
                                       clear=(number > 0))
    return model.Case(nid0, nid1, TIMED_CFG, beats)


# Antenna 22 (tile 6) gets four blocks. The clear is written while the
# second block's update runs, so it must wait for the update's end: the
# third block starts from a plain write and the fourth averages with it.
def case_clear_update():
    rng = random.Random(120)
    nid0, nid1 = 122, 123
    channel = Channel(rng, offset_taps=2.0)
    beats = []
    for number in range(4):
        channel.redraw(rng)
        beats += single_port_block(rng, channel, 22, 4000.0, 15.0, nid0, nid1,
                                   slot=number, symbol=2, gap=2, sync=(number == 1),
                                   passes_clear=(number == 1))
    return model.Case(nid0, nid1, TIMED_CFG, beats)


def cut_blocks(rng, cut_antenna, next_antenna, next_beats, nid0, nid1):
    """A block of CUT_BEATS beats cut short by the first beat of the next."""
    cut_layer = Layer(Channel(rng, offset_taps=rng.uniform(0.5, 3.0)), 4000.0, occ=0, n_scid=0)
    next_layer = Layer(Channel(rng, offset_taps=rng.uniform(0.5, 3.0)), 4000.0, occ=0, n_scid=1)
    slot, symbol = 6, 2
    cut_res = pilot_res([cut_layer], 0, 0, BLOCK_RES, noise_for(4000.0, 20.0),
                        rng, nid0, nid1, slot, symbol)
    next_res = pilot_res([next_layer], 0, 0, BLOCK_RES, noise_for(4000.0, 20.0),
                         rng, nid0, nid1, slot, symbol)
    cut = block_beats(cut_res, model.make_header(cut_antenna, 0, 0, 0, slot, symbol, 0))
    following = block_beats(next_res, model.make_header(next_antenna, 0, 0, 1, slot, symbol, 0))
    following = following[:next_beats]
    following[-1] = following[-1]._replace(last=1)
    return cut[:CUT_BEATS] + following


# The first block (antenna 10, NID0) is cut short on beat 100 by a full
# block of antenna 13 (tile 5, NID1).
def case_cut_full():
    rng = random.Random(121)
    nid0, nid1 = 417, 1009
    return model.Case(nid0, nid1, CUT_CFG, cut_blocks(rng, 10, 13, model.BLOCK_BEATS, nid0, nid1))


# As cut_full, with antennas 17 and 30, and a block of one beat, first
# and last together, which is flagged as well.
def case_cut_single():
    rng = random.Random(122)
    nid0, nid1 = 4660, 291
    return model.Case(nid0, nid1, CUT_CFG, cut_blocks(rng, 17, 30, 1, nid0, nid1))


CASES = (
    ("workload",         case_workload),
    ("port_order",       case_port_order),
    ("lone",             case_lone),
    ("malformed",        case_malformed),
    ("nscid",            case_nscid),
    ("snr",              case_snr),
    ("fullscale",        case_fullscale),
    ("carrier_edge",     case_carrier_edge),
    ("clear",            case_clear),
    ("clear_passes",     case_clear_passes),
    ("small",            case_small),
    ("first_re",         case_first_re),
    ("profile_slow",     case_profile_slow),
    ("profile_slowest",  case_profile_slowest),
    ("no_passes",        case_no_passes),
    ("no_passes_wide",   case_no_passes_wide),
    ("clear_transforms", case_clear_transforms),
    ("clear_start",      case_clear_start),
    ("clear_update",     case_clear_update),
    ("cut_full",         case_cut_full),
    ("cut_single",       case_cut_single),
)


# ============================================================================
# Output
# ============================================================================

def check_markers(name, case):
    """sync and the clears must sit on a beat that starts a block with none open."""
    framer = model.Framer()
    for beat in case.beats:
        if (beat.sync or beat.clear or beat.passes_clear) and (framer.is_open() or not beat.first):
            raise ValueError("%s: sync or clear on a beat inside a block" % name)
        if beat.passes_clear and not beat.sync:
            raise ValueError("%s: clear in the passes without sync" % name)
        framer.offer(beat.data, beat.user, beat.first, beat.last)
    if framer.is_open():
        raise ValueError("%s: the last block is left open" % name)


def check_passes_clear(name, case, segments):
    """A clear in the passes must change the next segment of its antenna."""
    if not any(beat.passes_clear for beat in case.beats):
        return False
    if model.tile_config(case.tilecfg).passes < 2:
        raise ValueError("%s: a clear in the passes needs at least two passes" % name)
    unmarked = model.Case(case.nid0, case.nid1, case.tilecfg,
                          [beat._replace(passes_clear=0) for beat in case.beats])
    without = model.run_segments(unmarked)
    marked = [beat.user & 0x3F for beat in case.beats if beat.passes_clear]
    for antenna in marked:
        numbers = [n for n, segment in enumerate(segments) if segment.antenna == antenna]
        changed = [n for n in numbers if segments[n].lines != without[n].lines]
        if not changed or segments[changed[0]].floor == without[changed[0]].floor:
            raise ValueError("%s: the clear of antenna %d changes no floor" % (name, antenna))
    return True


def check_timed_clear(name, case, segments):
    """A clear before the update must change the floor of its block."""
    if not any(beat.clear for beat in case.beats):
        return False
    unmarked = model.Case(case.nid0, case.nid1, case.tilecfg,
                          [beat._replace(clear=0) for beat in case.beats])
    without = model.run_segments(unmarked)
    for beat in case.beats:
        if not beat.clear:
            continue
        header = beat.user & model.HEADER_MASK
        numbers = [n for n, segment in enumerate(segments) if segment.header == header]
        if len(numbers) != 1 or segments[numbers[0]].floor == without[numbers[0]].floor:
            raise ValueError("%s: the clear of antenna %d changes no floor" % (name, header & 0x3F))
    return True


def stale_variants(case):
    """Settings that a block started while CTRL.configured was clear could see."""
    inverted = ~case.nid1 & 0xFFFF
    return (("NID1 inverted", inverted, STALE_TILECFG),
            ("NID1 reset", 0, STALE_TILECFG),
            ("NID1 inverted, TILECFG as the case", inverted, case.tilecfg),
            ("TILECFG reset", case.nid1, STALE_TILECFG))


def check_cut(name, case, segments):
    """The cut block is flagged, and stale settings change the next one."""
    if not name.startswith("cut_"):
        return False
    if len(segments) != 2 or not segments[0].flagged:
        raise ValueError("%s: expected a flagged block and one more" % name)
    full = not segments[1].flagged
    if full != (name == "cut_full"):
        raise ValueError("%s: the second block is %sflagged" % (name, "" if segments[1].flagged else "not "))
    for label, nid1, tilecfg in stale_variants(case):
        stale = model.run_segments(model.Case(case.nid0, nid1, tilecfg, case.beats))
        if stale[0].lines != segments[0].lines:
            raise ValueError("%s: NID1 or TILECFG changes the cut block" % name)
        if stale[1].lines == segments[1].lines and (full or nid1 != case.nid1):
            raise ValueError("%s: %s leaves the second block unchanged" % (name, label))
    return True


def main(arguments):
    folder = arguments[0] if arguments else CASES_DIR
    print("%-16s %6s %6s %8s %8s %6s" % ("case", "beats", "blocks", "flagged", "segments", "lines"))
    for name, build in CASES:
        case = build()
        check_markers(name, case)
        segments = model.run_segments(case)
        check_passes_clear(name, case, segments)
        check_timed_clear(name, case, segments)
        check_cut(name, case, segments)
        lines = [line for segment in segments for line in segment.lines]
        started = sum(beat.first for beat in case.beats)
        flagged = sum(segment.flagged for segment in segments)
        model.write_case(os.path.join(folder, name), case, lines)
        print("%-16s %6d %6d %8d %8d %6d"
              % (name, len(case.beats), started, flagged, len(segments), len(lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
