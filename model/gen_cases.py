#!/usr/bin/env python3
import argparse
import random
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import manama_eq_model as eq  # noqa: E402

CASES = ("workload", "training", "store", "sequence", "pipeline", "reset_rx", "refresh")
MASK = 0xFFFFFFFF
SHORTEST = 600
LONGEST = 7000

# every case must give the same vectors over this range of open timing
TIMINGS = (
    eq.FAST,
    eq.MIDDLE,
    eq.SLOW,
    eq.Timing(rx_land=30, rx_done=48, hclk_done=16, shadow_delay=1, writeback_delay=1),
    eq.Timing(rx_land=1, rx_done=2, hclk_done=1, shadow_delay=4, writeback_delay=4),
)


# models with one rule broken, each of which a case must tell apart

class SignFlip(eq.Model):
    def update(self, acc, gradient, mu):
        return eq.clamp(acc + (gradient >> mu), eq.ACC_MIN, eq.ACC_MAX)


class RoundSlicer(eq.Model):
    def soft(self, y, shift):
        return eq.clamp((y + ((1 << shift) >> 1)) >> shift, -16, 15)


class EarlyOutput(eq.Model):
    latency = eq.LATENCY - 1


class CountFreeze(eq.Model):
    def normal_freeze(self, burst):
        return burst.first + burst.preamble - 1


class NoRefresh(eq.Model):
    def refresh_shadow(self, announcement, frozen):
        pass


class KeepInflight(eq.Model):
    def gradient_allowed(self, burst, cycle):
        return True


class FirstWins(eq.Model):
    def replace(self, pending, announcement):
        return pending


class StaleAnnouncement(eq.Model):
    last = None

    def take_announcement(self):
        announcement = super().take_announcement()
        if announcement is None and self.last is not None:
            announcement = eq.Announcement(onu=self.last.onu, preamble=self.last.preamble, cycle=-100,
                                           shadow=self.last.shadow, ready=True)
        self.last = announcement
        return announcement


class NoCount(eq.Model):
    def count_unannounced(self, count):
        return count


class OrWrite(eq.Model):
    def store_write(self, old, new):
        return old | new


class NoSnapshot(eq.Model):
    def snapshot_word(self, snapshot, onu, word):
        row = self.rows[onu]
        return None if row is None else (row >> (32 * word)) & MASK


# a refresh leaves the shadow read queued, and the read lands ahead of the write-back
class UncancelledShadowRead(eq.Model):
    def __init__(self, taps=5, timing=eq.FAST):
        super().__init__(taps, eq.Timing(shadow_delay=4, writeback_delay=4))

    def refresh_shadow(self, announcement, frozen):
        announcement.shadow = list(frozen)
        announcement.ready = True


# the refresh is lost when the cycle after the freeze is a first word that brings a new announcement
class RefreshLostToFirstWord(eq.Model):
    def refresh_shadow(self, announcement, frozen):
        following = self.burst.freeze + 1
        if following < len(self.cycles) and self.cycles[following].start and self.is_first_word(following):
            return
        super().refresh_shadow(announcement, frozen)


class LateShadowRead(eq.Model):
    def __init__(self, taps=5, timing=eq.FAST):
        super().__init__(taps, eq.Timing(shadow_delay=80))


class KeepSets(eq.Model):
    def clear_on_reset(self):
        acc = getattr(self, "acc", None)
        super().clear_on_reset()
        if acc is not None:
            self.acc = acc


class KeepPending(eq.Model):
    def clear_on_reset(self):
        pending = getattr(self, "pending", None)
        super().clear_on_reset()
        self.pending = pending


class EagerFirstWord(eq.Model):
    def is_first_word(self, cycle):
        return self.valid[cycle] and cycle >= 1 and not self.valid[cycle - 1]


class ResetEndsBurst(eq.Model):
    def ends_burst(self, cycle):
        return not self.valid[cycle]


# faults of the training loop, each standing for one gate or register bit

def forced(value, bits, bit, kind):
    raw = value & ((1 << bits) - 1)
    if kind == "flip":
        raw ^= 1 << bit
    elif kind == "zero":
        raw &= ~(1 << bit)
    else:
        raw |= 1 << bit
    return eq.signed(raw, bits)


class GradientFault(eq.Model):
    path, part, place, bit, kind = "sample", 0, 0, 0, "flip"

    # the regressors of one symbol as the gradient path of its slice sees them
    def gradient_terms(self, n, part, symbol):
        terms = self.regressors(n)
        if part != self.part:
            return terms
        size = self.size
        x = self.x
        if self.path in ("sample", "linear"):
            where = n - symbol + self.place
            if where not in range(n - size.post, n + size.pre + 1):
                return terms
            value = forced(x[where], eq.SAMPLE_BITS, self.bit, self.kind)
            for index in range(size.taps):
                if n + size.pre - index == where:
                    terms[index] = value
            if self.path == "sample":
                shifted = {where: value}
                near = shifted.get(n, x[n]) + shifted.get(n - 1, x[n - 1])
                far = shifted.get(n + 1, x[n + 1]) + shifted.get(n - 1, x[n - 1])
                terms[size.abs_base] = abs(near)
                terms[size.abs_base + 1] = abs(far)
        elif self.path in ("pair", "negate"):
            term, position = divmod(self.place, eq.SLICE_SYMBOLS)
            if position == symbol:
                pair = x[n] + x[n - 1] if term == 0 else x[n + 1] + x[n - 1]
                if self.path == "pair":
                    pair = forced(pair, size.abs_bits, self.bit, self.kind)
                    terms[size.abs_base + term] = abs(pair)
                elif pair < 0:
                    terms[size.abs_base + term] = -forced(pair, size.abs_bits, self.bit, self.kind)
        elif self.path == "point":
            for index in range(3):
                if symbol + 1 - index == self.place:
                    terms[size.group_base + index] = forced(terms[size.group_base + index], size.group_bits,
                                                            self.bit, self.kind)
        return terms

    # eq.Model.train with the regressors of the gradient path
    def train(self, word, trace, burst):
        size = self.size
        target = self.config.target
        bits = burst.bits[eq.SYMBOLS * (word - burst.first):eq.SYMBOLS * (word - burst.first + 1)]
        base = self.pad + eq.SYMBOLS * word
        errors = []
        total = [0] * size.coefs
        for part in range(eq.SLICES):
            for symbol in range(part * eq.SLICE_SYMBOLS, (part + 1) * eq.SLICE_SYMBOLS):
                error = trace.y[symbol] - (target if bits[symbol] else -target)
                errors.append(error)
                terms = self.gradient_terms(base + symbol, part, symbol % eq.SLICE_SYMBOLS)
                sign = -1 if error < 0 else 1
                total = [value + sign * term for value, term in zip(total, terms)]
        trace.errors = errors
        return total


def gradient_fault(path, part, place, bit, kind="flip"):
    name = f"Gradient_{path}_{part}_{place}_{bit}_{kind}"
    return type(name, (GradientFault,), {"path": path, "part": part, "place": place, "bit": bit, "kind": kind})


# acc - step as the accumulator computes it, from the carry of its low part
def accumulate(acc, step, step_bits, fault=None):
    high_bits = eq.ACC_BITS - step_bits
    low_mask = (1 << step_bits) - 1
    value = acc & ((1 << eq.ACC_BITS) - 1)
    low = (value & low_mask) + (~step & low_mask) + 1
    carry = bool(low >> step_bits)
    high = value >> step_bits
    adding = step < 0
    if adding:
        high_next = high + carry
    else:
        high_next = high - (not carry)
    top = (1 << (high_bits - 1)) - 1
    bottom = 1 << (high_bits - 1)
    over = adding and carry and high == top
    under = not adding and not carry and high == bottom
    if fault == "no_ceiling":
        over = False
    elif fault == "no_floor":
        under = False
    elif fault == "sticky_ceiling":
        over = carry and high == top
    elif fault == "sticky_floor":
        under = not carry and high == bottom
    if over:
        return eq.ACC_MAX
    if under:
        return eq.ACC_MIN
    high_next &= (1 << high_bits) - 1
    return eq.signed((high_next << step_bits) | (low & low_mask), eq.ACC_BITS)


class AccumulatorFault(eq.Model):
    index, fault = 0, None
    calls = 0

    def update(self, acc, gradient, mu):
        index = self.calls % self.size.coefs
        self.calls += 1
        if index != self.index:
            return super().update(acc, gradient, mu)
        return accumulate(acc, gradient >> mu, self.size.grad_bits[index] + 2, self.fault)


def accumulator_fault(index, fault):
    return type(f"Accumulator_{index}_{fault}", (AccumulatorFault,), {"index": index, "fault": fault})


class LoadFault(eq.Model):
    index, bit, kind, fraction = 0, 0, None, 0
    due = None

    def clear_on_reset(self):
        super().clear_on_reset()
        self.due = None

    # the load is made just before the store is served in the same cycle
    def serve_store(self, t):
        if self.load_due is not None:
            self.due = self.load_due[0]
        elif self.due == t:
            self.due = None
            shift = self.size.acc_shift
            loaded = []
            for index, acc in enumerate(self.acc):
                coefficient = acc >> shift
                if index == self.index and self.kind is not None:
                    coefficient = forced(coefficient, self.size.width, self.bit, self.kind)
                loaded.append((coefficient << shift) | self.fraction)
            self.acc = loaded
        super().serve_store(t)


def load_fault(index, bit, kind, fraction=0):
    return type(f"Load_{index}_{bit}_{kind}_{fraction}", (LoadFault,),
                {"index": index, "bit": bit, "kind": kind, "fraction": fraction})


# stimulus

class Channel:
    def __init__(self, main, post=0.0, pre=0.0, curve=0.0, noise=0.45):
        self.main, self.post, self.pre, self.curve, self.noise = main, post, pre, curve, noise

    def samples(self, bits, rng):
        symbols = [2 * bit - 1 for bit in bits]
        count = len(symbols)
        values = []
        for n in range(count):
            before = symbols[n - 1] if n else 0
            after = symbols[n + 1] if n + 1 < count else 0
            level = self.main * symbols[n] + self.post * before + self.pre * after
            level += self.curve * level * abs(level) / 32
            level += rng.gauss(0.0, self.noise)
            values.append(eq.clamp(round(level), -32, 31))
        return values


# samples that hold the error sign while the coefficients sit at their limits. constant signs
# make the linear and grouped terms dominate, and the period of three with a sum of 4 keeps
# p(m) = 4 x(m) small, so the absolute-value terms dominate instead
def saturating_samples(pattern, words, rng):
    count = eq.SYMBOLS * words
    if pattern == "positive":
        return [rng.randint(24, 31) for _ in range(count)]
    if pattern == "negative":
        return [rng.randint(-32, -24) for _ in range(count)]
    return [(31, 4, -31)[index % 3] for index in range(count)]


def store_addr(onu, word):
    return eq.STORE_BASE | (onu << 4) | (word << 2)


def fill_row(pattern):
    return int(f"{pattern:x}" * 32, 16)


class Case:
    def __init__(self, name, size, seed):
        self.name = name
        self.size = size
        self.random = random.Random(seed)
        self.cycles = []
        self.ops = []
        self.wants = []
        self.avoids = []
        self.mutants = []
        self.notes = {}
        self.seed = eq.SEED_RESET
        self.narrow = 12 - size.width

    @property
    def now(self):
        return len(self.cycles)

    # coefficients and settings given for a width of 12, scaled to the real width
    def coefficient(self, value):
        scaled = int(round(abs(value) / (1 << self.narrow)))
        if value and not scaled:
            scaled = 1
        return -scaled if value < 0 else scaled

    def row(self, main, post=(), pre=(), nonlinear=(0, 0, 0, 0, 0)):
        size = self.size
        coefficients = [0] * size.taps + [self.coefficient(value) for value in nonlinear]
        coefficients[size.pre] = self.coefficient(main)
        for offset, value in enumerate(post, 1):
            if offset <= size.post:
                coefficients[size.pre + offset] = self.coefficient(value)
        for offset, value in enumerate(pre, 1):
            if offset <= size.pre:
                coefficients[size.pre - offset] = self.coefficient(value)
        return coefficients

    def noise(self):
        return tuple(self.random.choice((-1, 0, 0, 1)) for _ in range(eq.SYMBOLS))

    def idle(self, count):
        for _ in range(count):
            self.cycles.append(eq.Cycle(samples=self.noise()))

    def idle_until(self, cycle):
        self.idle(max(0, cycle - self.now))

    def reset(self, count):
        for _ in range(count):
            self.cycles.append(eq.Cycle(reset_n=0, samples=self.noise()))

    def announce(self, onu, preamble, at=None):
        at = self.now if at is None else at
        self.idle_until(at + 1)
        cycle = self.cycles[at]
        assert not cycle.start
        cycle.start, cycle.onu, cycle.preamble = 1, onu, preamble
        return at

    # the PRBS of a late preamble starts that many symbols into the first word, after random ones
    def burst(self, channel, words, preamble=0, payload=None, resets=(), late=0):
        bits = [self.random.getrandbits(1) for _ in range(late)]
        bits += eq.prbs15(self.seed, eq.SYMBOLS * min(preamble, words) - late)
        bits += [self.random.getrandbits(1) for _ in range(eq.SYMBOLS * words - len(bits))]
        values = payload if payload is not None else channel.samples(bits, self.random)
        first = self.now
        for word in range(words):
            samples = tuple(values[eq.SYMBOLS * word:eq.SYMBOLS * (word + 1)])
            self.cycles.append(eq.Cycle(burst=1, samples=samples))
        for offset, length in resets:
            for cycle in self.cycles[first + offset:first + offset + length]:
                cycle.reset_n = 0
        return first

    # ahb operations

    def op(self, kind, addr, data=0, at=None, mask=MASK, want=None):
        at = self.now if at is None else at
        assert not self.ops or at >= self.ops[-1].at, (self.name, at)
        self.ops.append(eq.AhbOp(at=at, kind=kind, addr=addr, data=data & MASK,
                                 mask=mask if kind == eq.READ else 0))
        if want is not None:
            self.wants.append((len(self.ops) - 1, want & mask))

    def write(self, addr, data, at=None):
        self.op(eq.WRITE, addr, data, at=at)

    def read(self, addr, at=None, mask=MASK, want=None):
        self.op(eq.READ, addr, at=at, mask=mask, want=want)

    def commit_row(self, onu, row, at=None):
        for word in range(4):
            self.write(store_addr(onu, word), row >> (32 * word), at=at)

    def read_row(self, onu, at=None, want=None, avoid=None):
        if avoid is not None:
            self.avoids.append((len(self.ops), avoid))
        for word in range(4):
            self.op(eq.READ, store_addr(onu, word), at=at, want=None if want is None else want >> (32 * word))

    def configure(self, target, mu, shift, seed, readback=False, unused_bits=0):
        target = target >> self.narrow
        shift = max(0, shift - self.narrow)
        train = target | (mu[0] << 16) | (mu[1] << 20) | (mu[2] << 24)
        self.write(eq.TRAIN_CFG, train | unused_bits)
        self.write(eq.SOFT_CFG, shift)
        self.write(eq.PRBS_SEED, seed)
        self.seed = seed
        if readback:
            self.read(eq.TRAIN_CFG, want=train)
            self.read(eq.SOFT_CFG, want=shift)
            self.read(eq.PRBS_SEED, want=seed)
        return train

    def slow_done(self):
        done = 0
        for op in self.ops:
            rx = eq.is_rx_access(op.addr, op.kind in eq.WRITE_KINDS)
            start = max(op.at, done)
            done = start + (eq.SLOW.rx_done if rx else eq.SLOW.hclk_done) + (2 if rx else 0)
        return done

    def settle(self, slack):
        self.idle_until(self.slow_done() + slack)

    def start(self):
        self.reset(12)
        self.idle(48)

    def finish(self):
        self.settle(60)
        self.idle(16)
        self.ops.append(eq.AhbOp(at=self.ops[-1].at if self.ops else 0, kind=eq.END, addr=0))


# cases

def workload(size):
    case = Case("workload", size, 101)
    case.start()
    case.configure(target=320, mu=(1, 14, 10), shift=5, seed=0x6B35)
    onus = {
        7: (Channel(16, post=6, noise=0.5), case.row(20, post=(-7, 2))),
        200: (Channel(18, post=4, pre=2, curve=0.05), case.row(18, post=(-4, 1), pre=(-2,))),
        300: (Channel(14, post=5, pre=1, noise=0.6), case.row(23, post=(-8, 3), pre=(-2,))),
        511: (Channel(20, post=3, curve=-0.05), case.row(16, post=(-2,))),
    }
    for onu, (_, coefficients) in onus.items():
        case.commit_row(onu, size.pack_row(coefficients))
    case.settle(100)

    plan = [(7, 48, 300), (200, 32, 250), (300, 64, 280), (511, 40, 260), (7, 56, 250)]
    case.announce(plan[0][0], plan[0][1])
    case.idle(24)
    for index, (onu, preamble, payload) in enumerate(plan):
        first = case.burst(onus[onu][0], preamble + payload, preamble=preamble)
        if index + 1 < len(plan):
            case.announce(plan[index + 1][0], plan[index + 1][1], at=first + 20)
            case.idle(1)
    case.idle(20)
    case.read(eq.EVENTS, mask=0x7FF, want=0)
    case.read_row(7)
    case.read_row(511)
    case.finish()
    case.mutants = [SignFlip, RoundSlicer, EarlyOutput, CountFreeze]
    return case


def training(size):
    case = Case("training", size, 202)
    case.start()
    case.configure(target=320, mu=(0, 15, 15), shift=5, seed=0x1D2B)
    onu, preamble, payload = 42, 400, 160
    initial = case.row(1)
    case.commit_row(onu, size.pack_row(initial))
    case.settle(100)

    case.announce(onu, preamble)
    case.idle(40)
    first = case.burst(Channel(16, post=3, noise=0.45), preamble + payload, preamble=preamble)
    case.read(eq.EVENTS, at=first + 150, mask=0x7FF, want=0x200)
    case.idle(20)
    case.settle(60)
    case.read_row(onu, avoid=size.pack_row(initial))
    case.read(eq.EVENTS, mask=0x7FF, want=0)
    case.notes["training"] = (first, preamble)

    # small steps for every class, from a set far from the optimum so that every coefficient
    # travels. a wrong bit anywhere in the gradient path then changes the trained set
    channel = Channel(14, post=5, pre=3, curve=0.12, noise=1.5)
    start = size.pack_row(case.row(40, post=(20, 20, 20), pre=(40, 40, 40), nonlinear=(2, -2, 2, 40, -40)))
    steps = {60: ((0, 4, 0), 400), 188: ((1, 0, 2), 150), 260: ((2, 1, 3), 150), 388: ((3, 2, 4), 150),
             460: ((4, 3, 1), 150)}
    case.notes["moving"] = []
    for index, (onu, (mu, preamble)) in enumerate(steps.items()):
        case.configure(target=320, mu=mu, shift=5, seed=0x1D2B + 0x111 * (index + 1))
        case.commit_row(onu, start)
        case.settle(100)
        case.announce(onu, preamble)
        case.idle(30)
        first = case.burst(channel, preamble + 20, preamble=preamble)
        case.idle(20)
        case.settle(60)
        case.read_row(onu, avoid=start)
        case.notes["moving"].append((first, preamble))

    # the first ONU again, with its preamble five symbols late. bursts with every mu at 15 before
    # and after it equalize with the row as it stands and write it back unchanged
    onu = 42
    channel = Channel(16, post=3, noise=0.45)
    seed = 0x2B1D
    for mu, preamble, late in (((15, 15, 15), 40, 0), ((0, 15, 15), 150, 5), ((15, 15, 15), 40, 0)):
        case.configure(target=320, mu=mu, shift=5, seed=seed)
        case.settle(100)
        case.announce(onu, preamble)
        case.idle(30)
        case.burst(channel, preamble + 10, preamble=preamble, late=late)
        case.idle(20)
        case.settle(60)
        case.read_row(onu)
    case.finish()
    case.mutants = [SignFlip, load_fault(0, 0, None, fraction=32)]
    case.mutants += [gradient_fault(*fault) for fault in (
        ("pair", 0, 0, 2, "flip"), ("pair", 0, 8, 2, "flip"), ("pair", 2, 5, 1, "one"), ("pair", 3, 11, 6, "one"),
        ("negate", 1, 7, 1, "flip"), ("negate", 1, 2, 1, "flip"), ("sample", 3, 5, 0, "zero"),
        ("sample", 3, 0, 0, "one"), ("linear", 2, -1, 3, "one"), ("linear", 0, 6, 2, "zero"),
        ("point", 1, 3, 4, "flip"), ("point", 2, 6, 12, "zero"), ("point", 0, -1, 6, "one"))]
    return case


def store(size):
    case = Case("store", size, 303)
    case.start()
    case.configure(target=320, mu=(0, 15, 15), shift=5, seed=0x5A5A, readback=True, unused_bits=0xF0000000)
    case.read(eq.ID, want=(eq.ID_CODE << 16) | (size.taps << 8) | size.width)
    case.op(eq.READ_ERROR, 0x0020)
    case.op(eq.WRITE_ERROR, 0x4000, 0x12345678)
    case.op(eq.READ_ERROR, eq.SOFT_CFG + 2)
    case.read(eq.SOFT_CFG, want=5 - case.narrow)

    plain, trained, other = 300, 5, 260
    case.commit_row(plain, fill_row(0x5))
    case.commit_row(plain, fill_row(0xA))
    case.read_row(plain, want=fill_row(0xA))
    channel = Channel(16, post=6, noise=0.45)
    before = size.pack_row(case.row(12, post=(-3,)))
    between = size.pack_row(case.row(-30, post=(9, -4)))
    during = size.pack_row(case.row(25, post=(-11, 5), pre=(3,), nonlinear=(1, -1, 1, 7, -5)))
    after = size.pack_row(case.row(19, post=(-7, 2), pre=(1,)))
    case.commit_row(other, size.pack_row(case.row(17, post=(-4, 1), pre=(-1,))))
    case.commit_row(trained, before)
    case.settle(100)

    # commits around the training of one ONU
    preamble = 340
    announced = case.announce(trained, preamble)
    case.commit_row(trained, between, at=announced + 60)
    case.read_row(trained, at=announced + 60, want=between)
    case.settle(60)
    first = case.burst(channel, preamble + 60, preamble=preamble)
    case.announce(other, 48, at=first + 20)
    case.commit_row(trained, during, at=first + 30)
    case.read_row(trained, at=first + 30, want=during)
    case.read(store_addr(trained, 0), at=first + 230, want=during)
    freeze = first + preamble + eq.FREEZE_DELAY
    for word in range(1, 4):
        case.read(store_addr(trained, word), at=freeze + 60, want=during >> (32 * word))
    case.read_row(trained, at=freeze + 60, avoid=during)
    case.idle(1)

    # another ONU, then the trained ONU reloaded from its written-back row
    second = case.burst(Channel(18, post=4, pre=1), 198, preamble=48)
    case.announce(trained, 0, at=second + 20)
    case.idle(1)
    case.burst(channel, 150)
    case.idle(20)
    case.commit_row(trained, after)
    case.read_row(trained, want=after)
    case.read_row(other)

    # sets of all ones and all zeros, so that every bit of the load path shows. small samples
    # keep y of the all-ones set inside the slicer range
    ones, zeros = 444, 445
    ones_row = size.pack_row([-1] * size.coefs)
    case.commit_row(ones, ones_row)
    case.commit_row(zeros, 0)
    case.settle(60)
    case.announce(ones, 0)
    case.idle(20)
    first = case.burst(None, 24, payload=[case.random.randint(-6, 6) for _ in range(eq.SYMBOLS * 24)])
    case.announce(zeros, 0, at=first + 4)
    case.idle(1)
    case.burst(None, 16, payload=[case.random.randint(-32, 31) for _ in range(eq.SYMBOLS * 16)])
    case.idle(20)
    case.read_row(ones, want=ones_row)
    case.read_row(zeros, want=0)
    case.finish()
    case.mutants = [OrWrite, NoSnapshot, LateShadowRead, CountFreeze]
    case.mutants += [load_fault(index, bit, kind) for index in range(size.coefs)
                     for bit in range(index % 3, size.width, 3) for kind in ("zero", "one")]
    return case


def sequence(size):
    case = Case("sequence", size, 404)
    case.start()
    case.configure(target=320, mu=(0, 15, 15), shift=5, seed=0x0ACE)
    same, replaced, winner, short, next_onu = 100, 101, 356, 17, 400
    channels = {
        same: Channel(16, post=6),
        winner: Channel(17, post=5, pre=1),
        short: Channel(15, post=7, noise=0.5),
        next_onu: Channel(19, post=4, curve=0.04),
    }
    rows = {
        same: case.row(14, post=(-2,)),
        replaced: case.row(-40, post=(12,)),
        winner: case.row(10, post=(-3,)),
        short: case.row(10, post=(-4,)),
        next_onu: case.row(15, post=(-3,)),
    }
    for onu, coefficients in rows.items():
        case.commit_row(onu, size.pack_row(coefficients))
    case.settle(100)

    # one ONU twice, back to back
    case.announce(same, 48)
    case.idle(30)
    first = case.burst(channels[same], 120, preamble=48)
    case.announce(same, 40, at=first + 20)
    case.idle(1)
    case.burst(channels[same], 100, preamble=40)

    # lost announcements
    case.idle(30)
    case.burst(channels[same], 80)
    case.idle(1)
    case.burst(channels[same], 40)
    case.idle(20)
    case.read(eq.EVENTS, mask=0x7FF, want=0x002)
    case.read_row(same)
    case.settle(60)

    # two announcements before one first word
    case.announce(replaced, 40)
    case.idle(24)
    case.announce(winner, 64)
    case.idle(30)
    case.burst(channels[winner], 100, preamble=64)
    case.idle(20)
    case.read(eq.EVENTS, mask=0x7FF, want=0x102)
    case.write(eq.EVENTS, 0x1FF)
    case.read(eq.EVENTS, mask=0x7FF, want=0)
    case.read_row(replaced, want=size.pack_row(rows[replaced]))
    case.read_row(winner, avoid=size.pack_row(rows[winner]))
    case.settle(60)

    # a burst that ends in mid-preamble, the next ONU announced early
    case.announce(short, 100)
    case.idle(30)
    first = case.burst(channels[short], 70, preamble=100)
    case.announce(next_onu, 40, at=first + 20)
    case.idle(1)
    case.burst(channels[next_onu], 100, preamble=40)
    case.idle(20)
    case.read_row(short, avoid=size.pack_row(rows[short]))
    case.read_row(next_onu)
    case.settle(60)

    # an announcement for the ONU in training from six cycles before its freeze to one after, so
    # that the freeze finds its shadow read queued, granted, in flight or returning. the next burst
    # has a preamble of 0 and equalizes with the set that the refresh left. the grouped terms train
    # in large steps and the channel alternates, so that every training moves the set
    normal, early = 140, 141
    alternate = (Channel(16, post=6), Channel(24, post=-4, noise=0.5))
    case.configure(target=320, mu=(0, 0, 15), shift=5, seed=0x0ACE)
    case.commit_row(normal, size.pack_row(case.row(10, post=(-1,))))
    case.commit_row(early, size.pack_row(case.row(28, post=(-12,))))
    case.settle(100)
    case.notes["refresh"] = []
    for onu, length, offsets in ((normal, 54, range(-6, 2)), (early, 24, range(-5, 2))):
        for index, offset in enumerate(offsets):
            channel = alternate[index % 2]
            case.announce(onu, 40)
            case.idle(30)
            first = case.burst(channel, length, preamble=40)
            freeze = first + 40 + eq.FREEZE_DELAY if length > 40 + eq.FREEZE_DELAY else first + length
            announced = case.announce(onu, 0, at=freeze + offset)
            case.idle_until(announced + eq.ANNOUNCE_LEAD + 1)
            second = case.burst(channel, 16)
            case.idle(1)
            case.notes["refresh"].append((first, second))
    case.idle(20)
    case.read_row(normal)
    case.read_row(early)
    case.finish()
    case.mutants = [NoRefresh, KeepInflight, FirstWins, StaleAnnouncement, NoCount, UncancelledShadowRead]
    return case


def pipeline(size):
    case = Case("pipeline", size, 505)
    case.start()
    case.configure(target=20 << case.narrow, mu=(0, 15, 15), shift=2 + case.narrow, seed=0x7FFF)
    unit, quadruple, trained = 1, 2, 3
    rows = {unit: size.main_cursor(1), quadruple: size.main_cursor(4), trained: size.main_cursor(1)}
    for onu, coefficients in rows.items():
        case.commit_row(onu, size.pack_row(coefficients))
    case.settle(100)

    # slicer floor with y equal to the sample
    directed = [-4, -1, 0, 1] * 6 * 4
    sweep = list(range(-32, 32)) + list(range(31, -33, -1)) + [-4, -1, 0, 1] * 4
    rest = [case.random.randint(-32, 31) for _ in range(eq.SYMBOLS * 12 - len(directed) - len(sweep))]
    case.announce(unit, 0)
    case.idle(20)
    case.burst(None, 12, payload=directed + sweep + rest)
    case.idle(1)
    case.burst(None, 1, payload=[-4, -1, 0, 1] * 6)
    case.idle(40)

    # saturation
    case.announce(quadruple, 0)
    case.idle(20)
    case.burst(None, 20, payload=[case.random.randint(-32, 31) for _ in range(eq.SYMBOLS * 20)])
    case.idle(2)

    # short preamble, then a gap of exactly 40 cycles and a burst that loads the written-back row
    case.announce(trained, 16)
    case.idle(20)
    first = case.burst(Channel(16, post=6), 40, preamble=16)
    case.announce(trained, 0, at=first + 50)
    case.idle_until(first + 80)
    case.burst(Channel(16, post=6), 20)
    case.idle(20)
    case.read_row(trained, avoid=size.pack_row(rows[trained]))
    case.settle(60)
    case.notes["gap"] = first + 40

    # every accumulator into both limits and out again
    case.configure(target=320, mu=(0, 0, 0), shift=14, seed=0x2F0D)
    top, bottom = (1 << (size.width - 1)) - 1, -(1 << (size.width - 1))
    scale = 1 << case.narrow
    plans = {
        21: ((top, top, bottom), (("negative", 12), ("positive", 12))),
        22: ((bottom, bottom, top), (("negative", 12), ("positive", 16))),
        23: ((0, top, bottom), (("balanced", 48), ("positive", 12), ("balanced", 16))),
        24: ((0, bottom, top), (("balanced", 12), ("negative", 12), ("balanced", 16))),
    }
    for onu, ((linear, group, absolute), _) in plans.items():
        case.commit_row(onu, size.pack_row([linear] * size.taps + [group] * 3 + [absolute] * 2))
    case.settle(100)
    for onu, (_, phases) in plans.items():
        samples = []
        for pattern, words in phases:
            samples += saturating_samples(pattern, words * scale, case.random)
        preamble = len(samples) // eq.SYMBOLS
        samples += samples[-eq.SYMBOLS * 12:]
        case.announce(onu, preamble)
        case.idle(20)
        case.burst(None, preamble + 12, preamble=preamble, payload=samples)
        case.idle(20)
        case.settle(60)
        case.read_row(onu)
    case.notes["saturation"] = True
    case.finish()
    case.mutants = [RoundSlicer, EarlyOutput, CountFreeze]
    case.mutants += [accumulator_fault(index, fault) for index in range(size.coefs)
                     for fault in ("no_ceiling", "no_floor", "sticky_ceiling", "sticky_floor")]
    return case


def reset_rx(size):
    case = Case("reset_rx", size, 606)
    case.start()
    train = case.configure(target=320, mu=(0, 15, 15), shift=5, seed=0x3C3C)
    held, aborted, late = 20, 21, 277
    channels = {held: Channel(16, post=6), aborted: Channel(18, post=5), late: Channel(15, post=6, pre=1)}
    rows = {held: case.row(10, post=(-3,)), aborted: case.row(8, post=(-4,)), late: case.row(16, post=(-5,))}
    for onu, coefficients in rows.items():
        case.commit_row(onu, size.pack_row(coefficients))
    case.settle(100)

    # pulse in mid-payload after the write-back, the burst runs on
    case.announce(held, 64)
    case.idle(30)
    case.burst(channels[held], 200, preamble=64, resets=[(120, 1)])
    case.idle(1)
    case.burst(channels[held], 30)
    case.idle(20)
    case.read(eq.EVENTS, mask=0x7FF, want=0x001)
    case.read_row(held, avoid=size.pack_row(rows[held]))
    case.settle(60)

    # pulse in mid-preamble with another announcement pending
    case.announce(aborted, 100)
    case.idle(30)
    first = case.burst(channels[aborted], 150, preamble=100, resets=[(50, 3)])
    case.announce(late, 48, at=first + 20)
    case.idle(1)
    case.burst(channels[aborted], 20)
    case.idle(20)
    case.read(eq.EVENTS, mask=0x7FF, want=0x001)
    case.read_row(aborted, want=size.pack_row(rows[aborted]))
    case.settle(60)

    # long reset, rx accesses refused, then traffic in the first accepted cycle
    start = case.now
    case.reset(200)
    case.op(eq.WRITE_ERROR, eq.TRAIN_CFG, 0x0555, at=start + 60)
    case.op(eq.READ_ERROR, eq.EVENTS, at=start + 60)
    rise = case.now
    case.idle(2)
    case.announce(late, 48, at=case.burst(channels[late], 30))
    case.idle(20)
    case.read(eq.EVENTS, mask=0x7FF, want=0x400)
    case.settle(60)
    case.burst(channels[late], 120, preamble=48)
    case.idle(20)
    case.read(eq.TRAIN_CFG, want=train)
    case.read(eq.EVENTS, mask=0x7FF, want=0)
    case.read_row(late, avoid=size.pack_row(rows[late]))
    case.settle(60)

    # shortest pulse, first word one cycle after the first accepted cycle
    case.reset(1)
    case.idle(3)
    case.burst(channels[late], 20)
    case.idle(20)
    case.read(eq.EVENTS, mask=0x7FF, want=0x001)
    case.finish()
    case.notes["rise"] = rise
    case.mutants = [KeepSets, KeepPending, EagerFirstWord, ResetEndsBurst]
    return case


def refresh(size):
    case = Case("refresh", size, 707)
    case.start()
    case.configure(target=320, mu=(0, 0, 15), shift=5, seed=0x4E21)
    channel = Channel(16, post=6)
    others = Channel(18, post=4, pre=1)
    pairs = ((70, 71, 4), (72, 73, 0))
    for same, other, _ in pairs:
        case.commit_row(same, size.pack_row(case.row(10, post=(-1,))))
        case.commit_row(other, size.pack_row(case.row(17, post=(-4, 1), pre=(-1,))))
    case.settle(100)

    # a burst that ends in its preamble freezes at once, and the next burst of its ONU starts one
    # idle cycle later. that first word brings the announcement of another ONU, which stays pending
    # while the first word takes the refreshed set. the second burst trains in the first pair and
    # not in the second
    case.notes["refresh"] = []
    for same, other, preamble in pairs:
        case.announce(same, 20)
        case.idle(16)
        first = case.burst(channel, 22, preamble=20)
        case.announce(same, preamble, at=first + 1)
        case.idle(1)
        second = case.burst(channel, 20, preamble=preamble)
        case.announce(other, 5, at=second)
        case.idle_until(second + 40)
        case.burst(others, 25, preamble=5)
        case.idle(20)
        case.read(eq.EVENTS, mask=0x7FF, want=0)
        case.read_row(same, avoid=size.pack_row(case.row(10, post=(-1,))))
        case.read_row(other)
        case.settle(60)
        case.notes["refresh"].append((first, second))
    case.finish()
    case.mutants = [NoRefresh, RefreshLostToFirstWord]
    return case


BUILDERS = {"workload": workload, "training": training, "store": store,
            "sequence": sequence, "pipeline": pipeline, "reset_rx": reset_rx, "refresh": refresh}


# checks and output

def r1_figures(result, first, preamble):
    words = [result.words[first + index] for index in range(preamble)]
    start = words[0].mean_abs_error()
    final = sum(word.mean_abs_error() for word in words[-40:]) / 40
    return start, final


def signature(result):
    return result.expect_values(), result.responses()


# coefficients that keep one value through a training burst, from the sets the words were equalized with
def unmoved(result, first, preamble, size):
    seen = [set() for _ in range(size.coefs)]
    for word in range(first, first + preamble + eq.LATENCY):
        if word in result.words:
            for index, value in enumerate(result.words[word].coefficients):
                seen[index].add(value)
    return [index for index, values in enumerate(seen) if len(values) < 2]


class LimitProbe(eq.Model):
    calls = 0

    def run(self, cycles, ops=()):
        self.events = set()
        self.leaving = {}
        return super().run(cycles, ops)

    # a limit counts as left once the coefficient itself has moved off it
    def update(self, acc, gradient, mu):
        size = self.size
        index = self.calls % size.coefs
        self.calls += 1
        new = super().update(acc, gradient, mu)
        wanted = acc - (gradient >> mu)
        if wanted > eq.ACC_MAX:
            self.events.add((index, "ceiling"))
        if wanted < eq.ACC_MIN:
            self.events.add((index, "floor"))
        if acc in (eq.ACC_MAX, eq.ACC_MIN) and new != acc:
            self.leaving[index] = acc
        coefficient = new >> size.acc_shift
        if self.leaving.get(index) == eq.ACC_MIN and coefficient > eq.ACC_MIN >> size.acc_shift:
            self.events.add((index, "left floor"))
            del self.leaving[index]
        elif self.leaving.get(index) == eq.ACC_MAX and coefficient < eq.ACC_MAX >> size.acc_shift:
            self.events.add((index, "left ceiling"))
            del self.leaving[index]
        return new


LIMIT_EVENTS = ("ceiling", "floor", "left ceiling", "left floor")


def missing_limits(taps, cycles, ops):
    probe = LimitProbe(taps)
    probe.run(cycles, ops)
    return [(index, event) for index in range(probe.size.coefs) for event in LIMIT_EVENTS
            if (index, event) not in probe.events]


# idle cycles from the end of the burst running in cycle start to the next first word
def gap_after(cycles, start):
    end = next(t for t in range(start, len(cycles)) if not cycles[t].burst)
    following = next((t for t in range(end, len(cycles)) if cycles[t].burst), len(cycles))
    return following - end


def build(name, taps):
    size = eq.Sizing(taps)
    case = BUILDERS[name](size)
    problems = []
    if not SHORTEST <= case.now <= LONGEST:
        problems.append(f"{case.now} cycles, outside {SHORTEST} to {LONGEST}")

    result = eq.Model(taps).run(case.cycles, case.ops)
    problems += result.warnings
    reference = signature(result)
    for timing in TIMINGS[1:]:
        other = eq.Model(taps, timing).run(case.cycles, case.ops)
        if signature(other) != reference:
            problems.append(f"vectors depend on open timing {timing}")

    for op, trace in zip(case.ops, result.ops):
        if op.kind == eq.END:
            continue
        error_expected = op.kind in (eq.WRITE_ERROR, eq.READ_ERROR)
        if trace.error != error_expected:
            problems.append(f"operation at {op.at} on 0x{op.addr:04x}: model {'ERROR' if trace.error else 'OKAY'}")
        if op.kind == eq.READ:
            op.expect = trace.rdata & op.mask
    for index, want in case.wants:
        if case.ops[index].expect != want:
            problems.append(f"operation {index} on 0x{case.ops[index].addr:04x} reads 0x{case.ops[index].expect:08x}, "
                            f"the case intends 0x{want:08x}")
    for index, avoid in case.avoids:
        row = sum(case.ops[index + word].expect << (32 * word) for word in range(4))
        if row == avoid:
            problems.append(f"row read at operation {index} returns 0x{row:032x}, which the case must not see")

    for first, preamble in case.notes.get("moving", ()):
        still = unmoved(result, first, preamble, size)
        if still:
            problems.append(f"training from cycle {first}: coefficients {still} never change")
    if case.notes.get("saturation"):
        missing = missing_limits(taps, case.cycles, case.ops)
        if missing:
            problems.append(f"accumulator limits not reached or not left: {missing}")
    for first, second in case.notes.get("refresh", ()):
        started = next(shadow for t, _, shadow in result.loads if t == first + 2)
        loaded = next(shadow for t, _, shadow in result.loads if t == second + 2)
        frozen = next(frozen for t, _, frozen, _ in result.freezes if first < t < second)
        if loaded != frozen or loaded == started:
            problems.append(f"the burst at {second} does not show the set frozen after the one at {first}")
    if "gap" in case.notes and gap_after(case.cycles, case.notes["gap"] - 1) != 40:
        problems.append(f"the gap after cycle {case.notes['gap']} is {gap_after(case.cycles, case.notes['gap'] - 1)}"
                        " cycles, not 40")

    for mutant in case.mutants:
        if signature(mutant(taps).run(case.cycles, case.ops)) == reference:
            problems.append(f"the vectors do not tell the model from {mutant.__name__}")

    summary = {"name": name, "taps": taps, "cycles": case.now, "ops": len(case.ops) - 1,
               "valid": sum(output[1] for output in result.outputs), "bursts": len(result.bursts),
               "freezes": len(result.freezes), "mutants": [mutant.__name__ for mutant in case.mutants]}
    if "training" in case.notes:
        summary["r1"] = r1_figures(result, *case.notes["training"])
    return case, result.expect_values(), summary, problems


def generate(name, taps, out):
    case, expect, summary, problems = build(name, taps)
    if not problems:
        folder = Path(out) / f"taps{taps}" / name
        eq.write_case(folder, case.cycles, expect, case.ops)
        summary["bytes"] = sum(path.stat().st_size for path in folder.iterdir())
    return summary, problems


README = """\
Test vectors
============

This file and the folders below it are generated by ``model/gen_cases.py``
from the reference model ``model/manama_eq_model.py`` and must not be edited
by hand.
They are regenerated with::

   python3 model/gen_cases.py --taps 3 --out tests/cases

and checked against the model with::

   python3 model/manama_eq_model.py tests/cases/taps3/*/

Each folder ``taps<L>/<case>`` holds ``length.hex``, ``stim.hex``,
``expect.hex`` and ``ahb.hex`` in the format of the Manama-EQ reference model,
section Vector format.

=========  ======  ==========  ================================================================
case       cycles  operations  content
=========  ======  ==========  ================================================================
{rows}
=========  ======  ==========  ================================================================
"""

CONTENT = {
    "workload": "five announced bursts of four ONUs, one idle word apart",
    "training": "two-tap channel over 400 words, small steps, a preamble 5 late",
    "store": "commits and snapshots around a training, all-ones and zeros sets",
    "sequence": "same-ONU refresh around the freeze, lost and replaced, early end",
    "pipeline": "slicer floor, 40-cycle gap after a training, accumulator limits",
    "reset_rx": "rx resets in payload, preamble and before traffic",
    "refresh": "same-ONU refresh in the first word after an early freeze",
}


def main():
    parser = argparse.ArgumentParser(description="Generate the bench vectors from the reference model.")
    parser.add_argument("--taps", type=int, default=3)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--cases", nargs="+", choices=CASES, default=list(CASES))
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(generate, arguments.cases, [arguments.taps] * len(arguments.cases),
                                [arguments.out] * len(arguments.cases)))
    failed = False
    rows = []
    for summary, problems in results:
        name = summary["name"]
        for problem in problems:
            print(f"{name}: {problem}")
        failed |= bool(problems)
        line = (f"{name}: {summary['cycles']} cycles, {summary['ops']} AHB operations, "
                f"{summary['valid']} valid outputs, {summary['bursts']} bursts, {summary['freezes']} freezes")
        if "bytes" in summary:
            line += f", {summary['bytes']} bytes"
        if "r1" in summary:
            line += ", mean |e| first word {:.1f}, last 40 words {:.1f}".format(*summary["r1"])
        print(line)
        rows.append(f"{name:<9}  {summary['cycles']:<6}  {summary['ops']:<10}  {CONTENT[name]}")
    if failed:
        print("generation FAILED")
        return 1
    if set(arguments.cases) == set(CASES):
        (arguments.out / "README.rst").write_text(README.format(rows="\n".join(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
