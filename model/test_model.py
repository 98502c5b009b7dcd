import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import manama_eq_model as eq  # noqa: E402

SIZE = eq.Sizing(3)


class FlippedSign(eq.Model):
    def update(self, acc, gradient, mu):
        return eq.clamp(acc + (gradient >> mu), eq.ACC_MIN, eq.ACC_MAX)


def soft_at(result, cycle):
    check, valid, soft = result.outputs[cycle]
    return valid, eq.unpack_soft(soft)


def small_case(rows, target=320, mu=(0, 15, 15), shift=5):
    case = gen_cases.Case("test", SIZE, 7)
    case.start()
    case.configure(target=target, mu=mu, shift=shift, seed=0x7FFF)
    for onu, coefficients in rows.items():
        case.commit_row(onu, SIZE.pack_row(coefficients))
    case.settle(100)
    return case


def run(case, model=eq.Model):
    case.finish()
    result = model(SIZE.taps).run(case.cycles, case.ops)
    assert not result.warnings, result.warnings
    return result


# sizing

def test_sizing_at_five_taps():
    size = eq.Sizing(5)
    assert (size.pre, size.post, size.coefs, size.width) == (2, 2, 10, 12)
    assert (size.look_back, size.look_ahead, size.window, size.extended) == (3, 2, 11, 29)
    assert (size.window * eq.SAMPLE_BITS, size.y_bits, size.grad_bus_bits) == (66, 26, 113)


@pytest.mark.parametrize("taps, width, pre, post, ahead", [(3, 12, 1, 1, 1), (4, 12, 1, 2, 1),
                                                           (6, 11, 2, 3, 2), (7, 10, 3, 3, 3)])
def test_sizing_other_taps(taps, width, pre, post, ahead):
    size = eq.Sizing(taps)
    assert (size.width, size.pre, size.post, size.look_ahead) == (width, pre, post, ahead)
    assert size.coefs * size.width <= eq.ROW_BITS


def test_sizing_rejects_out_of_range():
    with pytest.raises(ValueError):
        eq.Sizing(8)


# kernel

def direct_terms(x, n, size):
    def p(m):
        return x[m] * (x[m] + x[m - 1] + x[m - 2])

    linear = {k: x[n - k] for k in range(-size.pre, size.post + 1)}
    grouped = {k: p(n - k) for k in (-1, 0, 1)}
    return linear, grouped, abs(x[n] + x[n - 1]), abs(x[n + 1] + x[n - 1])


@pytest.mark.parametrize("taps", [3, 5, 6, 7])
def test_kernel_and_gradient_follow_the_formula(taps):
    size = eq.Sizing(taps)
    rng = gen_cases.random.Random(taps)
    cycles = [eq.Cycle(samples=tuple(rng.randint(-32, 31) for _ in range(24))) for _ in range(4)]
    top = (1 << (size.width - 1)) - 1
    coefficients = [rng.randint(-top - 1, top) for _ in range(size.coefs)]
    model = eq.Model(taps)
    model.prepare_samples(cycles)
    model.acc = [value << size.acc_shift for value in coefficients]
    model.config = eq.Config(target=300)
    bits = [rng.getrandbits(1) for _ in range(24)]
    burst = eq.Burst(first=1, announced=True, preamble=1, bits=bits)
    trace = model.equalize(1)
    gradient = model.train(1, trace, burst)

    x = {s - 24: value for s, value in enumerate(sample for cycle in cycles for sample in cycle.samples)}
    expected = [0] * size.coefs
    for symbol in range(24):
        linear, grouped, near, far = direct_terms(x, symbol, size)
        h1 = {index - size.pre: coefficients[index] for index in range(taps)}
        h2 = {-1: coefficients[taps], 0: coefficients[taps + 1], 1: coefficients[taps + 2]}
        y = (sum(h1[k] * linear[k] for k in h1) + sum(h2[k] * grouped[k] for k in h2)
             + coefficients[taps + 3] * near + coefficients[taps + 4] * far)
        assert trace.y[symbol] == y
        sign = -1 if y - (300 if bits[symbol] else -300) < 0 else 1
        terms = [linear[index - size.pre] for index in range(taps)] + [grouped[-1], grouped[0], grouped[1], near, far]
        expected = [total + sign * term for total, term in zip(expected, terms)]
    assert gradient == expected


# slicer

@pytest.mark.parametrize("y, soft", [(-4, -1), (-1, -1), (0, 0), (1, 0), (3, 0), (4, 1)])
def test_slicer_floor_at_shift_two(y, soft):
    assert eq.slicer(y, 2) == soft


def test_slicer_sign_at_every_shift():
    for shift in range(32):
        assert eq.slicer(-1, shift) == -1
        assert eq.slicer(0, shift) == 0
    assert (eq.slicer(1 << 20, 0), eq.slicer(-(1 << 20), 0)) == (15, -16)


def test_slicer_in_the_pipeline_case():
    case = gen_cases.pipeline(SIZE)
    result = eq.Model(SIZE.taps).run(case.cycles, case.ops)
    first = result.bursts[0].first
    valid, soft = soft_at(result, first + eq.LATENCY)
    assert valid and soft == [-1, -1, 0, 0] * 6


# training symbols

def test_prbs_from_the_reset_seed():
    # all ones shift out zeros until the first zero reaches bit 13
    assert eq.prbs15(0x7FFF, 16) == [0] * 14 + [1, 0]


def test_prbs_has_the_full_period():
    bits = eq.prbs15(0x0001, 32767 + 200)
    assert bits[32767:] == bits[:200]
    for period in (32767 // 7, 32767 // 31, 32767 // 151):
        assert bits[period:period + 200] != bits[:200]


# latency and validity

def test_latency_is_ten_cycles():
    case = small_case({9: SIZE.main_cursor(1)}, shift=0)
    case.announce(9, 0)
    case.idle(20)
    samples = [value - 12 for value in range(24)]
    word = case.burst(None, 1, payload=samples)
    case.idle(30)
    result = run(case)
    valid_cycles = [t for t, output in enumerate(result.outputs) if output[1]]
    assert valid_cycles == [word + 10]
    assert soft_at(result, word + 10)[1] == [eq.clamp(value, -16, 15) for value in samples]


def test_latency_check_fails_on_an_early_model():
    class Early(eq.Model):
        latency = 9

    with pytest.raises(AssertionError):
        case = small_case({9: SIZE.main_cursor(1)}, shift=0)
        case.announce(9, 0)
        case.idle(20)
        word = case.burst(None, 1, payload=[1] * 24)
        case.idle(30)
        result = run(case, Early)
        assert [t for t, output in enumerate(result.outputs) if output[1]] == [word + 10]


def test_rx_reset_pulse():
    case = small_case({})
    first = case.burst(gen_cases.Channel(16, post=6), 60, resets=[(30, 1)])
    case.idle(30)
    result = run(case)
    pulse = first + 30
    valid = [result.outputs[t][1] for t in range(first, first + 80)]
    expected = [int(first + 10 <= t <= pulse + 2 or pulse + 13 <= t < first + 70) for t in range(first, first + 80)]
    assert valid == expected
    assert all(result.outputs[t][2] == 0 for t in range(len(result.outputs)) if not result.outputs[t][1])
    assert len(result.bursts) == 1


# training

def r1(taps, model=eq.Model):
    case = gen_cases.training(eq.Sizing(taps))
    result = model(taps).run(case.cycles, case.ops)
    start, final = gen_cases.r1_figures(result, *case.notes["training"])
    assert final < start / 10, (start, final)
    return start, final


# the figures are required at 3 taps, and hold at 5 as well
@pytest.mark.parametrize("taps", [3, 5])
def test_r1_convergence(taps):
    start, final = r1(taps)
    assert start > 250 and final < 20


def test_r1_check_fails_with_a_flipped_update():
    with pytest.raises(AssertionError):
        r1(3, FlippedSign)


def test_update_descends_the_error():
    model = eq.Model(SIZE.taps)
    assert model.update(0, 100, 0) == -100
    assert model.update(0, 100, 2) == -25
    assert model.update(0, -1, 4) == 1
    assert model.update(eq.ACC_MIN, 1 << 20, 0) == eq.ACC_MIN

    # a main cursor far above its optimum must shrink
    case = small_case({11: SIZE.main_cursor(40)})
    case.announce(11, 30)
    case.idle(20)
    case.burst(gen_cases.Channel(16, post=6), 60, preamble=30)
    case.idle(30)
    result = run(case)
    (_, onu, frozen, early), = result.freezes
    assert onu == 11 and not early and frozen[SIZE.pre] < 40


def test_updates_follow_the_pipeline_and_normal_freeze():
    case = small_case({12: SIZE.main_cursor(1)})
    case.announce(12, 20)
    case.idle(20)
    first = case.burst(gen_cases.Channel(16, post=6), 60, preamble=20)
    case.idle(30)
    result = run(case)
    assert result.updates == [(word + 12, word) for word in range(first, first + 20)]
    (cycle, _, frozen, early), = result.freezes
    assert (cycle, early) == (first + 20 + 11, False)
    seen = [result.words[first + index].coefficients for index in range(60)]
    assert seen[:10] == [SIZE.main_cursor(1)] * 10
    assert seen[29:] == [frozen] * 31
    updated = {cycle for cycle, _ in result.updates}
    for index in range(1, 60):
        if seen[index] != seen[index - 1]:
            assert first + index + 2 in updated


def test_early_freeze_drops_gradients_in_flight():
    rows = {17: SIZE.main_cursor(16), 18: SIZE.main_cursor(15)}
    case = small_case(rows)
    case.announce(17, 100)
    case.idle(20)
    first = case.burst(gen_cases.Channel(16, post=6), 50, preamble=100)
    case.announce(18, 40, at=first + 20)
    case.idle(1)
    second = case.burst(gen_cases.Channel(18, post=4), 60, preamble=40)
    case.idle(30)
    result = run(case)
    end = first + 50
    assert [burst.end for burst in result.bursts] == [end, second + 60]
    cycle, onu, frozen, early = result.freezes[0]
    assert (cycle, onu, early) == (end, 17, True)
    assert [word for _, word in result.updates if word < second] == list(range(first, end - 12 + 1))
    assert result.store[17] == SIZE.pack_row(frozen)
    for word in range(second, second + 10):
        assert result.words[word].coefficients == rows[18]


# accumulator limits

def test_accumulator_split_matches_the_clamped_update():
    rng = gen_cases.random.Random(3)
    for step_bits in (11, 12, 18):
        for _ in range(20000):
            acc = rng.choice([eq.ACC_MIN + rng.randint(0, 5000), eq.ACC_MAX - rng.randint(0, 5000),
                              rng.randint(eq.ACC_MIN, eq.ACC_MAX)])
            step = rng.randint(-(1 << (step_bits - 1)), (1 << (step_bits - 1)) - 1)
            assert gen_cases.accumulate(acc, step, step_bits) == eq.clamp(acc - step, eq.ACC_MIN, eq.ACC_MAX)


def test_accumulator_faults_leave_the_limits_wrong():
    assert gen_cases.accumulate(eq.ACC_MIN, 5, 11, "no_floor") > 0
    assert gen_cases.accumulate(eq.ACC_MAX, -5, 11, "no_ceiling") < 0
    assert gen_cases.accumulate(eq.ACC_MIN, -5, 11, "sticky_floor") == eq.ACC_MIN
    assert gen_cases.accumulate(eq.ACC_MAX, 5, 11, "sticky_ceiling") == eq.ACC_MAX


def test_pipeline_case_reaches_and_leaves_every_limit():
    case = gen_cases.pipeline(SIZE)
    assert gen_cases.missing_limits(SIZE.taps, case.cycles, case.ops) == []


def test_limit_check_fails_on_a_case_without_limits():
    case = gen_cases.sequence(SIZE)
    assert len(gen_cases.missing_limits(SIZE.taps, case.cycles, case.ops)) == 4 * SIZE.coefs


def test_gap_check():
    case = gen_cases.pipeline(SIZE)
    start = case.notes["gap"]
    assert gen_cases.gap_after(case.cycles, start - 1) == 40
    longer = case.cycles[:start] + [eq.Cycle()] + case.cycles[start:]
    assert gen_cases.gap_after(longer, start - 1) == 41


# small steps

def test_small_steps_move_every_coefficient_and_the_check_sees_frozen_ones():
    case = gen_cases.training(SIZE)
    result = eq.Model(SIZE.taps).run(case.cycles, case.ops)
    for first, preamble in case.notes["moving"]:
        assert gen_cases.unmoved(result, first, preamble, SIZE) == []
    # mu of 15 for the grouped and absolute-value classes holds them in the R1 burst
    first, preamble = case.notes["training"]
    assert gen_cases.unmoved(result, first, preamble, SIZE) == list(range(SIZE.taps, SIZE.coefs))


# same-ONU refresh in the first word after an early freeze

def first_word_refresh(model):
    case = gen_cases.refresh(SIZE)
    result = model(SIZE.taps).run(case.cycles, case.ops)
    assert not result.warnings
    for first, second in case.notes["refresh"]:
        (freeze, onu, frozen, early), = [entry for entry in result.freezes if first < entry[0] < second]
        assert early and freeze == first + 22 == second - 1
        started = next(shadow for t, _, shadow in result.loads if t == first + 2)
        loaded = next(shadow for t, _, shadow in result.loads if t == second + 2)
        assert loaded == frozen != started
        # the announcement in that first word stays pending for the burst after it
        third = next(burst for burst in result.bursts if burst.first > second)
        assert third.announced and third.onu != onu and case.cycles[second].start


def test_first_word_after_an_early_freeze_takes_the_refreshed_set():
    first_word_refresh(eq.Model)


def test_refresh_check_fails_when_the_first_word_loses_the_refresh():
    with pytest.raises(AssertionError):
        first_word_refresh(gen_cases.RefreshLostToFirstWord)


def test_refresh_case_exposes_a_refresh_lost_to_the_first_word():
    case = gen_cases.refresh(SIZE)
    reference = eq.Model(SIZE.taps).run(case.cycles, case.ops)
    lost = gen_cases.RefreshLostToFirstWord(SIZE.taps).run(case.cycles, case.ops)
    for _, second in case.notes["refresh"]:
        assert reference.outputs[second + eq.LATENCY][1]
        assert reference.outputs[second + eq.LATENCY] != lost.outputs[second + eq.LATENCY]


# wrong models that the new vectors must expose

def test_fault_models_without_a_fault_match_the_model():
    case = gen_cases.pipeline(SIZE)
    reference = gen_cases.signature(eq.Model(SIZE.taps).run(case.cycles, case.ops))
    for model in (gen_cases.gradient_fault("sample", 9, 0, 0), gen_cases.accumulator_fault(99, "no_floor"),
                  gen_cases.load_fault(99, 0, None)):
        assert gen_cases.signature(model(SIZE.taps).run(case.cycles, case.ops)) == reference


@pytest.mark.parametrize("builder, model", [
    (gen_cases.pipeline, gen_cases.accumulator_fault(0, "no_floor")),
    (gen_cases.pipeline, gen_cases.accumulator_fault(SIZE.taps + 1, "sticky_floor")),
    (gen_cases.pipeline, gen_cases.accumulator_fault(SIZE.coefs - 1, "sticky_ceiling")),
    (gen_cases.store, gen_cases.load_fault(0, 0, "zero")),
    (gen_cases.store, gen_cases.load_fault(SIZE.coefs - 1, SIZE.width - 1, "one")),
    (gen_cases.training, gen_cases.gradient_fault("pair", 0, 0, 2)),
    (gen_cases.training, gen_cases.load_fault(0, 0, None, fraction=32)),
])
def test_new_cases_expose_wrong_models(builder, model):
    case = builder(SIZE)
    reference = gen_cases.signature(eq.Model(SIZE.taps).run(case.cycles, case.ops))
    assert gen_cases.signature(model(SIZE.taps).run(case.cycles, case.ops)) != reference
