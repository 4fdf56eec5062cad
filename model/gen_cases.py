#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Stimulus scaling and test case generator
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import time

import numpy as np

import fuxin_block as fb
import fuxin_model as fm

# ----------------------------------------------------------------------------
# Stimulus scaling
# ----------------------------------------------------------------------------

# Received amplitude of one layer at one antenna (RMS, complex, full scale 1.0).
# Two 256-QAM layers then reach 1.0 per component on about one sample in 10^6.
SIGNAL_RMS = 0.2
SNR_DB = 30.0
NOISY_SNR_DB = 0.0
STRONG_SNR_DB = 70.0
STRONG_SIGNAL_RMS = 0.4
INR_DB = 10.0
RESIDUAL_COUNT = 16

NOISE_VARIANCE = SIGNAL_RMS ** 2 / 10 ** (SNR_DB / 10)

# Diagonal loading of a quarter of the noise variance, f=22
LOADING = round(0.25 * NOISE_VARIANCE * 2 ** 22)

# Own-carrier beats of a phase are placed this many cycles apart
SPACING = 8

# Shift that puts a typical |LLR| of a reliable bit near the middle of the 6-bit range
LLR_SHIFT = (12, 10, 8, 6)


def symbol_energy(modulation):
    points = 2 << modulation
    return 2 * (points * points - 1) / 3


def quantize(values, frac, width):
    scaled = np.round(np.asarray(values) * 2 ** frac).astype(np.int64)
    return np.clip(scaled, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def complex_ints(values, frac, width):
    re = quantize(np.real(values), frac, width)
    im = quantize(np.imag(values), frac, width)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def complex_normal(rng, shape, variance=1.0):
    scale = np.sqrt(variance / 2)
    return rng.normal(0, scale, shape) + 1j * rng.normal(0, scale, shape)


# ----------------------------------------------------------------------------
# Bundles and data REs
# ----------------------------------------------------------------------------

def make_bundle(rng, modulation, two_layers, residual_count=RESIDUAL_COUNT,
                snr_db=SNR_DB, inr_db=INR_DB, signal_rms=SIGNAL_RMS):
    """Random channel and interferer of one bundle, with its DMRS residuals."""
    noise_variance = signal_rms ** 2 / 10 ** (snr_db / 10)
    layers = 2 if two_layers else 1
    channel = complex_normal(rng, (4, layers)) * signal_rms / np.sqrt(symbol_energy(modulation))
    interferer = complex_normal(rng, 4, noise_variance * 10 ** (inr_db / 10))

    residuals = []
    residual_floats = []
    for _ in range(residual_count):
        e = interferer * complex_normal(rng, 1)[0] + complex_normal(rng, 4, noise_variance)
        residual_floats.append(e)
        residuals.append(complex_ints(e, 15, 16))

    H = [[(0, 0)] * 4 for _ in range(2)]
    for layer in range(layers):
        H[layer] = complex_ints(channel[:, layer], 13, 14)

    return {"modulation": modulation, "two_layers": two_layers, "channel": channel,
            "interferer": interferer, "noise_variance": noise_variance,
            "residuals": residuals, "residual_floats": residual_floats, "H": H}


def make_data_re(rng, bundle):
    """Random symbols sent over the bundle's channel -> (y, symbols)."""
    points = 2 << bundle["modulation"]
    layers = 2 if bundle["two_layers"] else 1
    x = 2 * rng.integers(0, points, (layers, 2)) - (points - 1)
    s = x[:, 0] + 1j * x[:, 1]
    received = (bundle["channel"] @ s
                + bundle["interferer"] * complex_normal(rng, 1)[0]
                + complex_normal(rng, 4, bundle["noise_variance"]))
    y = complex_ints(received, 15, 16)
    if layers == 2:
        symbols = (int(x[1, 0]), int(x[1, 1]), int(x[0, 0]), int(x[0, 1]))
    else:
        symbols = (0, 0, int(x[0, 0]), int(x[0, 1]))
    return y, symbols, received


def bundle_beats(bundle, carrier, index):
    beats = [(fm.make_tag(carrier, fm.KIND_RESIDUAL, index), fm.pack_antennas(e))
             for e in bundle["residuals"]]
    for layer in range(2 if bundle["two_layers"] else 1):
        beats.append((fm.make_tag(carrier, fm.KIND_CHANNEL, index),
                      fm.pack_channel(bundle["H"][layer], layer)))
    return beats


def random_re(seed, modulation=None, two_layers=None):
    """One bundle and one data RE at the default scaling."""
    rng = np.random.default_rng(seed)
    if modulation is None:
        modulation = int(rng.integers(0, 4))
    if two_layers is None:
        two_layers = int(rng.integers(0, 2))
    bundle = make_bundle(rng, modulation, two_layers)
    y, symbols, _ = make_data_re(rng, bundle)
    shift = LLR_SHIFT[modulation]

    beats = [(fm.make_tag(0, fm.KIND_CONTROL, fm.SLOT_START),
              fm.pack_slot_start(0, two_layers, modulation, shift))]
    beats += bundle_beats(bundle, 0, 0)
    beats.append((fm.make_tag(0, fm.KIND_DATA, 0), fm.pack_antennas(y)))
    return {"modulation": modulation, "two_layers": two_layers, "llr_shift": shift,
            "loading": LOADING, "residuals": bundle["residuals"], "H": bundle["H"],
            "y": y, "symbols": symbols, "beats": beats}


# ----------------------------------------------------------------------------
# Beat schedule
# ----------------------------------------------------------------------------

class Schedule:
    """Own-carrier beats of one phase, SPACING cycles apart."""

    def __init__(self, phase, carrier, rng, cycle=0):
        self.phase = phase
        self.carrier = carrier
        self.rng = rng
        self.cycle = cycle

    def put(self, kind, index, data, spacing=SPACING):
        self.phase.beat(self.cycle, fm.make_tag(self.carrier, kind, index), data)
        self.cycle += spacing

    def slot_start(self, bank, two_layers, modulation, shift=None):
        if shift is None:
            shift = LLR_SHIFT[modulation]
        self.put(fm.KIND_CONTROL, fm.SLOT_START, fm.pack_slot_start(bank, two_layers, modulation, shift))

    def residuals(self, bundle, index, start=0, stop=None):
        for e in bundle["residuals"][start:stop]:
            self.put(fm.KIND_RESIDUAL, index, fm.pack_antennas(e))

    def channel(self, bundle, index, layer):
        self.put(fm.KIND_CHANNEL, index, fm.pack_channel(bundle["H"][layer], layer))

    def bundle(self, bundle, index):
        self.residuals(bundle, index)
        for layer in range(2 if bundle["two_layers"] else 1):
            self.channel(bundle, index, layer)

    def data(self, bundle, index, count=1):
        for _ in range(count):
            y, _, _ = make_data_re(self.rng, bundle)
            self.put(fm.KIND_DATA, index, fm.pack_antennas(y))

    def junk(self, kind, index, spacing=SPACING):
        vector = complex_ints(complex_normal(self.rng, 4, 0.01), 15, 16)
        self.put(kind, index, fm.pack_antennas(vector), spacing)


def other_carrier(phase, carrier, rng, end, modulation=1, two_layers=1, restart=0):
    """A live slot of another carrier, placed in cycles that the own beats leave free.
    With restart > 0 the carrier starts a new slot every restart cycles or so."""
    schedule = Schedule(phase, carrier, rng, 4)
    schedule.slot_start(int(rng.integers(0, 2)), two_layers, modulation)
    index = 0
    next_start = restart
    while schedule.cycle < end:
        if restart and schedule.cycle >= next_start:
            schedule.slot_start(int(rng.integers(0, 2)), two_layers, modulation)
            next_start += restart
            index = 0
        bundle = make_bundle(rng, modulation, two_layers, 12)
        schedule.bundle(bundle, index)
        schedule.data(bundle, index, 6)
        index = (index + 1) % 256

    own = {cycle for cycle, tag, _ in phase.beats if fm.split_tag(tag)[0] != carrier}
    phase.beats = [(cycle, tag, data) for cycle, tag, data in phase.beats
                   if fm.split_tag(tag)[0] != carrier or (cycle < end and cycle not in own)]


def new_bundles(rng, count, modulation, two_layers, residual_count=RESIDUAL_COUNT):
    return [make_bundle(rng, modulation, two_layers, residual_count) for _ in range(count)]


def last_cycle(phase):
    return max(cycle for cycle, _, _ in phase.beats)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, K, seed):
        self.block = fb.Block(K)
        self.rng = np.random.default_rng(seed)
        self.description = []
        self.phases = []

    def phase(self, name, *comments, **options):
        phase = fb.Phase(name, **options)
        phase.comments = list(comments)
        self.phases.append(phase)
        return phase

    def run(self, phase, **options):
        self.block.run_phase(phase, **options)


def enable(carrier):
    return (fb.CTRL, 0x01 | carrier << 4)


def case_workload(K):
    case = Case(K, 11)
    case.description = [
        "Sustained workload: two slots of 256-QAM with two layers (banks 0 and 1), eight bundles",
        "each and 480 data REs each at the densest spacing, carrier 0, with a carrier 1 slot beside it.",
        "The bench measures FIGURE re_per_us over the busy window that starts when llr_tready rises."]
    hold = 0
    phase = case.phase("workload")
    phase.reg_writes = [(fb.LOADING, LOADING), enable(0)]
    schedule = Schedule(phase, 0, case.rng)
    for bank in (0, 1):
        schedule.slot_start(bank, 1, 3)
        bundles = new_bundles(case.rng, 8, 3, 1)
        for n, bundle in enumerate(bundles):
            schedule.bundle(bundle, 2 * n)
        if bank == 0:
            hold = schedule.cycle + 232 * SPACING
        for n, bundle in enumerate(bundles):
            schedule.data(bundle, 2 * n, 60)
    phase.hold_until = hold
    phase.comments = [
        "The bench holds llr_tready low from the phase start until cycle %d, so that 232 REs" % hold,
        "gather, and then keeps it high. The detector then runs at one RE per K cycles for at least",
        "2,000 cycles, because the REs keep arriving at one per 8 cycles."]
    other_carrier(phase, 1, case.rng, last_cycle(phase))
    case.run(phase)
    return case


def case_backpressure(K):
    case = Case(K, 12)
    case.description = [
        "Random backpressure: a 64-QAM one-layer slot (bank 0) and a 256-QAM two-layer slot",
        "(bank 1) on carrier 2, 120 REs each, with carrier 0 traffic beside them. The bench drives",
        "llr_tready at random from +seed. The 240 REs fit in the RE buffer, so none may be lost."]
    phase = case.phase("backpressure", random_ready=True)
    phase.reg_writes = [(fb.LOADING, LOADING), enable(2)]
    schedule = Schedule(phase, 2, case.rng)
    for bank, two_layers, modulation in ((0, 0, 2), (1, 1, 3)):
        schedule.slot_start(bank, two_layers, modulation)
        for n, bundle in enumerate(new_bundles(case.rng, 6, modulation, two_layers)):
            schedule.bundle(bundle, 5 + 3 * n)
            schedule.data(bundle, 5 + 3 * n, 20)
    other_carrier(phase, 0, case.rng, last_cycle(phase))
    case.run(phase)
    return case


def case_modes(K):
    case = Case(K, 13)
    case.description = [
        "Every modulation with both layer counts in eight back-to-back slots on carrier 1, banks",
        "alternating, LLR shifts and layer counts changing at every slot start, with carrier 3",
        "traffic beside them. The REs of each slot's last bundle come just before the next slot",
        "start, so they are still queued (waiting for the matrix unit) when the settings change.",
        "Phase noisy repeats two modes with the noise at the signal level, and phase strong",
        "two others with a strong channel and almost no noise.",
        "The bench keeps llr_tready high."]
    loading = 100
    phase = case.phase("modes")
    phase.reg_writes = [(fb.LOADING, loading), enable(1)]
    schedule = Schedule(phase, 1, case.rng)
    order = ((0, 0), (1, 1), (2, 0), (3, 1), (0, 1), (1, 0), (2, 1), (3, 0))
    for slot, (modulation, two_layers) in enumerate(order):
        schedule.slot_start(slot % 2, two_layers, modulation, LLR_SHIFT[modulation] + slot % 3 - 1)
        bundles = new_bundles(case.rng, 5, modulation, two_layers)
        first = int(case.rng.integers(0, 40))
        indices = [first + 7 * n for n in range(5)]
        for bundle, index in zip(bundles[:4], indices):
            schedule.bundle(bundle, index)
        for bundle, index in zip(bundles[:4], indices):
            schedule.data(bundle, index, 20)
        schedule.bundle(bundles[4], indices[4])
        schedule.data(bundles[4], indices[4], 10)
    other_carrier(phase, 3, case.rng, last_cycle(phase))
    case.run(phase)

    # Noise at the signal level puts the far children of every level well
    # away from the centre, so the squarers see their largest residuals.
    phase = case.phase("noisy", "Two-layer 256-QAM and 64-QAM slots at an SNR of %g dB." % NOISY_SNR_DB)
    phase.reg_writes = [(fb.STATUS, 0xFF), (fb.COUNTER_CLEAR, 1)]
    schedule = Schedule(phase, 1, case.rng)
    for bank, modulation in ((0, 3), (1, 2)):
        schedule.slot_start(bank, 1, modulation)
        bundles = [make_bundle(case.rng, modulation, 1, snr_db=NOISY_SNR_DB) for _ in range(3)]
        for n, bundle in enumerate(bundles):
            schedule.bundle(bundle, 60 + n)
            schedule.data(bundle, 60 + n, 20)
    case.run(phase)

    # A strong channel over almost no noise and no loading drives the
    # whitened channel and the square-root operands into their clamps.
    phase = case.phase("strong", "QPSK and two-layer 16-QAM slots at an SNR of %g dB, loading 0." % STRONG_SNR_DB)
    phase.reg_writes = [(fb.STATUS, 0xFF), (fb.COUNTER_CLEAR, 1), (fb.LOADING, 0)]
    schedule = Schedule(phase, 1, case.rng)
    for bank, modulation, two_layers in ((0, 0, 0), (1, 1, 1)):
        schedule.slot_start(bank, two_layers, modulation)
        bundles = [make_bundle(case.rng, modulation, two_layers, snr_db=STRONG_SNR_DB, inr_db=-20.0,
                               signal_rms=STRONG_SIGNAL_RMS) for _ in range(3)]
        for n, bundle in enumerate(bundles):
            schedule.bundle(bundle, 80 + n)
            schedule.data(bundle, 80 + n, 10)
    case.run(phase)
    return case


def case_dense(K):
    case = Case(K, 14)
    count = 137
    case.description = [
        "Densest one-layer DMRS symbol on carrier 3: %d bundles of 12 residuals and one channel" % count,
        "beat, every beat 8 cycles after the last, then four 16-QAM data REs of every bundle. No",
        "bundle may be lost, so BUNDLES reads %d. Carrier 0 traffic runs beside it." % count,
        "Phase longest repeats this with every bundle index of a slot, the longest run of",
        "minimum bundles that the bus contract allows. The bench keeps llr_tready high."]
    phase = case.phase("dense")
    phase.reg_writes = [(fb.LOADING, 0), enable(3)]
    schedule = Schedule(phase, 3, case.rng)
    schedule.slot_start(0, 0, 1)
    bundles = new_bundles(case.rng, count, 1, 0, 12)
    for index, bundle in enumerate(bundles):
        schedule.bundle(bundle, index)
    for index, bundle in enumerate(bundles):
        schedule.data(bundle, index, 4)
    other_carrier(phase, 0, case.rng, last_cycle(phase), modulation=3)
    case.run(phase)

    # Every bundle index of one slot used by a minimum bundle, back to back
    phase = case.phase(
        "longest",
        "All 256 bundle indices of a bank 1 slot, each 12 residuals and one channel beat, every",
        "beat 8 cycles after the last, then one 16-QAM data RE of every bundle. BUNDLES reads 256.")
    phase.reg_writes = [(fb.STATUS, 0xFF), (fb.COUNTER_CLEAR, 1)]
    schedule = Schedule(phase, 3, case.rng)
    schedule.slot_start(1, 0, 1)
    bundles = new_bundles(case.rng, 256, 1, 0, 12)
    for index, bundle in enumerate(bundles):
        schedule.bundle(bundle, index)
    for index, bundle in enumerate(bundles):
        schedule.data(bundle, index)
    other_carrier(phase, 0, case.rng, last_cycle(phase), modulation=3)
    case.run(phase)
    return case


def case_rules(K):
    case = Case(K, 15)
    case.description = [
        "Every break of the bus contract on carrier 0, with carrier 2 traffic beside it. Phase",
        "breaks has a one-layer 16-QAM slot (bank 0) and a two-layer 64-QAM slot (bank 1); the good",
        "bundles between the broken ones must be detected. Phase reuse starts bank 0 again while",
        "its REs are still queued. Phase short sends a long run of one-residual bundles."]
    rng = case.rng
    phase = case.phase("breaks", "The bench keeps llr_tready high.")
    phase.reg_writes = [(fb.LOADING, LOADING), enable(0)]
    schedule = Schedule(phase, 0, rng)

    # One-layer slot
    schedule.slot_start(0, 0, 1)
    bundles = new_bundles(rng, 14, 1, 0)
    schedule.bundle(bundles[0], 0)
    schedule.data(bundles[0], 0, 4)

    # Residual 3 cycles after the last accepted beat
    schedule.residuals(bundles[1], 1, 0, 6)
    schedule.cycle -= SPACING - 3
    schedule.junk(fm.KIND_RESIDUAL, 1, SPACING - 3)
    schedule.residuals(bundles[1], 1, 6)
    schedule.channel(bundles[1], 1, 0)
    schedule.data(bundles[1], 1, 4)

    # Residual of an earlier bundle
    schedule.junk(fm.KIND_RESIDUAL, 0)

    # Eleven residuals only
    schedule.residuals(bundles[3], 3, 0, 11)
    schedule.channel(bundles[3], 3, 0)
    schedule.data(bundles[3], 3, 2)

    # Layer 1 in a one-layer slot, then layer 0 absorbed
    schedule.residuals(bundles[4], 4)
    schedule.channel(bundles[4], 4, 1)
    schedule.channel(bundles[4], 4, 0)
    schedule.data(bundles[4], 4, 2)

    # Channel beat with no open bundle, RE of a bundle never sent, unknown opcode
    schedule.channel(bundles[9], 9, 0)
    schedule.data(bundles[7], 7, 1)
    schedule.put(fm.KIND_CONTROL, 0x02, fm.pack_slot_start(1, 1, 3, 0))

    # Good bundles after the breaks, one with 260 residuals
    schedule.bundle(bundles[10], 10)
    schedule.data(bundles[10], 10, 4)
    long_bundle = make_bundle(rng, 1, 0, 260)
    schedule.bundle(long_bundle, 11)
    schedule.data(long_bundle, 11, 4)

    # Bundle left open by the slot start
    schedule.residuals(bundles[13], 13, 0, 12)

    # Two-layer slot
    schedule.slot_start(1, 1, 2)
    bundles = new_bundles(rng, 13, 2, 1)

    # Layer 1 missing when an RE arrives
    schedule.residuals(bundles[2], 2)
    schedule.channel(bundles[2], 2, 0)
    schedule.data(bundles[2], 2, 1)

    # Layer 0 twice
    schedule.residuals(bundles[5], 5)
    schedule.channel(bundles[5], 5, 0)
    schedule.channel(bundles[5], 5, 0)
    schedule.channel(bundles[5], 5, 1)
    schedule.data(bundles[5], 5, 1)

    # Good bundles, one with its layers in reverse order
    schedule.bundle(bundles[6], 6)
    schedule.data(bundles[6], 6, 4)
    schedule.residuals(bundles[8], 8)
    schedule.channel(bundles[8], 8, 1)
    schedule.channel(bundles[8], 8, 0)
    schedule.data(bundles[8], 8, 4)

    # Residual after a channel beat of the same bundle
    schedule.residuals(bundles[9], 9)
    schedule.channel(bundles[9], 9, 0)
    schedule.junk(fm.KIND_RESIDUAL, 9)

    schedule.bundle(bundles[12], 12)
    schedule.data(bundles[12], 12, 4)
    other_carrier(phase, 2, rng, last_cycle(phase))
    case.run(phase)

    phase = case.phase("reuse")
    phase.reg_writes = [(fb.STATUS, 0xFF), (fb.COUNTER_CLEAR, 1)]
    schedule = Schedule(phase, 0, rng)
    schedule.slot_start(0, 0, 0)
    old = make_bundle(rng, 0, 0)
    schedule.bundle(old, 20)
    schedule.data(old, 20, 100)
    schedule.slot_start(1, 0, 1)
    other = make_bundle(rng, 1, 0)
    schedule.bundle(other, 5)
    schedule.data(other, 5, 10)
    schedule.cycle += 100
    restart = schedule.cycle
    schedule.slot_start(0, 1, 2)
    new = make_bundle(rng, 2, 1)
    schedule.bundle(new, 30)
    schedule.data(new, 30, 10)
    phase.hold_until = last_cycle(phase) + 1
    phase.comments = [
        "The bench holds llr_tready low until the phase's last beat has been sent, then high.",
        "Bank 0 restarts at cycle %d with most of its 100 REs of bundle 20 still queued. Those" % restart,
        "not yet issued are dropped at the head, and bundles 5 and 30 are detected."]
    case.run(phase)

    # A long run of one-residual bundles, then good bundles
    phase = case.phase(
        "short",
        "A one-layer 16-QAM slot (bank 1) of 32 bundles with one residual and one channel beat,",
        "each followed by three data REs, all 8 cycles apart. Every short bundle flags",
        "FEW_RESIDUALS and its REs are dropped as NO_BUNDLE. The four good bundles of 12",
        "residuals that follow must be detected in full. The bench keeps llr_tready high.")
    phase.reg_writes = [(fb.STATUS, 0xFF), (fb.COUNTER_CLEAR, 1)]
    schedule = Schedule(phase, 0, rng)
    schedule.slot_start(1, 0, 1)
    for index, bundle in enumerate(new_bundles(rng, 32, 1, 0, 1)):
        schedule.bundle(bundle, index)
        schedule.data(bundle, index, 3)
    for n, bundle in enumerate(new_bundles(rng, 4, 1, 0, 12)):
        schedule.bundle(bundle, 40 + n)
        schedule.data(bundle, 40 + n, 6)
    other_carrier(phase, 2, rng, last_cycle(phase))
    case.run(phase)
    return case


def case_overflow(K):
    case = Case(K, 16)
    case.description = [
        "RE buffer overflow on carrier 1 with carrier 0 traffic beside it. In phases fill and runs",
        "the bench holds llr_tready low until the phase's last beat has been sent, then high; phase",
        "after keeps it high and must be detected in full."]
    rng = case.rng
    phase = case.phase("fill", "400 REs of four bundles at the densest spacing overflow the 256-entry buffer.",
                       overflow=fb.RE_BUFFER_DEPTH)
    phase.reg_writes = [(fb.LOADING, LOADING), enable(1)]
    schedule = Schedule(phase, 1, rng)
    schedule.slot_start(0, 0, 2)
    bundles = new_bundles(rng, 4, 2, 0)
    for n, bundle in enumerate(bundles):
        schedule.bundle(bundle, n)
    for n, bundle in enumerate(bundles):
        schedule.data(bundle, n, 100)
    phase.hold_until = last_cycle(phase) + 1
    other_carrier(phase, 0, rng, last_cycle(phase))
    case.run(phase)

    phase = case.phase("runs", "120 REs alternating between two bundles overflow the 32-entry run queue.",
                       overflow=fb.RUN_QUEUE_DEPTH)
    phase.reg_writes = [(fb.STATUS, 0xFF), (fb.COUNTER_CLEAR, 1)]
    schedule = Schedule(phase, 1, rng)
    schedule.slot_start(1, 0, 0)
    bundles = new_bundles(rng, 2, 0, 0)
    for n, bundle in enumerate(bundles):
        schedule.bundle(bundle, 40 + n)
    for n in range(120):
        schedule.data(bundles[n % 2], 40 + n % 2)
    phase.hold_until = last_cycle(phase) + 1
    case.run(phase)

    phase = case.phase("after", "A normal slot after the overflows.")
    phase.reg_writes = [(fb.STATUS, 0xFF), (fb.COUNTER_CLEAR, 1)]
    schedule = Schedule(phase, 1, rng)
    schedule.slot_start(0, 1, 3)
    for n, bundle in enumerate(new_bundles(rng, 3, 3, 1)):
        schedule.bundle(bundle, 2 * n)
        schedule.data(bundle, 2 * n, 10)
    case.run(phase)
    return case


def case_core_reset(K):
    case = Case(K, 17)
    case.description = [
        "clk_core reset alone in mid-traffic, carrier 2 with carrier 1 traffic beside it. The bench",
        "keeps llr_tready high and asserts rst_core_n once during phase before, for 20 cycles",
        "starting between cycles 1,000 and 2,000, while REs are being detected. Phase after may",
        "start in the first cycle after the reset in which a transfer can complete."]
    rng = case.rng
    phase = case.phase("before", "Only a prefix of the LLR beats appears, and the counters read 0 afterwards.",
                       prefix=True)
    phase.reg_writes = [(fb.LOADING, LOADING), enable(2)]
    schedule = Schedule(phase, 2, rng)
    schedule.slot_start(0, 1, 3)
    for n, bundle in enumerate(new_bundles(rng, 6, 3, 1)):
        schedule.bundle(bundle, 10 + n)
        schedule.data(bundle, 10 + n, 30)
    other_carrier(phase, 1, rng, last_cycle(phase))
    case.run(phase, expect=(fb.CTRL, fb.STATUS, fb.DETECTED, fb.DROPPED, fb.BUNDLES, fb.RULE_BREAKS),
             reset="core")

    phase = case.phase("after", "A new slot in the same bank, detected in full; tuser counts from 0 again.")
    schedule = Schedule(phase, 2, rng)
    schedule.slot_start(0, 0, 1)
    for n, bundle in enumerate(new_bundles(rng, 3, 1, 0)):
        schedule.bundle(bundle, 3 * n)
        schedule.data(bundle, 3 * n, 10)
    other_carrier(phase, 1, rng, last_cycle(phase))
    case.run(phase)
    return case


def case_cfg_reset(K):
    case = Case(K, 18)
    case.description = [
        "clk_cfg reset alone in mid-slot on carrier 1, with carrier 0 traffic beside it. The bench",
        "keeps llr_tready high and asserts rst_cfg_n once during phase slot, for 10 clk_cfg cycles",
        "starting between cycles 300 and 900. The slot completes with its own settings, the next",
        "slot start of carrier 1 (phase stopped) stops the tap, and nothing more is detected until",
        "phase restart enables the block again. Carrier 0, the reset value of CTRL.CARRIER, starts",
        "a new slot about every 600 cycles of phase slot, and its bundle indices repeat those of",
        "carrier 1, so that a tap that followed the live carrier would take its beats."]
    rng = case.rng
    loading = 200
    expect = (fb.CTRL, fb.LOADING, fb.STATUS, fb.DETECTED, fb.DROPPED, fb.BUNDLES, fb.RULE_BREAKS)
    phase = case.phase("slot")
    phase.reg_writes = [(fb.LOADING, loading), enable(1)]
    schedule = Schedule(phase, 1, rng)
    schedule.slot_start(0, 1, 1)
    for n, bundle in enumerate(new_bundles(rng, 6, 1, 1)):
        schedule.bundle(bundle, n)
        schedule.data(bundle, n, 20)
    other_carrier(phase, 0, rng, last_cycle(phase), restart=600)
    case.run(phase, expect=expect, reset="cfg")

    phase = case.phase("stopped", "Carrier 1 and carrier 0 traffic while disabled, all ignored.")
    schedule = Schedule(phase, 1, rng)
    schedule.slot_start(1, 0, 2)
    for n, bundle in enumerate(new_bundles(rng, 2, 2, 0)):
        schedule.bundle(bundle, n)
        schedule.data(bundle, n, 10)
    other_carrier(phase, 0, rng, last_cycle(phase))
    case.run(phase, expect=expect)

    phase = case.phase("restart")
    phase.reg_writes = [(fb.LOADING, loading), enable(1)]
    schedule = Schedule(phase, 1, rng)
    schedule.slot_start(1, 0, 2)
    for n, bundle in enumerate(new_bundles(rng, 3, 2, 0)):
        schedule.bundle(bundle, n)
        schedule.data(bundle, n, 10)
    case.run(phase, expect=expect)
    return case


def case_registers(K):
    case = Case(K, 19)
    case.description = [
        "Register behaviour around a small slot. The bench adds its own register collisions,",
        "W1C and counter-clear checks between phases, and clears the counters and STATUS it",
        "disturbs before the next phase. Phase carrier moves the block from carrier 0 to",
        "carrier 3 while disabled and only carrier 0 is active, then enables it; the write of",
        "carrier 1 while enabled is ignored. Phases move and retarget move the block while its",
        "tap is still in a slot. Phase move enables carrier 0 during the carrier 3 slot. Phase",
        "retarget disables the block in mid-slot on carrier 0 and enables it on carrier 2, and",
        "carrier 0 sends nothing more. Each time the tap must start at the next slot start of",
        "the new carrier. Phases running and stopping disable the block in mid-slot on carrier 1",
        "and move it to carrier 2, whose traffic must then be ignored while the carrier 1 slot",
        "finishes. CTRL is written only by the phases. The bench keeps llr_tready high."]
    rng = case.rng
    phase = case.phase("slot")
    phase.reg_writes = [(fb.LOADING, LOADING), enable(0)]
    schedule = Schedule(phase, 0, rng)
    schedule.slot_start(0, 0, 0)
    for n, bundle in enumerate(new_bundles(rng, 2, 0, 0)):
        schedule.bundle(bundle, n)
        schedule.data(bundle, n, 4)
    case.run(phase, expect=(fb.CTRL, fb.LOADING, fb.STATUS, fb.DETECTED, fb.DROPPED, fb.BUNDLES,
                            fb.RULE_BREAKS, fb.ID))

    phase = case.phase("disable", "The slot start of carrier 0 ends the slot and nothing after it is taken.")
    phase.reg_writes = [(fb.STATUS, 0xFF), (fb.COUNTER_CLEAR, 1), (fb.CTRL, 0x00)]
    schedule = Schedule(phase, 0, rng)
    schedule.slot_start(1, 0, 0)
    bundle = make_bundle(rng, 0, 0)
    schedule.bundle(bundle, 0)
    schedule.data(bundle, 0, 4)
    case.run(phase)

    phase = case.phase("carrier")
    phase.reg_writes = [(fb.CTRL, 0x30), (fb.CTRL, 0x31), (fb.CTRL, 0x11)]
    start = 400
    schedule = Schedule(phase, 3, rng, start)
    schedule.slot_start(1, 1, 1)
    for n, bundle in enumerate(new_bundles(rng, 2, 1, 1)):
        schedule.bundle(bundle, 7 + n)
        schedule.data(bundle, 7 + n, 4)
    other_carrier(phase, 0, rng, last_cycle(phase))
    phase.comments = ["Carrier 3 starts at cycle %d, after carrier 0 traffic has run alone." % start]
    case.run(phase)

    # Move to carrier 0 inside the carrier 3 slot
    phase = case.phase("move")
    phase.reg_writes = [(fb.STATUS, 0xFF), (fb.COUNTER_CLEAR, 1), (fb.CTRL, 0x00), enable(0)]
    old = Schedule(phase, 3, rng)
    bundle = make_bundle(rng, 1, 1)
    old.bundle(bundle, 20)
    old.data(bundle, 20, 4)
    start = old.cycle + 4
    new = Schedule(phase, 0, rng, start)
    new.slot_start(0, 0, 0)
    bundle = make_bundle(rng, 0, 0)
    new.bundle(bundle, 3)
    new.data(bundle, 3, 4)
    new.residuals(make_bundle(rng, 0, 0), 4, 0, 12)
    bundle = make_bundle(rng, 1, 1)
    old.cycle = start + 4
    old.bundle(bundle, 21)
    old.data(bundle, 21, 4)
    phase.comments = [
        "Carrier 3 is detected in its slot until carrier 0 starts one at cycle %d, and ignored" % start,
        "after it. Carrier 0 leaves bundle 4 open."]
    case.run(phase)

    # Move to carrier 2 while carrier 0 is silent
    phase = case.phase("retarget")
    phase.reg_writes = [(fb.STATUS, 0xFF), (fb.COUNTER_CLEAR, 1), (fb.CTRL, 0x00), enable(2)]
    schedule = Schedule(phase, 2, rng)
    bundle = make_bundle(rng, 1, 1, 12)
    schedule.bundle(bundle, 40)
    schedule.data(bundle, 40, 36)
    start = schedule.cycle
    schedule.slot_start(1, 1, 2)
    for n, bundle in enumerate(new_bundles(rng, 2, 2, 1)):
        schedule.bundle(bundle, n)
        schedule.data(bundle, n, 4)
    phase.comments = [
        "Carrier 2 beats before its slot start at cycle %d are ignored. That slot start closes" % start,
        "bundle 4 of carrier 0, which flags INCOMPLETE."]
    case.run(phase)

    # Carrier 1 slot that phase stopping disables half way
    phase = case.phase("running", "Carrier 1 starts a bank 0 slot while the tap still holds carrier 2.")
    phase.reg_writes = [(fb.STATUS, 0xFF), (fb.COUNTER_CLEAR, 1), (fb.CTRL, 0x00), enable(1)]
    schedule = Schedule(phase, 1, rng)
    schedule.slot_start(0, 1, 1)
    early = new_bundles(rng, 2, 1, 1)
    for bundle, index in zip(early, (10, 12)):
        schedule.bundle(bundle, index)
        schedule.data(bundle, index, 4)
    case.run(phase)

    # Disable, then carrier 2, in mid-slot
    phase = case.phase("stopping")
    phase.reg_writes = [(fb.STATUS, 0xFF), (fb.COUNTER_CLEAR, 1), (fb.CTRL, 0x00), (fb.CTRL, 0x20)]
    own = Schedule(phase, 1, rng)
    late = new_bundles(rng, 2, 1, 1)
    own.data(early[0], 10, 2)
    own.bundle(late[0], 20)
    own.data(late[0], 20, 4)
    own.data(early[1], 12, 2)
    own.bundle(late[1], 22)
    own.data(late[1], 22, 4)
    stop = own.cycle
    own.slot_start(1, 0, 0)
    own.data(late[0], 20, 4)
    ignored = make_bundle(rng, 0, 0)
    own.bundle(ignored, 30)
    own.data(ignored, 30, 4)

    other = Schedule(phase, 2, rng, 4)
    moved = new_bundles(rng, 3, 2, 0, 12)
    other.slot_start(1, 0, 2)
    other.data(moved[0], 10, 2)
    other.bundle(moved[0], 20)
    other.data(moved[0], 20, 8)
    other.slot_start(0, 0, 2)
    other.data(moved[0], 12, 2)
    other.bundle(moved[1], 22)
    other.data(moved[1], 22, 8)
    other.slot_start(1, 0, 2)
    other.bundle(moved[2], 30)
    other.data(moved[2], 30, 4)
    other.data(moved[2], 20, 2)
    phase.comments = [
        "CTRL.ENABLE is cleared and CTRL.CARRIER set to 2 while the carrier 1 slot runs. Its",
        "bundles 20 and 22 and its REs are detected until the carrier 1 slot start at cycle %d," % stop,
        "which stops the tap. Carrier 2 sends slot starts, bundles 20, 22 and 30 and REs of",
        "bundles 10, 12, 20, 22 and 30 throughout, and none of it is taken."]
    case.run(phase)
    return case


def case_slot_reuse(K):
    case = Case(K, 20)
    case.description = [
        "SLOT_START of a bank whose REs are queued, swept against the first issues after a",
        "stall. Phase slot is a one-layer 16-QAM slot of carrier 0 (bank 0) with bundle 9 of 12",
        "residuals and 30 data REs. The bench sends the data REs once BUNDLES reads 1, with",
        "llr_tready low, so that they fill the output FIFO and the rest wait in the RE buffer.",
        "It raises llr_tready and places the SLOT_START of phase restart (bank 0, two layers,",
        "64-QAM, no bundles) from 3 cycles before to 8 cycles after, one trial each. A second",
        "sweep sends one RE more than the stall let out of the RE buffer, so that the SLOT_START",
        "meets the last queued RE. A last trial sends it while the slot's last REs wait in the",
        "output FIFO behind a low tready. Every RE must leave with this slot's tuser and LLRs,",
        "in order, or be dropped, and SLOT_REUSE is set exactly when an RE is dropped."]
    phase = case.phase("slot")
    phase.reg_writes = [(fb.LOADING, LOADING), enable(0)]
    schedule = Schedule(phase, 0, case.rng)
    schedule.slot_start(0, 0, 1)
    bundle = make_bundle(case.rng, 1, 0, 12)
    schedule.bundle(bundle, 9)
    schedule.data(bundle, 9, 30)
    case.run(phase)

    # Played only by the bench, whose trials decide the outcome
    phase = case.phase("restart", "Placed by the bench in each trial. The model gives no expectations.")
    schedule = Schedule(phase, 0, case.rng)
    schedule.slot_start(0, 1, 2)
    return case


def case_carrier_switch(K):
    case = Case(K, 21)
    case.description = [
        "Beats right behind a SLOT_START that changes the tap's carrier. Phases idle_* start",
        "from a clk_core reset, which leaves the latched carrier at 0, with CTRL.CARRIER 3: a",
        "carrier 0 RE 1, 2 or 3 cycles after the carrier 3 SLOT_START is ignored, and carrier 3",
        "beats 1 to 7 cycles after it each flag SPACING. Phases move_* move an active tap to",
        "another carrier, with a beat of the old or the new carrier right behind the new",
        "carrier's SLOT_START. IRQ_ENABLE is 0xFF throughout. The bench keeps llr_tready high."]
    rng = case.rng
    idle = (("idle_next", 0, 1), ("idle_gap2", 0, 2), ("idle_gap3", 0, 3), ("idle_own", 3, 1))
    for name, carrier, gap in idle:
        phase = case.phase(name, reset=True)
        if name == "idle_next":
            phase.reg_writes = [(fb.IRQ_ENABLE, 0xFF), enable(3)]
        Schedule(phase, 3, rng).slot_start(0, 0, 0)
        kind = fm.KIND_RESIDUAL if carrier == 3 else fm.KIND_DATA
        Schedule(phase, carrier, rng, gap).junk(kind, 0)
        case.run(phase)

    phase = case.phase("idle_own_later", "Carrier 3 residuals 2 to 7 cycles after its SLOT_START.", reset=True)
    Schedule(phase, 3, rng).slot_start(0, 0, 0)
    schedule = Schedule(phase, 3, rng, 2)
    for _ in range(6):
        schedule.junk(fm.KIND_RESIDUAL, 0, 1)
    case.run(phase)

    moves = (("move_next", 3, 1, 3, 1), ("move_own", 1, 2, 2, 1), ("move_gap2", 2, 3, 2, 2))
    for name, old, new, carrier, gap in moves:
        phase = case.phase(name, "Carrier %d to %d, then a carrier %d residual %d cycles behind the SLOT_START."
                           % (old, new, carrier, gap))
        phase.reg_writes = [(fb.STATUS, 0xFF), (fb.COUNTER_CLEAR, 1), (fb.CTRL, old << 4),
                            (fb.CTRL, new << 4), enable(new)]
        Schedule(phase, new, rng).slot_start(1, 1, 2)
        Schedule(phase, carrier, rng, gap).junk(fm.KIND_RESIDUAL, 0)
        case.run(phase)
    return case


CASES = {
    "workload": case_workload,
    "backpressure": case_backpressure,
    "modes": case_modes,
    "dense": case_dense,
    "rules": case_rules,
    "overflow": case_overflow,
    "core_reset": case_core_reset,
    "cfg_reset": case_cfg_reset,
    "registers": case_registers,
    "slot_reuse": case_slot_reuse,
    "carrier_switch": case_carrier_switch,
}


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

FORMAT_NOTES = [
    "Beat cycles count from the phase start. Every phase starts at least %d cycles after the" % fb.DRAIN_GAP,
    "previous phase's last beat, once the LLR stream has drained, or at any time after a core reset.",
    "Lines beyond the base format:",
    "  phase NAME subsequence: every LLR beat that appears must equal the next expected beat at",
    "    or after the current position; expected beats may be skipped.",
    "  reg_sum A B DATA: after the drain, register A plus register B (32 bits) equals DATA.",
    "  reg_range A MIN MAX: after the drain, MIN <= register A <= MAX.",
    "  phase NAME reset: the bench applies a clk_core reset before the phase's register writes.",
    "In a prefix or subsequence phase, and in later phases up to the next core reset,",
    "llr_tuser[15:12] is compared with the bench's own count of transferred beats since the",
    "last core reset (modulo 16) instead of the value written here.",
]


def write_case(directory, name, K):
    case = CASES[name](K)
    lines = ["# generated by model/gen_cases.py, do not edit"]
    lines += ["# " + text for text in case.description]
    lines += ["# " + text for text in FORMAT_NOTES]
    lines.append("k %d" % K)
    for phase in case.phases:
        lines += phase.lines()
    os.makedirs(os.path.join(directory, name), exist_ok=True)
    with open(os.path.join(directory, name, "case.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the test cases for one K")
    parser.add_argument("--k", type=int, default=6, choices=range(4, 9))
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    for name in args.cases:
        began = time.time()
        case = write_case(args.out, name, args.k)
        llr = sum(len(phase.llr) for phase in case.phases)
        beats = sum(len(phase.beats) for phase in case.phases)
        cycles = sum(last_cycle(phase) for phase in case.phases)
        print("%-13s phases %d  beats %6d  llr %5d  cycles %6d  %.1f s" % (
            name, len(case.phases), beats, llr, cycles, time.time() - began))
    return 0


if __name__ == "__main__":
    sys.exit(main())
