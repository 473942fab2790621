import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ca_code
import chip
import loop
import secded
from channel import Channel, ChannelSetup
from signals import EPOCH_SAMPLES, START_SAMPLE, FrontEnd, Satellite, generate, handover, values

GAINS = loop.Gains(2304, 36, 3584, 14, 7, 6, 11, 5, 12, 4, 576, 1040)


def first_chips_octal(prn):
    chips = ca_code.code_table(prn)[:10]
    return "%o" % int("".join(str(chip) for chip in chips), 2)


def test_first_chips():
    assert first_chips_octal(1) == "1440"
    assert first_chips_octal(2) == "1620"


def check_code(width, rng):
    data = rng.getrandbits(secded.DATA_BITS[width])
    word = secded.encode(data, width)
    assert secded.decode(word, width) == (data, secded.CLEAN)
    for position in range(width):
        assert secded.decode(word ^ 1 << position, width) == (data, secded.CORRECTED)
    for first in range(width):
        for second in range(first + 1, width):
            assert secded.decode(word ^ 1 << first ^ 1 << second, width)[1] == secded.UNCORRECTABLE


def test_secded():
    rng = random.Random(57)
    for _ in range(4):
        check_code(secded.WIDE, rng)
        check_code(secded.NARROW, rng)
    assert secded.encode(0) == 0 and secded.encode(0, secded.NARROW) == 0


def test_reload_on_third_fail():
    gains = loop.Gains(2304, 4128, 3584, 14, 7, 6, 11, 5, 12, 4, 0, 1040)
    state, golden, reference = loop.start_state(1 << 30, 1 << 29)
    dump = (900, 2600, 1700, 40, 300, -20)
    outcomes = []
    for _ in range(6):
        result = loop.update(state, golden, reference, dump, gains, 1 << 30, 1 << 29)
        state, golden, reference = result.state, result.golden, result.reference
        outcomes.append((result.passed, result.reload, state.fails))
    assert outcomes == [(False, False, 1), (False, False, 2), (False, True, 0)] * 2
    assert (result.rate, result.code_rate) == (1 << 30, 1 << 29)


def reference_channel(setup, in_phase, quadrature, start, end):
    g1 = (setup.code_init >> 11) & 0x3FF
    g2 = (setup.code_init >> 21) & 0x3FF
    index = setup.code_init & 0x7FF
    early = prompt = late = ca_code.output(setup.prn, g1, g2)
    phase = code_phase = cycles = epochs = count = 0
    sums = [0] * 6
    dumps = []
    for sample in range(start, end):
        quadrant = phase >> 30
        cosine = 1 if quadrant in (0, 3) else -1
        sine = 1 if quadrant in (0, 1) else -1
        i, q = int(in_phase[sample]), int(quadrature[sample])
        mixed_i, mixed_q = i * cosine + q * sine, q * cosine - i * sine
        taps = [1 - 2 * early, 1 - 2 * prompt, 1 - 2 * late]
        for k in range(3):
            sums[k] += mixed_i * taps[k]
            sums[3 + k] += mixed_q * taps[k]
        count += 1

        phase += setup.center
        cycles += phase >> 32
        phase &= 0xFFFF_FFFF
        code_phase += setup.code_center
        wrapped = False
        if code_phase >> 32:
            code_phase &= 0xFFFF_FFFF
            late, prompt = prompt, early
            index = (index + 1) % ca_code.HALF_CHIPS
            if index % 2 == 0:
                g1, g2 = ca_code.shift_g1(g1), ca_code.shift_g2(g2)
            early = ca_code.output(setup.prn, g1, g2)
            if index == 0:
                epochs += 1
                wrapped = True

        if (setup.code_epoch and wrapped) or (not setup.code_epoch and count == setup.length):
            dumps.append((sample, tuple(sums)))
            sums = [0] * 6
            count = 0
    return dumps, (phase, code_phase, epochs, index, cycles)


def test_channel_matches_sample_loop():
    satellite = Satellite(9, 2, 48.0, -30000.0, 25.0, 1021.7, 0.01, 11)
    length = START_SAMPLE + EPOCH_SAMPLES + 5000
    words = generate(length, [FrontEnd(1.0, seed) for seed in range(4)], [satellite])
    center, code_center, _ = handover(satellite, 3.0)
    in_phase, quadrature = values(words, 2, 0), values(words, 2, 1)
    for code_epoch, init_index in ((True, 2040), (False, 7)):
        init = ca_code.code_init_for_index(init_index)
        setup = ChannelSetup(0, 2, 9, code_epoch, 37, center, code_center, init)
        expected, final = reference_channel(setup, in_phase, quadrature, START_SAMPLE, length)
        channel = Channel(setup, in_phase, quadrature)
        dumps, snapshots, _, _ = channel.run(START_SAMPLE, length, [length - 1],
                                          lambda dump: (setup.center, setup.code_center))
        assert [(dump.sample, dump.accumulators) for dump in dumps] == expected
        snapshot = snapshots[length - 1]
        _, stepped = reference_channel(setup, in_phase, quadrature, START_SAMPLE, length - 1)
        assert (snapshot.phase, snapshot.code_phase, snapshot.epochs, snapshot.index, snapshot.cycles) == stepped


def test_loop_tracks():
    satellite = Satellite(17, 1, 48.0, 21000.0, 0.0, 600.42, 0.03, 3)
    length = START_SAMPLE + 120 * EPOCH_SAMPLES
    words = generate(length, [FrontEnd(1.0, 40 + seed) for seed in range(4)], [satellite])
    center, code_center, init = handover(satellite, 1.0)
    setup = ChannelSetup(0, 1, 17, True, 0, center, code_center, init)
    result = chip.run(chip.Case("clean", length, words, GAINS, [setup]))
    log = result.logs[0]
    assert all(update.passed for update in log.updates)

    final = log.dumps[-20:]
    phase = [float(satellite.carrier(dump.sample + 1)) - dump.replica_phase for dump in final]
    phase = np.degrees(2 * np.pi * ((np.array(phase) + 0.25) % 0.5 - 0.25))
    code = [float(satellite.code(dump.sample + 1)) - dump.replica_code for dump in final]
    assert np.abs(phase).max() < 10.0
    assert np.abs(code).max() < 0.05


def test_memory_words():
    satellite = Satellite(5, 3, 48.0, 1500.0, 0.0, 300.2, 0.0, 7)
    length = START_SAMPLE + 3 * EPOCH_SAMPLES // 2
    words = generate(length, [FrontEnd(1.0, 70 + seed) for seed in range(4)], [satellite])
    center, code_center, init = handover(satellite, 2.0)
    setup = ChannelSetup(2, 3, 5, False, 1000, center, code_center, init)
    log = chip.run(chip.Case("memory", length, words, GAINS, [setup])).logs[0]
    stored = chip.memory_words(log)
    state = log.memory["state"]

    # state words decode to the final state
    rate, status = secded.decode(stored[(chip.LOOP_STATE_A, 32)])
    assert status == secded.CLEAN and rate == state.rate | state.fails << 32
    code, _ = secded.decode(stored[(chip.LOOP_STATE_B, 32)])
    assert code & 0xFFFF_FFFF == state.code_rate
    assert loop.signed(code >> 32, 25) == state.code_integrator
    reference, status = secded.decode(stored[(chip.REF_STATE, 33)], secded.NARROW)
    assert status == secded.CLEAN and loop.signed(reference, 25) == log.memory["reference"].code_integrator

    # dump words carry the count of dumps and even parity
    assert len(log.dumps) == (length - START_SAMPLE) // 1000
    for offset, accumulators in ((0, log.dumps[-1].accumulators[:3]), (1, log.dumps[-1].accumulators[3:])):
        word = stored[(chip.DUMP_MEM, 32 + offset)]
        assert secded.parity(word) == 0 and (word >> 54) & 0x3F == len(log.dumps) & 0x3F
        assert [loop.signed(word >> shift, 18) for shift in (36, 18, 0)] == list(accumulators)


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print("PASS", name)
            except AssertionError as error:
                failures += 1
                print("FAIL", name, error)
    sys.exit(1 if failures else 0)
