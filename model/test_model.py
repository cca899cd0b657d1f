import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from galangal_model import (  # noqa: E402
    BEAM_LATENCY,
    BLOCK_LENGTH_ADDR,
    BYPASSED_UPDATES_ADDR,
    CONTROL_ADDR,
    COUNTER_MAX,
    SHORT_BURSTS_ADDR,
    THRESHOLD_ADDR,
    UPDATE_DROPS_ADDR,
    GalangalBlock,
    alpha_component,
    beam_sample,
    engine_update,
    normalize,
    null_response,
    round_shift,
    signed,
    unpack_weight,
    weight_shift,
)

ROTATIONS = [(1, 0), (0, 1), (-1, 0), (0, -1)]


def rounding_bound(shift):
    return 6 * (1 << shift)


def random_weights(rng):
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(8)]


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def interferer_snapshot(signature, rotation):
    return [multiply(element, rotation) for element in signature] + [rotation]


def run_burst(block, channel, snapshot, length=16, sync=0):
    outputs = []
    for index in range(length):
        outputs.append(block.step(1, snapshot(index), channel, sync if index == 0 else 0))
    return outputs


def flush(block, cycles=BEAM_LATENCY):
    return [block.step() for _ in range(cycles)]


def valid_beams(outputs):
    return [ports.beam for ports in outputs if ports.beam.valid]


def loaded_block(channels, rng, block_length=1):
    block = GalangalBlock()
    nominal = {}
    for channel in channels:
        nominal[channel] = random_weights(rng)
        block.load_nominal(channel, nominal[channel])
    block.write(BLOCK_LENGTH_ADDR, block_length)
    block.write(CONTROL_ADDR, 1)
    return block, nominal


PROBE = [(element - 4, 3 - (element * 3) % 8) for element in range(8)] + [(0, 0)]


def constant_snapshot(value=(1, 1)):
    return lambda index: [value] * 8 + [(1, 0)]


# engine: null depth

def test_one_burst_block_reaches_null():
    rng = random.Random(1)
    for _ in range(300):
        sums = [(rng.randint(-128, 112), rng.randint(-128, 112)) for _ in range(8)]
        if not any(part for element in sums for part in element):
            continue
        weights = random_weights(rng)
        result = engine_update(sums, 16, weights, 16)
        assert not result.bypass
        assert null_response(result.weights, result.shift, sums) <= rounding_bound(result.shift)


def test_long_block_reaches_null():
    rng = random.Random(2)
    bursts = 65535
    for _ in range(100):
        signature = [(rng.randint(-7, 7), rng.randint(-7, 7)) for _ in range(8)]
        if not any(part for element in signature for part in element):
            continue
        sums = [(re * 16 * bursts + rng.randint(-999, 999), im * 16 * bursts + rng.randint(-999, 999))
                for re, im in signature]
        assert all(abs(part) < 1 << 27 for element in sums for part in element)
        weights = random_weights(rng)
        result = engine_update(sums, 16 * bursts, weights, 0)
        assert null_response(result.weights, result.shift, sums) <= rounding_bound(result.shift)


def test_small_signature_reaches_null():
    rng = random.Random(3)
    cases = [[(1, 0)] + [(0, 0)] * 7, [(1, 0), (0, -1)] + [(0, 0)] * 6]
    cases += [[(rng.randint(-2, 2), rng.randint(-2, 2)) for _ in range(8)] for _ in range(200)]
    for sums in cases:
        if not any(part for element in sums for part in element):
            continue
        weights = random_weights(rng)
        result = engine_update(sums, 16, weights, 0)
        assert null_response(result.weights, result.shift, sums) <= rounding_bound(result.shift)


def test_full_scale_weights_use_common_shift():
    sums = [(16384, 0)] * 7 + [(-16384, 0)]
    weights = [(2047, 2047)] * 8
    result = engine_update(sums, 1, weights, 0)
    assert result.shift == 1
    assert result.weights == [(256, 256)] * 7 + [(1791, 1791)]
    # saturating the eighth weight alone would leave 1537 per part
    assert null_response(result.weights, result.shift, sums) <= rounding_bound(result.shift)


def test_pure_interferer_null_after_one_block():
    rng = random.Random(4)
    channels = [3, 7, 9]
    block, nominal = loaded_block(channels, rng, block_length=1)
    signature = [(rng.randint(-7, 7), rng.randint(-7, 7)) for _ in range(8)]
    outputs = []
    largest_nominal = 0
    for _ in range(10):
        for channel in channels:
            rotations = [rng.choice(ROTATIONS) for _ in range(16)]
            snapshots = [interferer_snapshot(signature, rotation) for rotation in rotations]
            outputs += run_burst(block, channel, lambda index: snapshots[index])
            for snapshot in snapshots:
                largest_nominal = max(largest_nominal, abs(complex(*beam_sample(nominal[channel], 0, snapshot))))
    probe = [(rng.randint(-8, 7), rng.randint(-8, 7)) for _ in range(8)] + [(0, 0)]
    outputs += run_burst(block, 3, lambda index: probe)
    outputs += flush(block)
    beams = valid_beams(outputs)
    assert len(block.dumps) == 28
    assert largest_nominal > 1000
    for beam in beams[-64:-16]:
        assert all(abs(complex(*value)) <= 32 for value in beam.candidates)
    for beam in beams[-16:]:
        assert all(abs(complex(*value)) > 100 for value in beam.candidates)


# engine: number formats

def test_normalization_both_ways():
    for largest in [1, 3, 100, 16383, 16384, 32767, 32768, 1 << 20, (1 << 27) - 1]:
        for sign in (1, -1):
            sums = [(sign * largest, 0), (0, largest // 3)] + [(1, -1)] * 6
            normalized, shift = normalize(sums)
            top = max(max(abs(re), abs(im)) for re, im in normalized)
            assert (1 << 14) <= top <= (1 << 15)
            if shift >= 0:
                assert [(re >> shift, im >> shift) for re, im in normalized] == sums
    assert normalize([(1, 0)] + [(0, 0)] * 7) == ([(16384, 0)] + [(0, 0)] * 7, 14)
    assert normalize([(-(1 << 20) + 1, 0)] + [(0, 0)] * 7)[0][0] == (-32768, 0)


def test_threshold_boundary():
    sums = [(100, -20)] + [(5, 7)] * 7
    weights = [(1000, -500)] * 8
    below = engine_update(sums, 63, weights, 64)
    assert below.bypass and below.weights == weights and below.shift == 0
    at = engine_update(sums, 64, weights, 64)
    assert not at.bypass and at.weights != weights


def test_all_zero_sums_bypass():
    weights = [(2047, -2048)] * 8
    result = engine_update([(0, 0)] * 8, 1 << 20, weights, 0)
    assert result.bypass and result.weights == weights and result.shift == 0


def test_alpha_rounds_half_away_from_zero():
    n = 1 << 18
    assert alpha_component(5, n) == 3
    assert alpha_component(-5, n) == -3
    assert alpha_component(1, n) == 1
    assert alpha_component(-1, n) == -1
    assert alpha_component(3, 1 << 19) == 1
    assert alpha_component(-3, 1 << 19) == -1
    assert alpha_component(-7, 3 << 18) == -1
    # c = 2^14 (1 + j) on every element gives alpha_re = sum(W_re + W_im) / 2
    sums = [(64, 64)] * 8
    for total, expected in [(5, 3), (-5, -3), (3, 2), (-3, -2)]:
        weights = [(total, 0)] + [(0, 0)] * 7
        assert engine_update(sums, 16, weights, 0).alpha[0] == expected


def test_weight_shift_boundaries():
    assert weight_shift([(2047, -2048)] + [(0, 0)] * 7)[1] == 0
    assert weight_shift([(2048, 0)] + [(0, 0)] * 7)[1] == 1
    assert weight_shift([(4094, -4097)] + [(0, 0)] * 7) == ([(2047, -2048)] + [(0, 0)] * 7, 1)
    assert weight_shift([(4095, 0)] + [(0, 0)] * 7)[1] == 2
    assert weight_shift([(0, -4098)] + [(0, 0)] * 7)[1] == 2
    assert weight_shift([(8189, -8194)] + [(3, -3)] * 7) == ([(2047, -2048)] + [(1, -1)] * 7, 2)
    assert round_shift(-3, 1) == -1
    assert round_shift(-6, 2) == -1
    assert round_shift(6, 2) == 2


def test_saturation():
    full = [(-2048, -2048)] * 8
    assert beam_sample(full, 2, [(-8, -8)] * 8 + [(0, 0)]) == (32767, 0)
    assert beam_sample(full, 2, [(7, 7)] * 8 + [(0, 0)]) == (-32768, 0)
    assert beam_sample(full, 0, [(1, 1)] * 8 + [(0, 0)]) == (-8192, 0)
    assert beam_sample([(-2048, 2047)] * 8, 2, [(7, 7)] * 8 + [(0, 0)]) == (-56, -32768)
    assert beam_sample([(1, 0)] * 8, 0, [(1, 0)] * 2 + [(0, 0)] * 7) == (1, 0)
    assert beam_sample([(1, 0)] * 8, 0, [(-1, 0)] * 2 + [(0, 0)] * 7) == (0, 0)
    assert weight_shift([(9000, -9000)] + [(0, 0)] * 7) == ([(2047, -2048)] + [(0, 0)] * 7, 2)


# block rules

def test_late_channel_dumps_in_later_round():
    rng = random.Random(5)
    block, _ = loaded_block([1, 2, 3], rng, block_length=2)
    for _ in range(3):
        for channel in [1, 3, 1, 2, 3]:
            run_burst(block, channel, constant_snapshot())
    dumped = [dump.channel for dump in block.dumps]
    assert dumped.count(2) == 2
    assert dumped.count(1) == 2 and dumped.count(3) == 2


def test_block_length_counts_rounds():
    rng = random.Random(6)
    block, _ = loaded_block([0, 4], rng, block_length=3)
    starts = []
    for round_index in range(12):
        for channel in [0, 4]:
            before = block.block_count
            run_burst(block, channel, constant_snapshot())
            if block.block_count != before:
                starts.append(round_index)
        if round_index == 7:
            block.write(BLOCK_LENGTH_ADDR, 1)
    assert starts == [0, 3, 6, 8, 9, 10, 11]

    block.write(BLOCK_LENGTH_ADDR, 100)
    run_burst(block, 0, constant_snapshot())
    before = block.block_count
    run_burst(block, 4, constant_snapshot())
    assert block.block_count == before
    run_burst(block, 6, constant_snapshot(), sync=1)
    assert block.block_count == before + 1


def test_short_burst_not_integrated():
    rng = random.Random(7)
    block, _ = loaded_block([2, 5], rng, block_length=1)
    run_burst(block, 2, constant_snapshot((3, 0)))
    run_burst(block, 5, constant_snapshot((3, 0)), length=7)
    run_burst(block, 2, constant_snapshot((3, 0)))
    assert block.read(SHORT_BURSTS_ADDR) == 1
    assert not block.mem_valid[5]
    assert block.stored_sums[2] == [(48, 0)] * 8
    assert [dump.channel for dump in block.dumps] == [2]


def test_weights_loaded_sampled_at_dump():
    rng = random.Random(8)
    block, _ = loaded_block([6], rng, block_length=1)
    block.write(CONTROL_ADDR, 0)
    outputs = []
    for _ in range(12):
        outputs += run_burst(block, 6, constant_snapshot((2, -1)))
    assert len(block.dumps) == 11 and not block.updates
    assert all(beam.candidates == ((0, 0),) for beam in valid_beams(outputs + flush(block)))

    block.write(CONTROL_ADDR, 1)
    for _ in range(12):
        run_burst(block, 6, constant_snapshot((2, -1)))
    assert len(block.updates) == 12
    outputs = run_burst(block, 6, lambda index: PROBE) + flush(block)
    assert all(value != (0, 0) for value in valid_beams(outputs)[0].candidates)


def test_one_snapshot_burst_is_preempted():
    rng = random.Random(9)
    block, _ = loaded_block([1, 2, 3], rng, block_length=1)
    for _ in range(14):
        for channel in [1, 2, 3]:
            run_burst(block, channel, constant_snapshot((5, 2)))
    outputs = run_burst(block, 1, lambda index: PROBE, length=1)
    outputs += run_burst(block, 2, lambda index: PROBE, length=1)
    outputs += [block.step()]
    outputs += run_burst(block, 3, lambda index: PROBE, length=1)
    outputs += flush(block)
    first, second, third = valid_beams(outputs)[-3:]
    assert first.candidates == ((0, 0),) * len(first.candidates)
    assert all(value != (0, 0) for value in second.candidates)
    assert all(value != (0, 0) for value in third.candidates)


def test_new_weights_window():
    rng = random.Random(10)
    block, nominal = loaded_block([8], rng, block_length=1)
    snapshot = constant_snapshot((4, -3))
    run_burst(block, 8, snapshot)
    run_burst(block, 8, snapshot)
    flush(block)
    burst_end = block.dumps[0].cycle
    new = engine_update(block.dumps[0].sums, block.dumps[0].power, nominal[8], 0)
    expected_new = beam_sample(new.weights, new.shift, snapshot(0))
    windows = {}
    while block.cycle < burst_end + 200:
        start = block.cycle
        beams = valid_beams(run_burst(block, 8, snapshot) + flush(block))
        windows[start - burst_end] = beams[0].candidates
    for offset, candidates in windows.items():
        if offset < 128:
            assert candidates[0] == (0, 0) and expected_new in candidates
        else:
            assert candidates[0] == expected_new


def test_update_dropped_when_buffer_full():
    rng = random.Random(11)
    block, _ = loaded_block([1, 2], rng, block_length=1)
    for channel in [1, 2, 1, 2]:
        run_burst(block, channel, constant_snapshot())
    for index in range(120):
        block.step(1, constant_snapshot()(0), 1 + index % 2, 0)
    assert block.read(UPDATE_DROPS_ADDR) == 1
    flush(block, 10)
    assert [update.dropped for update in block.updates] == [False, True]
    assert block.updates[0].written is not None


def test_latencies():
    block = GalangalBlock()
    outputs = [block.step(1, constant_snapshot((1, 0))(0), 9, 1, thru_in=0x1234)]
    outputs += [block.step(thru_in=index) for index in range(10)]
    assert [ports.beam.valid for ports in outputs].index(1) == 7
    assert outputs[7].beam.channel == 9 and outputs[7].beam.sync == 1
    assert [ports.thru_out for ports in outputs][:5] == [0, 0, 0, 0x1234, 0]


def test_core_reset_clears_block_state():
    rng = random.Random(12)
    block, nominal = loaded_block([4], rng, block_length=1)
    block.write(THRESHOLD_ADDR, 5)
    run_burst(block, 4, constant_snapshot())
    run_burst(block, 4, constant_snapshot())
    assert len(block.dumps) == 1
    block.reset()
    assert (block.read(THRESHOLD_ADDR), block.read(BLOCK_LENGTH_ADDR), block.read(CONTROL_ADDR)) == (0, 16, 0)
    assert block.nominal[4] == nominal[4]
    block.write(CONTROL_ADDR, 1)
    block.write(BLOCK_LENGTH_ADDR, 1)
    run_burst(block, 4, constant_snapshot())
    assert not block.dumps
    run_burst(block, 4, constant_snapshot())
    assert len(block.dumps) == 1


# status counters, release 1.3

COUNTERS = (SHORT_BURSTS_ADDR, UPDATE_DROPS_ADDR, BYPASSED_UPDATES_ADDR)


def one_snapshot_bursts(block, count):
    """Channels 0 and 1 in turn, each snapshot a burst that ends the one before."""
    for _ in range(count):
        block.step(1, constant_snapshot()(0), 1 if block.previous_channel == 0 else 0, 0)


def dropping_block(release="1.3"):
    """Channels 1 and 2 dump twice each, and their updates find the write buffer blocked."""
    rng = random.Random(13)
    block = GalangalBlock(release=release)
    for channel in (1, 2):
        block.load_nominal(channel, random_weights(rng))
    block.write(BLOCK_LENGTH_ADDR, 1)
    block.write(CONTROL_ADDR, 1)
    for channel in [1, 2, 1, 2]:
        run_burst(block, channel, constant_snapshot())
    return block


def step_until_drop(block):
    drops = block.update_drops
    for index in range(200):
        if block.update_drops != drops:
            return
        block.step(1, constant_snapshot()(0), 1 + index % 2, 0)
    raise AssertionError("no dropped update")


def check_clear_on_read(block):
    one_snapshot_bursts(block, 4)
    assert block.read(SHORT_BURSTS_ADDR) == 3
    assert block.read(SHORT_BURSTS_ADDR) == 0
    one_snapshot_bursts(block, 2)
    assert block.read(SHORT_BURSTS_ADDR) == 2


def test_counters_clear_on_read():
    check_clear_on_read(GalangalBlock())

    block = dropping_block()
    step_until_drop(block)
    assert block.read(UPDATE_DROPS_ADDR) == 1
    assert block.read(UPDATE_DROPS_ADDR) == 0


def test_release_1_2_counters_hold():
    with pytest.raises(AssertionError):
        check_clear_on_read(GalangalBlock(release="1.2"))
    block = GalangalBlock(release="1.2")
    one_snapshot_bursts(block, 4)
    assert [block.read(SHORT_BURSTS_ADDR) for _ in range(2)] == [3, 3]
    block.write(THRESHOLD_ADDR, 0xFFFFFFFF)
    block.write(BLOCK_LENGTH_ADDR, 1)
    run_burst(block, 3, constant_snapshot())
    run_burst(block, 3, constant_snapshot())
    assert block.dumps[-1].result.bypass
    assert block.read(BYPASSED_UPDATES_ADDR) == 0
    with pytest.raises(ValueError):
        GalangalBlock(release="1.1")


def blocked_step(block):
    block.step(1, constant_snapshot()(0), 1 + block.cycle % 2, 0)


def drop_cycle():
    block = dropping_block()
    while block.update_drops == 0:
        cycle = block.cycle
        blocked_step(block)
        assert block.cycle < 1000
    return cycle


def test_event_in_read_cycle_stays_counted():
    # short burst: the next burst's first snapshot comes in the read's cycle
    block = GalangalBlock()
    one_snapshot_bursts(block, 3)
    assert block.read(SHORT_BURSTS_ADDR) == 2
    one_snapshot_bursts(block, 1)
    assert block.short_bursts == 1
    assert block.read(SHORT_BURSTS_ADDR) == 1

    # dropped update: the read lands in the cycle of the drop, or one cycle later
    cycle = drop_cycle()
    for offset, first, second in [(0, 0, 1), (1, 1, 0)]:
        block = dropping_block()
        while block.cycle < cycle + offset:
            blocked_step(block)
        assert block.read(UPDATE_DROPS_ADDR) == first
        blocked_step(block)
        assert block.read(UPDATE_DROPS_ADDR) == second

    # bypassed dump: the read lands in the cycle of the dump
    block = GalangalBlock()
    block.write(THRESHOLD_ADDR, 0xFFFFFFFF)
    block.write(BLOCK_LENGTH_ADDR, 1)
    run_burst(block, 4, constant_snapshot())
    run_burst(block, 4, constant_snapshot(), length=15)
    assert block.read(BYPASSED_UPDATES_ADDR) == 0
    run_burst(block, 4, constant_snapshot(), length=1)
    assert len(block.dumps) == 1
    assert block.read(BYPASSED_UPDATES_ADDR) == 1


def test_counters_saturate():
    block = GalangalBlock()
    one_snapshot_bursts(block, COUNTER_MAX + 3)
    assert block.read(SHORT_BURSTS_ADDR) == COUNTER_MAX
    assert block.read(SHORT_BURSTS_ADDR) == 0

    # a saturated count read in the cycle of an event
    one_snapshot_bursts(block, COUNTER_MAX + 2)
    assert block.short_bursts == COUNTER_MAX
    assert block.read(SHORT_BURSTS_ADDR) == COUNTER_MAX
    one_snapshot_bursts(block, 1)
    assert block.read(SHORT_BURSTS_ADDR) == 1

    # the other two counters are preset near the top, as reaching it takes a million cycles
    block = dropping_block()
    block.update_drops = COUNTER_MAX - 1
    step_until_drop(block)
    assert block.update_drops == COUNTER_MAX
    block = GalangalBlock()
    block.write(THRESHOLD_ADDR, 0xFFFFFFFF)
    block.write(BLOCK_LENGTH_ADDR, 1)
    block.bypassed_updates = COUNTER_MAX - 1
    for _ in range(4):
        run_burst(block, 4, constant_snapshot())
    assert len(block.dumps) == 3
    assert block.read(BYPASSED_UPDATES_ADDR) == COUNTER_MAX
    assert block.read(BYPASSED_UPDATES_ADDR) == 0


def test_bypassed_dumps_counted():
    rng = random.Random(14)
    block, _ = loaded_block([2, 3, 4], rng, block_length=1)
    block.write(THRESHOLD_ADDR, 100)
    for loaded in (1, 0, 1):
        block.write(CONTROL_ADDR, loaded)
        for _ in range(3):
            # channel 2 under the threshold, 3 over it, 4 with no reference and so all sums zero
            run_burst(block, 2, constant_snapshot((1, 1)))
            run_burst(block, 3, lambda index: [(1, 1)] * 8 + [(3, 0)])
            run_burst(block, 4, lambda index: [(5, -5)] * 8 + [(0, 0)])
    outcomes = {(dump.channel, dump.loaded, dump.result.bypass) for dump in block.dumps}
    assert outcomes == {(channel, loaded, channel != 3) for channel in (2, 3, 4) for loaded in (False, True)}
    expected = sum(dump.result.bypass for dump in block.dumps)
    assert block.read(BYPASSED_UPDATES_ADDR) == expected == 16
    assert block.read(BYPASSED_UPDATES_ADDR) == 0


def test_counter_writes_ignored_and_resets():
    block = dropping_block()
    step_until_drop(block)
    block.write(THRESHOLD_ADDR, 0xFFFFFFFF)
    for _ in range(2):
        run_burst(block, 1, constant_snapshot())
    one_snapshot_bursts(block, 3)
    values = (block.short_bursts, block.update_drops, block.bypassed_updates)
    assert all(values)
    for address in COUNTERS:
        block.write(address, 0)
        block.write(address, 0x1234)
    block.ring_reset()
    assert (block.short_bursts, block.update_drops, block.bypassed_updates) == values
    block.reset()
    assert [block.read(address) for address in COUNTERS] == [0, 0, 0]


def test_engine_vectors_match_model():
    path = Path(__file__).resolve().parent.parent / "tests" / "cases" / "engine_vectors.hex"
    words = [int(line, 16) for line in path.read_text().split()]
    count = words[0]
    assert len(words) == 1 + 27 * count and 20 <= count <= 512
    for index in range(count):
        vector = words[1 + 27 * index:1 + 27 * (index + 1)]
        sums = [(signed(word >> 32, 32), signed(word, 32)) for word in vector[0:8]]
        power = vector[8]
        weights = [unpack_weight(word) for word in vector[9:17]]
        threshold = vector[17]
        expected = [unpack_weight(word) for word in vector[18:26]]
        bursts = power // 16
        assert power == 16 * bursts and 1 <= bursts <= 64
        assert all(-128 * bursts <= part <= 112 * bursts for element in sums for part in element)
        result = engine_update(sums, power, weights, threshold)
        assert (result.weights, result.shift) == (expected, vector[26])


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
