#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

SYMBOLS = 24
SLICES = 4
SLICE_SYMBOLS = 6
SAMPLE_BITS = 6
SOFT_BITS = 5
ROW_BITS = 128
ACC_BITS = 24
ACC_MIN = -(1 << (ACC_BITS - 1))
ACC_MAX = (1 << (ACC_BITS - 1)) - 1
ONUS = 512
LATENCY = 10
FREEZE_DELAY = 11
ANNOUNCE_LEAD = 16
ID_CODE = 0x4D45
SEED_RESET = 0x7FFF

# register map
ID = 0x0000
RATE = 0x0004
STATUS = 0x0008
EVENTS = 0x000C
TRAIN_CFG = 0x0010
SOFT_CFG = 0x0014
PRBS_SEED = 0x0018
IRQ = 0x001C
STORE_BASE = 0x2000
STORE_LAST = 0x3FFF
CONFIG_REGISTERS = (TRAIN_CFG, SOFT_CFG, PRBS_SEED)
RX_REGISTERS = (EVENTS,) + CONFIG_REGISTERS
HCLK_REGISTERS = (ID, RATE, STATUS, IRQ)

# operation kinds of ahb.hex
END, WRITE, READ, READ_ANY, WRITE_ERROR, READ_ERROR = range(6)
WRITE_KINDS = (WRITE, WRITE_ERROR)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


class Sizing:
    def __init__(self, taps):
        if not 3 <= taps <= 7:
            raise ValueError(f"LINEAR_TAPS must be 3 to 7, not {taps}")
        self.taps = taps
        self.pre = (taps - 1) // 2
        self.post = taps // 2
        self.coefs = taps + 5
        self.width = min(12, ROW_BITS // self.coefs)
        self.look_back = max(3, self.post)
        self.look_ahead = max(1, self.pre)
        self.window = SLICE_SYMBOLS + self.look_back + self.look_ahead
        self.extended = SYMBOLS + self.look_back + self.look_ahead
        self.group_base = taps
        self.abs_base = taps + 3
        self.sum3_bits = SAMPLE_BITS + 2
        self.group_bits = SAMPLE_BITS + self.sum3_bits - 1
        self.abs_bits = SAMPLE_BITS + 1
        self.y_bits = self.group_bits + self.width + 1
        self.grad_bits = [SAMPLE_BITS + 3] * taps + [self.group_bits + 3] * 3 + [self.abs_bits + 3] * 2
        self.grad_bus_bits = sum(self.grad_bits)
        self.acc_shift = ACC_BITS - self.width

    def mu_class(self, index):
        if index < self.group_base:
            return 0
        return 1 if index < self.abs_base else 2

    def pack_row(self, coefficients):
        assert len(coefficients) == self.coefs
        row = 0
        for index, value in enumerate(coefficients):
            assert fits(value, self.width), (index, value)
            row |= (value & ((1 << self.width) - 1)) << (self.width * index)
        return row

    def unpack_row(self, row):
        return [signed(row >> (self.width * index), self.width) for index in range(self.coefs)]

    def main_cursor(self, value):
        coefficients = [0] * self.coefs
        coefficients[self.pre] = value
        return coefficients


def prbs15(seed, count):
    state = seed & 0x7FFF
    bits = []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


def slicer(y, shift):
    return clamp(y >> shift, -16, 15)


def pack_soft(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0x1F) << (SOFT_BITS * index)
    return word


def unpack_soft(word):
    return [signed(word >> (SOFT_BITS * index), SOFT_BITS) for index in range(SYMBOLS)]


# vector format

@dataclass
class Cycle:
    reset_n: int = 1
    burst: int = 0
    start: int = 0
    onu: int = 0
    preamble: int = 0
    samples: tuple = (0,) * SYMBOLS


@dataclass
class AhbOp:
    at: int
    kind: int
    addr: int
    data: int = 0
    expect: int = 0
    mask: int = 0


def pack_stim(cycle):
    word = 0
    for index, sample in enumerate(cycle.samples):
        assert -32 <= sample <= 31, sample
        word |= (sample & 0x3F) << (SAMPLE_BITS * index)
    value = cycle.reset_n & 1
    value = (value << 1) | (cycle.burst & 1)
    value = (value << 1) | (cycle.start & 1)
    value = (value << 9) | (cycle.onu & 0x1FF)
    value = (value << 12) | (cycle.preamble & 0xFFF)
    return (value << 144) | word


def unpack_stim(value):
    samples = tuple(signed(value >> (SAMPLE_BITS * index), SAMPLE_BITS) for index in range(SYMBOLS))
    control = value >> 144
    return Cycle(reset_n=(control >> 23) & 1, burst=(control >> 22) & 1, start=(control >> 21) & 1,
                 onu=(control >> 12) & 0x1FF, preamble=control & 0xFFF, samples=samples)


def pack_expect(check, valid, soft):
    return (check << 121) | (valid << 120) | soft


def pack_ahb(op):
    value = op.at & 0xFFFFFFFF
    value = (value << 16) | op.kind
    value = (value << 16) | op.addr
    for part in (op.data, op.expect, op.mask):
        value = (value << 32) | (part & 0xFFFFFFFF)
    return value


def unpack_ahb(value):
    mask = value & 0xFFFFFFFF
    expect = (value >> 32) & 0xFFFFFFFF
    data = (value >> 64) & 0xFFFFFFFF
    addr = (value >> 96) & 0xFFFF
    kind = (value >> 112) & 0xFFFF
    return AhbOp(at=value >> 128, kind=kind, addr=addr, data=data, expect=expect, mask=mask)


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_case(folder):
    folder = Path(folder)
    length = read_hex(folder / "length.hex")[0]
    cycles = [unpack_stim(value) for value in read_hex(folder / "stim.hex")]
    expect = read_hex(folder / "expect.hex")
    ops = [unpack_ahb(value) for value in read_hex(folder / "ahb.hex")]
    if len(cycles) != length or len(expect) != length:
        raise ValueError(f"{folder}: length.hex says {length}, stim has {len(cycles)}, expect has {len(expect)}")
    return cycles, expect, ops


def write_case(folder, cycles, expect, ops):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "length.hex").write_text(f"{len(cycles):x}\n")
    (folder / "stim.hex").write_text("".join(f"{pack_stim(cycle):042x}\n" for cycle in cycles))
    (folder / "expect.hex").write_text("".join(f"{value:031x}\n" for value in expect))
    (folder / "ahb.hex").write_text("".join(f"{pack_ahb(op):040x}\n" for op in ops))


def is_rx_access(addr, write):
    if addr & 3:
        return False
    if addr in RX_REGISTERS:
        return True
    if STORE_BASE <= addr <= STORE_LAST:
        word = (addr >> 2) & 3
        return word == 3 if write else word == 0
    return False


def is_mapped(addr):
    if addr & 3:
        return False
    return addr in RX_REGISTERS or addr in HCLK_REGISTERS or STORE_BASE <= addr <= STORE_LAST


# timing left open by the specification

@dataclass(frozen=True)
class Timing:
    rx_land: int = 1
    rx_done: int = 2
    hclk_done: int = 1
    shadow_delay: int = 1
    writeback_delay: int = 1


FAST = Timing()
MIDDLE = Timing(rx_land=12, rx_done=22, hclk_done=6, shadow_delay=2, writeback_delay=2)
SLOW = Timing(rx_land=30, rx_done=48, hclk_done=16, shadow_delay=4, writeback_delay=4)


# model state

@dataclass
class Announcement:
    onu: int
    preamble: int
    cycle: int
    shadow: list = None
    ready: bool = False


@dataclass
class Burst:
    first: int
    announced: bool
    onu: int = 0
    preamble: int = 0
    seed: int = 0
    bits: list = None
    end: int = None
    frozen: bool = False
    freeze: int = None

    @property
    def training(self):
        return self.announced and self.preamble > 0


@dataclass
class Config:
    target: int = 0
    mu: tuple = (0, 0, 0)
    shift: int = 0
    seed: int = SEED_RESET

    def train_value(self):
        return self.target | (self.mu[0] << 16) | (self.mu[1] << 20) | (self.mu[2] << 24)


@dataclass
class WordTrace:
    y: list
    coefficients: list
    errors: list = None

    def mean_abs_error(self):
        return sum(abs(value) for value in self.errors) / len(self.errors)


@dataclass
class OpTrace:
    start: int = None
    land: int = None
    done: int = None
    error: bool = False
    rdata: int = None
    served: int = None


@dataclass
class Result:
    outputs: list
    ops: list
    words: dict
    bursts: list
    freezes: list
    loads: list
    updates: list
    store: list
    warnings: list = field(default_factory=list)

    def expect_values(self):
        return [pack_expect(*output) for output in self.outputs]

    def responses(self):
        return [(trace.error, trace.rdata) for trace in self.ops]


class Model:
    latency = LATENCY

    def __init__(self, taps=5, timing=FAST):
        self.size = Sizing(taps)
        self.timing = timing

    # hooks kept small so that tests can replace one rule at a time

    def update(self, acc, gradient, mu):
        return clamp(acc - (gradient >> mu), ACC_MIN, ACC_MAX)

    def soft(self, y, shift):
        return slicer(y, shift)

    def gradient_allowed(self, burst, cycle):
        return burst is self.burst and not burst.frozen and (burst.end is None or cycle <= burst.end)

    def normal_freeze(self, burst):
        return burst.first + burst.preamble + FREEZE_DELAY

    def refresh_shadow(self, announcement, frozen):
        announcement.shadow = list(frozen)
        announcement.ready = True
        if self.shadow_request is not None and self.shadow_request[1] is announcement:
            self.shadow_request = None

    def replace(self, pending, announcement):
        return announcement

    def store_write(self, old, new):
        return new

    def snapshot_word(self, snapshot, onu, word):
        return None if snapshot is None else (snapshot >> (32 * word)) & 0xFFFFFFFF

    def count_unannounced(self, count):
        return min(255, count + 1)

    def is_first_word(self, cycle):
        return (self.valid[cycle] and cycle >= 1 and self.accepted[cycle - 1]
                and not self.strobe[cycle - 1])

    # a cycle that is not accepted never ends a burst, so an rx reset alone never writes a row back
    def ends_burst(self, cycle):
        return self.accepted[cycle] and not self.strobe[cycle]

    def take_announcement(self):
        announcement, self.pending = self.pending, None
        return announcement

    def clear_on_reset(self):
        self.pending = None
        self.burst = None
        self.acc = [0] * self.size.coefs
        self.unannounced = 0
        self.replaced = 0
        self.gradients = []
        self.load_due = None
        self.shadow_request = None

    # run

    def run(self, cycles, ops=()):
        size = self.size
        count = len(cycles)
        self.cycles = cycles
        reset_n = [cycle.reset_n for cycle in cycles]
        self.strobe = [bool(cycle.burst) for cycle in cycles]
        low = [True, True] + [not value for value in reset_n]
        self.accepted = [not low[t + 1] and not low[t] for t in range(count)]
        self.valid = [self.strobe[t] and self.accepted[t] for t in range(count)]
        self.reset_active = [low[t] for t in range(count)]
        self.warnings = []
        self.prepare_samples(cycles)

        self.config = Config()
        self.rows = [None] * ONUS
        self.staged = [None, None, None]
        self.snapshot = None
        self.writebacks = []
        self.store_op = None
        self.clear_on_reset()

        words = {}
        soft_of = {}
        bursts = []
        freezes = []
        loads = []
        updates = []
        op_traces = [OpTrace() for _ in ops]
        op_index = 0
        op_ready = 0
        op_state = None
        first_low = next((t for t in range(count) if not reset_n[t]), None)
        if first_low is None:
            self.warn(0, "the stream has no rx reset, so no cycle can be checked")

        for t in range(count):
            # equalize word t-3 with the accumulators of this cycle
            word = t - 3
            if word >= 0 and self.valid[word]:
                trace = self.equalize(word)
                words[word] = trace
                soft_of[word] = pack_soft([self.soft(y, self.config.shift) for y in trace.y])
                burst = self.burst
                if burst is not None and burst.training and burst.first <= word < burst.first + burst.preamble:
                    if burst.end is None or word < burst.end:
                        gradient = self.train(word, trace, burst)
                        self.gradients.append((word + 12, burst, word, gradient))

            # ahb operations, ahead of the events of this cycle
            while op_index < len(ops):
                op = ops[op_index]
                trace = op_traces[op_index]
                if op.kind == END:
                    op_index = len(ops)
                    break
                if op_state is None:
                    if t < max(op.at, op_ready):
                        break
                    rx = is_rx_access(op.addr, op.kind in WRITE_KINDS)
                    trace.start = t
                    trace.land = t + (self.timing.rx_land if rx else 0)
                    op_state = {"rx": rx, "performed": False, "complete": False}
                if t < trace.land:
                    break
                if not op_state["performed"]:
                    op_state["performed"] = True
                    if op_state["rx"]:
                        op_state["complete"] = self.rx_operation(t, op, trace)
                    else:
                        self.hclk_operation(t, op, trace)
                        op_state["complete"] = True
                if not op_state["complete"]:
                    if trace.served is None:
                        break
                    op_state["complete"] = True
                duration = self.timing.rx_done if op_state["rx"] else self.timing.hclk_done
                finished = trace.served + 1 if trace.served is not None else t
                trace.done = max(trace.start + duration, finished)
                op_ready = trace.done
                op_index += 1
                op_state = None

            burst = self.burst

            # burst end
            if burst is not None and burst.end is None and t > burst.first and self.ends_burst(t):
                burst.end = t

            # first word
            if self.is_first_word(t):
                if burst is not None and burst.end is None:
                    self.warn(t, "first word while the previous burst has not ended")
                if burst is not None and burst.training and not burst.frozen:
                    self.warn(t, "first word before the previous burst froze")
                announcement = self.take_announcement()
                if announcement is None:
                    burst = Burst(first=t, announced=False)
                    self.unannounced = self.count_unannounced(self.unannounced)
                else:
                    if t - announcement.cycle < ANNOUNCE_LEAD:
                        self.warn(t, f"announcement {t - announcement.cycle} cycles before its first word")
                    seed = self.config.seed
                    burst = Burst(first=t, announced=True, onu=announcement.onu,
                                  preamble=announcement.preamble, seed=seed,
                                  bits=prbs15(seed, SYMBOLS * announcement.preamble))
                    self.load_due = (t + 2, announcement, burst)
                self.burst = burst
                bursts.append(burst)

            # announcement
            cycle = cycles[t]
            if cycle.start and self.accepted[t]:
                announcement = Announcement(onu=cycle.onu, preamble=cycle.preamble, cycle=t)
                if self.pending is not None:
                    self.replaced = 1
                    announcement = self.replace(self.pending, announcement)
                if announcement is not self.pending:
                    self.pending = announcement
                    self.shadow_request = (t + self.timing.shadow_delay, announcement)

            # accumulator updates
            due = [entry for entry in self.gradients if entry[0] == t]
            if due:
                self.gradients = [entry for entry in self.gradients if entry[0] != t]
                for _, owner, word, gradient in due:
                    if self.gradient_allowed(owner, t):
                        mu = self.config.mu
                        self.acc = [self.update(acc, gradient[index], mu[size.mu_class(index)])
                                    for index, acc in enumerate(self.acc)]
                        updates.append((t, word))

            # freeze
            if burst is not None and burst.training and not burst.frozen:
                early = burst.end is not None and burst.end == t and t < self.normal_freeze(burst)
                if early or t == self.normal_freeze(burst):
                    frozen = [acc >> size.acc_shift for acc in self.acc]
                    burst.frozen = True
                    burst.freeze = t
                    freezes.append((t, burst.onu, frozen, early))
                    self.writebacks.append((t + self.timing.writeback_delay, burst.onu, size.pack_row(frozen)))
                    if self.pending is not None and self.pending.onu == burst.onu:
                        self.refresh_shadow(self.pending, frozen)

            # shadow set becomes active for the first word
            if self.load_due is not None and self.load_due[0] == t:
                _, announcement, owner = self.load_due
                self.load_due = None
                if announcement.ready and announcement.shadow is not None:
                    self.acc = [value << size.acc_shift for value in announcement.shadow]
                    loads.append((t, owner.onu, list(announcement.shadow)))
                else:
                    self.warn(t, f"shadow set of ONU {owner.onu} not known at its first word")
                    self.acc = [0] * size.coefs
                    loads.append((t, owner.onu, None))

            self.serve_store(t)

            # rx reset through the synchronizer
            if self.reset_active[t]:
                if self.writebacks or self.shadow_request is not None or self.store_op is not None:
                    self.warn(t, "rx reset while a store request is outstanding")
                self.clear_on_reset()

        outputs = []
        for t in range(count):
            check = int(first_low is not None and t >= first_low + 3)
            # a word is lost when rx_rst_n is low in its own cycle or in any of the seven after it
            word = t - self.latency
            alive = (word >= 0 and self.valid[word]
                     and all(reset_n[q] for q in range(word, min(word + 8, count))))
            if alive:
                outputs.append((check, 1, soft_of[word]))
            else:
                outputs.append((check, 0, 0))

        if op_index < len(ops) and ops[op_index].kind != END:
            self.warn(count, f"AHB operation {op_index} not finished when the stream ends")
        self.check_traffic_rules()
        return Result(outputs=outputs, ops=op_traces, words=words, bursts=bursts, freezes=freezes,
                      loads=loads, updates=updates, store=list(self.rows), warnings=self.warnings)

    def warn(self, cycle, text):
        self.warnings.append(f"cycle {cycle}: {text}")

    # datapath

    def prepare_samples(self, cycles):
        self.pad = 8
        x = [0] * self.pad
        for cycle in cycles:
            x.extend(cycle.samples)
        x.extend([0] * self.pad)
        p = [0] * len(x)
        near = [0] * len(x)
        far = [0] * len(x)
        for m in range(2, len(x) - 1):
            p[m] = x[m] * (x[m] + x[m - 1] + x[m - 2])
            near[m] = abs(x[m] + x[m - 1])
            far[m] = abs(x[m + 1] + x[m - 1])
        self.x, self.p, self.near, self.far = x, p, near, far

    def regressors(self, n):
        size = self.size
        x, p = self.x, self.p
        terms = [x[n + size.pre - index] for index in range(size.taps)]
        terms += [p[n + 1], p[n], p[n - 1], self.near[n], self.far[n]]
        return terms

    def equalize(self, word):
        size = self.size
        coefficients = [acc >> size.acc_shift for acc in self.acc]
        base = self.pad + SYMBOLS * word
        ys = []
        for symbol in range(SYMBOLS):
            terms = self.regressors(base + symbol)
            y = sum(c * term for c, term in zip(coefficients, terms))
            assert fits(y, size.y_bits), (word, symbol, y)
            ys.append(y)
        return WordTrace(y=ys, coefficients=coefficients)

    def train(self, word, trace, burst):
        size = self.size
        target = self.config.target
        bits = burst.bits[SYMBOLS * (word - burst.first):SYMBOLS * (word - burst.first + 1)]
        base = self.pad + SYMBOLS * word
        errors = []
        total = [0] * size.coefs
        for part in range(SLICES):
            sums = [0] * size.coefs
            for symbol in range(part * SLICE_SYMBOLS, (part + 1) * SLICE_SYMBOLS):
                error = trace.y[symbol] - (target if bits[symbol] else -target)
                errors.append(error)
                terms = self.regressors(base + symbol)
                if error < 0:
                    sums = [value - term for value, term in zip(sums, terms)]
                else:
                    sums = [value + term for value, term in zip(sums, terms)]
            for index, value in enumerate(sums):
                assert fits(value, size.grad_bits[index]), (word, part, index, value)
                total[index] += value
        trace.errors = errors
        return total

    # store and registers

    def serve_store(self, t):
        if self.writebacks and self.writebacks[0][0] <= t:
            _, onu, row = self.writebacks.pop(0)
            old = self.rows[onu]
            self.rows[onu] = self.store_write(0 if old is None else old, row)
            return
        if self.shadow_request is not None and self.shadow_request[0] <= t:
            _, announcement = self.shadow_request
            self.shadow_request = None
            row = self.rows[announcement.onu]
            announcement.shadow = None if row is None else self.size.unpack_row(row)
            announcement.ready = True
            return
        if self.store_op is not None:
            kind, onu, value, trace = self.store_op
            self.store_op = None
            trace.served = t
            if kind == "commit":
                old = self.rows[onu]
                self.rows[onu] = self.store_write(0 if old is None else old, value)
            else:
                self.snapshot = self.rows[onu]
                if self.snapshot is None:
                    self.warn(t, f"AHB read of row {onu}, which was never written")
                trace.rdata = self.snapshot_word(self.snapshot, onu, 0)

    def traffic_near(self, t):
        if self.burst is not None and (self.burst.end is None or (self.burst.training and not self.burst.frozen)):
            return True
        if self.pending is not None:
            return True
        low, high = max(0, t - 16), min(len(self.valid), t + 17)
        return any(self.valid[low:high])

    def rx_operation(self, t, op, trace):
        write = op.kind in WRITE_KINDS
        if not (self.accepted[t] and not self.reset_active[t] and self.cycles[t].reset_n):
            trace.error = True
            trace.rdata = 0 if not write else None
            return True
        addr = op.addr
        if addr == EVENTS:
            if write:
                self.unannounced = 0
                self.replaced = 0
            else:
                training = self.burst is not None and self.burst.training and not self.burst.frozen
                trace.rdata = (self.unannounced | (self.replaced << 8) | (int(training) << 9)
                               | (int(self.pending is not None) << 10))
            return True
        if addr in CONFIG_REGISTERS:
            if write:
                if self.traffic_near(t):
                    self.warn(t, f"configuration write to 0x{addr:04x} while traffic runs")
                if addr == TRAIN_CFG:
                    self.config.target = op.data & 0xFFFF
                    self.config.mu = ((op.data >> 16) & 15, (op.data >> 20) & 15, (op.data >> 24) & 15)
                    if self.config.target >= 0x8000:
                        self.warn(t, "target above 0x7FFF, whose sign the specification leaves open")
                elif addr == SOFT_CFG:
                    self.config.shift = op.data & 0x1F
                else:
                    self.config.seed = op.data & 0x7FFF
            else:
                trace.rdata = {TRAIN_CFG: self.config.train_value(), SOFT_CFG: self.config.shift,
                               PRBS_SEED: self.config.seed}[addr]
            return True
        onu = (addr >> 4) & 0x1FF
        if self.store_op is not None:
            self.warn(t, "two AHB store requests at once")
        if write:
            if None in self.staged:
                self.warn(t, "row commit before words 0 to 2 were written")
            staged = [0 if value is None else value for value in self.staged]
            value = ((op.data & 0xFFFFFFFF) << 96) | (staged[2] << 64) | (staged[1] << 32) | staged[0]
            self.store_op = ("commit", onu, value, trace)
        else:
            self.store_op = ("read", onu, None, trace)
        return False

    def hclk_operation(self, t, op, trace):
        write = op.kind in WRITE_KINDS
        addr = op.addr
        if not is_mapped(addr):
            trace.error = True
            trace.rdata = None if write else 0
            return
        if addr == ID:
            if write:
                self.warn(t, "write to ID, which the specification leaves open")
            else:
                trace.rdata = (ID_CODE << 16) | (self.size.taps << 8) | self.size.width
            return
        if addr in (RATE, STATUS, IRQ):
            self.warn(t, f"access to 0x{addr:04x}, which this model does not cover")
            trace.rdata = None if write else 0
            return
        word = (addr >> 2) & 3
        if write:
            self.staged[word] = op.data & 0xFFFFFFFF
        else:
            trace.rdata = self.snapshot_word(self.snapshot, (addr >> 4) & 0x1FF, word)
            if trace.rdata is None:
                self.warn(t, "read of row words 1 to 3 without a snapshot")
                trace.rdata = 0

    def check_traffic_rules(self):
        count = len(self.cycles)
        for t in range(max(0, count - 12), count):
            if self.valid[t]:
                self.warn(t, "valid word too close to the end of the stream")


def compare(result, expect, ops):
    problems = []
    values = result.expect_values()
    for t, (got, want) in enumerate(zip(values, expect)):
        if got != want:
            problems.append(f"cycle {t}: model {got:031x}, file {want:031x}")
            if len(problems) > 10:
                break
    for index, (op, trace) in enumerate(zip(ops, result.ops)):
        if op.kind == END:
            break
        error_expected = op.kind in (WRITE_ERROR, READ_ERROR)
        if trace.error != error_expected:
            problems.append(f"AHB operation {index}: model {'ERROR' if trace.error else 'OKAY'}, file kind {op.kind}")
        elif op.kind == READ and (trace.rdata & op.mask) != (op.expect & op.mask):
            problems.append(f"AHB operation {index}: model 0x{trace.rdata:08x}, file 0x{op.expect:08x} "
                            f"mask 0x{op.mask:08x}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check vector folders against the reference model.")
    parser.add_argument("folders", nargs="+", type=Path)
    parser.add_argument("--taps", type=int, help="LINEAR_TAPS, taken from a taps<L> folder name by default")
    arguments = parser.parse_args()
    failed = 0
    for folder in arguments.folders:
        taps = arguments.taps
        if taps is None:
            match = re.search(r"taps(\d)", str(folder.resolve()))
            if match is None:
                parser.error(f"{folder}: give --taps")
            taps = int(match.group(1))
        cycles, expect, ops = read_case(folder)
        result = Model(taps).run(cycles, ops)
        problems = result.warnings + compare(result, expect, ops)
        for problem in problems:
            print(f"{folder}: {problem}")
        print(f"{folder}: {len(cycles)} cycles, {sum(op.kind != END for op in ops)} AHB operations, "
              f"{'FAIL' if problems else 'match'}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
