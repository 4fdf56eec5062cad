# ----------------------------------------------------------------------------
# fuxin_block.py  Transaction-level model of the whole block
# ----------------------------------------------------------------------------

import fuxin_model as fm

# ----------------------------------------------------------------------------
# Registers and limits
# ----------------------------------------------------------------------------

CTRL = 0x000
LOADING = 0x004
IRQ_ENABLE = 0x008
STATUS = 0x00C
DETECTED = 0x010
DROPPED = 0x014
BUNDLES = 0x018
RULE_BREAKS = 0x01C
COUNTER_CLEAR = 0x020
ID = 0x024

SPACING = 0
ORDER = 1
FEW_RESIDUALS = 2
INCOMPLETE = 3
BAD_CHANNEL = 4
NO_BUNDLE = 5
SLOT_REUSE = 6
OVERFLOW = 7
ACTIVE_BIT = 8

RE_BUFFER_DEPTH = 256
RUN_QUEUE_DEPTH = 32
MIN_SPACING = 8
MIN_RESIDUALS = 12
MAX_RESIDUALS = 255

# Timing bounds used only to decide whether an outcome is certain. The matrix
# unit writes a bundle at most 1,000 cycles after its last channel beat, and at
# most this many REs leave the RE buffer while llr_tready is held low.
MATRIX_LATENCY = 1000
ISSUE_SLACK = 64
FIFO_BOUND = 64

# Least gap from a phase's last beat to the next phase's first beat
DRAIN_GAP = 2000


class AmbiguousCase(Exception):
    """The outcome would depend on the RTL's internal timing."""


# ----------------------------------------------------------------------------
# Phase record
# ----------------------------------------------------------------------------

class Phase:
    """One phase of a case file. overflow > 0 marks a phase that overflows the
    RE buffer on purpose, and gives the least number of its REs that must
    still be detected. reset marks a phase that the bench begins with a
    clk_core reset, before its register writes."""

    def __init__(self, name, prefix=False, hold_until=0, random_ready=False, overflow=0, reset=False):
        self.name = name
        self.prefix = prefix
        self.reset = reset
        self.subsequence = False
        self.hold_until = hold_until
        self.random_ready = random_ready
        self.overflow = overflow
        self.comments = []
        self.reg_writes = []
        self.beats = []
        self.llr = []
        self.reg_expect = []
        self.reg_sum = []
        self.reg_range = []

    def beat(self, cycle, tag, data):
        self.beats.append((cycle, tag, data))

    def lines(self):
        header = "phase %s" % self.name
        if self.prefix:
            header += " prefix"
        if self.subsequence:
            header += " subsequence"
        if self.reset:
            header += " reset"
        result = [header]
        result += ["# %s" % text for text in self.comments]
        result += ["reg_write %03x %08x" % item for item in self.reg_writes]
        result += ["beat %d %03x %032x" % item for item in sorted(self.beats)]
        result += ["llr %04x %032x" % item for item in self.llr]
        result += ["reg_expect %03x %08x" % item for item in self.reg_expect]
        result += ["reg_sum %03x %03x %08x" % item for item in self.reg_sum]
        result += ["reg_range %03x %08x %08x" % item for item in self.reg_range]
        return result


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class Block:
    def __init__(self, K):
        self.K = K
        self.enable = 0
        self.carrier = 0
        self.loading = 0
        self.irq_enable = 0
        self.time = 0
        self.reset_core()

    # Resets

    def reset_core(self):
        self.status = 0
        self.counters = {DETECTED: 0, DROPPED: 0, BUNDLES: 0, RULE_BREAKS: 0}
        self.active = False
        self.own_carrier = 0
        self.last_cycle = None
        self.bank = 0
        self.settings = [None, None]
        self.complete = [set(), set()]
        self.words = {}
        self.completed_at = [None, None]
        self.open = None
        self.last_index = None
        self.queue = []
        self.ready_at = {}
        self.sequence = 0
        self.counters_known = True

    def reset_cfg(self):
        self.enable = 0
        self.carrier = 0
        self.loading = 0
        self.irq_enable = 0

    # Registers

    def write_register(self, address, data):
        if address == CTRL:
            if not self.enable:
                self.carrier = (data >> 4) & 3
            self.enable = data & 1
        elif address == LOADING:
            self.loading = data & 0xFFFF
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0xFF
        elif address == STATUS:
            self.status &= ~(data & 0xFF)
        elif address == COUNTER_CLEAR and data & 1:
            for key in self.counters:
                self.counters[key] = 0
            self.counters_known = True

    def read_register(self, address):
        if address == CTRL:
            return self.enable | self.carrier << 4
        if address == LOADING:
            return self.loading
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == STATUS:
            return self.status | (int(self.active) << ACTIVE_BIT)
        if address in self.counters:
            return self.counters[address] & 0xFFFFFFFF
        if address == ID:
            return 0x46530100 + self.K
        return 0

    def flag(self, bit):
        self.status |= 1 << bit
        self.counters[RULE_BREAKS] += 1

    # Tap

    def close_bundle(self):
        bundle = self.open
        if bundle is None:
            return
        if not bundle["broken"]:
            self.flag(INCOMPLETE)
        self.last_index = bundle["index"]
        self.open = None

    def start_slot(self, cycle, data):
        fields = fm.unpack_slot_start(data)
        bank = fields["bank"]
        held = [re for re in self.queue if re["bank"] == bank and not self.surely_issued(re, cycle)]
        if held:
            self.reuse_bank(bank, held, cycle)
        if self.completed_at[bank] is not None and cycle - self.completed_at[bank] <= MATRIX_LATENCY + ISSUE_SLACK:
            raise AmbiguousCase("bank %d restarted while its last bundle may still be factored" % bank)
        self.settings[bank] = dict(fields, loading=self.loading)
        self.bank = bank
        self.complete[bank] = set()
        self.words = {key: word for key, word in self.words.items() if key[0] != bank}
        self.completed_at[bank] = None
        self.last_index = None
        self.active = True

    def reuse_bank(self, bank, held, cycle):
        if self.hold_until <= cycle or len(held) <= FIFO_BOUND:
            raise AmbiguousCase("slot start for bank %d with %d REs that may be held" % (bank, len(held)))
        self.flag(SLOT_REUSE)
        self.status |= 1 << NO_BUNDLE
        for re in held:
            re["reuse"] = True
        self.phase.subsequence = True

    def complete_bundle(self, cycle):
        bundle = self.open
        settings = self.settings[self.bank]
        _, cov_word = fm.cov_accum(bundle["residuals"], settings["loading"])
        H = [bundle["channels"].get(layer, [(0, 0)] * 4) for layer in range(2)]
        word, _ = fm.matrix_unit(cov_word, H, settings["two_layers"])
        key = (self.bank, bundle["index"])
        for re in self.queue:
            if re.get("reuse") and (re["bank"], re["bundle"]) == key:
                raise AmbiguousCase("bundle %d of bank %d completes while old REs are queued" % key[::-1])
        self.words[key] = word
        self.complete[self.bank].add(bundle["index"])
        self.completed_at[self.bank] = cycle
        self.ready_at[key] = cycle + MATRIX_LATENCY
        self.counters[BUNDLES] += 1
        self.last_index = bundle["index"]
        self.open = None

    def residual(self, index, data):
        bundle = self.open
        if bundle is not None and bundle["index"] == index and not bundle["had_channel"]:
            if len(bundle["residuals"]) < MAX_RESIDUALS:
                bundle["residuals"].append(fm.unpack_antennas(data))
            return
        self.close_bundle()
        if self.last_index is None or index > self.last_index:
            self.open = {"index": index, "residuals": [fm.unpack_antennas(data)],
                         "channels": {}, "had_channel": False, "broken": False}
        else:
            self.flag(ORDER)

    def channel(self, cycle, index, data):
        bundle = self.open
        if bundle is None or bundle["index"] != index:
            self.close_bundle()
            self.flag(ORDER)
            return
        if bundle["broken"]:
            return
        first = not bundle["had_channel"]
        bundle["had_channel"] = True
        column, layer = fm.unpack_channel(data)
        layers = 2 if self.settings[self.bank]["two_layers"] else 1
        if layer >= layers or layer in bundle["channels"]:
            self.flag(BAD_CHANNEL)
            bundle["broken"] = True
        elif first and len(bundle["residuals"]) < MIN_RESIDUALS:
            self.flag(FEW_RESIDUALS)
            bundle["broken"] = True
        else:
            bundle["channels"][layer] = column
            if len(bundle["channels"]) == layers:
                self.complete_bundle(cycle)

    def data_re(self, cycle, index, data):
        self.close_bundle()
        if index not in self.complete[self.bank]:
            self.flag(NO_BUNDLE)
            self.counters[DROPPED] += 1
            return
        self.enqueue(cycle, self.bank, index, fm.unpack_antennas(data))

    def beat(self, cycle, tag, data):
        carrier, kind, index = fm.split_tag(tag)
        if not self.active or carrier != self.own_carrier:
            # A moved tap leaves its latched carrier at the first slot start of the live one,
            # because the old carrier may never send another.
            if carrier == self.carrier and kind == fm.KIND_CONTROL and index == fm.SLOT_START and self.enable:
                self.close_bundle()
                self.own_carrier = self.carrier
                self.last_cycle = cycle
                self.start_slot(cycle, data)
            return

        if self.last_cycle is not None and cycle - self.last_cycle < MIN_SPACING:
            self.flag(SPACING)
            return
        self.last_cycle = cycle

        if kind == fm.KIND_CONTROL:
            if index != fm.SLOT_START:
                return
            self.close_bundle()
            if not self.enable:
                self.active = False
                return
            self.start_slot(cycle, data)
        elif kind == fm.KIND_RESIDUAL:
            self.residual(index, data)
        elif kind == fm.KIND_CHANNEL:
            self.channel(cycle, index, data)
        else:
            self.data_re(cycle, index, data)

    # RE buffer and detection

    def surely_issued(self, re, cycle):
        return re["issued_by"] + ISSUE_SLACK < cycle

    def enqueue(self, cycle, bank, bundle, y):
        phase = self.phase
        previous = self.queue[-1]["issued_by"] if self.queue else 0
        if phase.random_ready:
            issued_by = float("inf")
        else:
            issued_by = max(cycle, self.ready_at[(bank, bundle)], previous + self.K, self.hold_until)
        re = {"cycle": cycle, "bank": bank, "bundle": bundle, "y": y, "issued_by": issued_by}

        held = [old for old in self.queue if not self.surely_issued(old, cycle)]
        runs = 1
        for first, second in zip(held, held[1:]):
            runs += (first["bank"], first["bundle"]) != (second["bank"], second["bundle"])
        if not phase.overflow and (len(held) + 1 > RE_BUFFER_DEPTH or runs + 1 > RUN_QUEUE_DEPTH):
            raise AmbiguousCase("RE at cycle %d may overflow the RE buffer" % cycle)
        if phase.overflow:
            re["overflow"] = True
            phase.subsequence = True

        settings = self.settings[bank]
        word = self.words[(bank, bundle)]
        tdata, _, _ = fm.detect(word, y, settings["modulation"], settings["two_layers"],
                                settings["llr_shift"], self.K)
        tuser = fm.make_tuser(bundle, bank, settings["two_layers"], settings["modulation"], self.sequence)
        re["llr"] = (tuser, tdata)
        self.queue.append(re)
        phase.llr.append(re["llr"])
        self.sequence += 1

    def drain(self):
        """Every queued RE leaves: counted as detected unless its outcome is open."""
        uncertain = [re for re in self.queue if re.get("reuse") or re.get("overflow")]
        certain = len(self.queue) - len(uncertain)
        self.counters[DETECTED] += certain
        self.queue = []
        return uncertain

    # Phases

    def run_phase(self, phase, expect=(CTRL, STATUS, DETECTED, DROPPED, BUNDLES, RULE_BREAKS),
                  reset=None):
        """Beats of one phase, then a drain; fills in the phase's expectations.

        reset is "core" or "cfg" for a reset that the bench applies during the
        phase, after its last slot start."""
        self.phase = phase
        if phase.reset:
            self.reset_core()
        self.hold_until = self.time + phase.hold_until if phase.hold_until else 0
        for address, data in phase.reg_writes:
            self.write_register(address, data)
        last = 0
        for cycle, tag, data in sorted(phase.beats):
            self.beat(self.time + cycle, tag, data)
            last = cycle
        self.time += last + DRAIN_GAP

        uncertain = self.drain()
        if reset == "core":
            self.reset_core()
            uncertain = []
        elif reset == "cfg":
            self.reset_cfg()
        if not uncertain:
            if not self.counters_known:
                raise AmbiguousCase("phase %s follows an open outcome without a counter clear" % phase.name)
            for address in expect:
                phase.reg_expect.append((address, self.read_register(address)))
            return

        # Bounds when REs may be dropped
        detected = self.counters[DETECTED]
        dropped = self.counters[DROPPED]
        breaks = self.counters[RULE_BREAKS]
        count = len(uncertain)
        if phase.overflow:
            self.status |= 1 << OVERFLOW
        phase.reg_expect.append((CTRL, self.read_register(CTRL)))
        phase.reg_expect.append((STATUS, self.read_register(STATUS)))
        phase.reg_expect.append((BUNDLES, self.read_register(BUNDLES)))
        phase.reg_sum.append((DETECTED, DROPPED, (detected + dropped + count) & 0xFFFFFFFF))
        if phase.overflow:
            phase.reg_expect.append((RULE_BREAKS, breaks))
            phase.reg_range.append((DETECTED, detected + min(count, phase.overflow), detected + count))
        else:
            phase.reg_sum.append((DETECTED, RULE_BREAKS, (detected + breaks + count) & 0xFFFFFFFF))
            phase.reg_range.append((DETECTED, detected, detected + count))
        self.counters_known = False
