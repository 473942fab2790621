#!/usr/bin/env python3
import argparse
import dataclasses
import os
import sys

import numpy as np

import chip
import loop
from ca_code import HALF_CHIPS, code_init_for_index
from channel import ChannelSetup
from chip import Case, TimedWrite
from signals import (EPOCH_SAMPLES, INTERMEDIATE, FrontEnd, Satellite, carrier_rate, code_rate,
                     generate, handover)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = "model/make_cases.py"

# LOOP SETTINGS
# Engine gains sit near the shift-only reference. The bounds cover the
# gain difference at the largest discriminator output (2^17) plus rounding.
EPOCH_GAINS = loop.Gains(
    k1_carrier=2304, k2_carrier=36, k1_code=3584, k2_code=14,
    shift_carrier=7, shift_code=6,
    s1_carrier=11, s2_carrier=5, s1_code=12, s2_code=4,
    bound_carrier=576, bound_code=1040,
)

# At N_min the reference integrators run 1024 times the engine's, so the
# check compares the discriminator outputs themselves with the bounds.
WORKLOAD_GAINS = loop.Gains(
    k1_carrier=65536, k2_carrier=1, k1_code=65536, k2_code=1,
    shift_carrier=0, shift_code=0,
    s1_carrier=16, s2_carrier=10, s1_code=16, s2_code=10,
    bound_carrier=24, bound_code=24,
)

WRONG_GAINS = dataclasses.replace(EPOCH_GAINS, k2_carrier=4128, bound_carrier=0)

# Both bounds at 0 and integrator gains far from the reference fail almost every update,
# so every channel reloads about once in three updates.
OVERFLOW_GAINS = dataclasses.replace(WORKLOAD_GAINS, bound_carrier=0, bound_code=0)

# Registers
CONTROL = 0x0001
ERROR_INJECT = 0x0011
MEAS_PERIOD = 0x0012
SCRUB_INTERVAL = 0x0010
AGC_LEVEL = 0x0014
GAIN_CARRIER_2 = 0x0009
SCRUB_ENABLE = 0x4


def channel_base(number):
    return 0x0100 + 16 * number


# SCENARIOS
def random_satellites(rng, front_ends, per_front_end, prns, cn0_range, extreme=()):
    satellites = []
    prns = iter(prns)
    dopplers = iter(extreme)
    for front_end in front_ends:
        for _ in range(per_front_end):
            index = int(rng.integers(0, HALF_CHIPS))
            satellites.append(Satellite(
                prn=next(prns),
                front_end=front_end,
                cn0=float(rng.uniform(*cn0_range)),
                doppler=float(next(dopplers, rng.uniform(-40000.0, 40000.0))),
                doppler_rate=float(rng.choice((-1, 1)) * rng.uniform(10.0, 40.0)),
                code_phase=(index - 1) / 2.0 + float(rng.uniform(-0.03, 0.03)),
                carrier_phase=float(rng.uniform(-0.022, 0.022)),
                data_seed=int(rng.integers(1 << 30)),
            ))
    return satellites


def tracking_channels(satellites, code_epoch=True, length=0, rng=None, first=0):
    setups = []
    for number, satellite in enumerate(satellites, start=first):
        frequency_error = float(rng.uniform(-0.5, 0.5)) if rng is not None else 0.0
        center, code_center, code_init = handover(satellite, frequency_error)
        setups.append(ChannelSetup(number, satellite.front_end, satellite.prn, code_epoch, length,
                                   center, code_center, code_init))
    return setups


def clustered_satellites(rng, count, prns, first_index, spread):
    satellites = random_satellites(rng, range(count), 1, prns, (46.5, 48.5))
    result = []
    for number, satellite in enumerate(satellites):
        index = (first_index + number * spread) % HALF_CHIPS
        result.append(dataclasses.replace(satellite, code_phase=(index - 1) / 2.0 + float(rng.uniform(-0.03, 0.03))))
    return result


def track_case():
    rng = np.random.default_rng(20101)
    extreme = (44300.0, -21000.0, 8000.0, -44750.0, 36000.0, -3000.0, 43900.0, -39000.0)
    prns = (1, 7, 2, 8, 3, 14, 5, 11)
    satellites = random_satellites(rng, range(4), 2, prns, (46.0, 49.0), extreme)
    front_ends = [FrontEnd(1.0, 301 + number) for number in range(4)]
    length = 10 * EPOCH_SAMPLES + 1000
    case = Case("track", length, generate(length, front_ends, satellites), EPOCH_GAINS,
                tracking_channels(satellites, rng=rng))
    return case, satellites


def workload_case():
    rng = np.random.default_rng(20202)
    prns = (4, 9, 17, 22, 6, 12, 20)
    satellites = random_satellites(rng, (1, 1, 1, 2, 2, 3, 3), 1, prns, (55.0, 57.0))
    # Front end 0 runs at a high gain and carries no PRN 1, so channel 0 sees only noise
    # with about three times the discriminator products of the tracking channels.
    absent = [Satellite(31, 0, 48.0, 1200.0, 0.0, 400.0, 0.0, 5), Satellite(26, 0, 48.0, -7300.0, 0.0, 77.0, 0.0, 6)]
    front_ends = [FrontEnd(0.1, 401), FrontEnd(2.0, 402), FrontEnd(2.0, 403), FrontEnd(2.0, 404)]
    length = 4 * EPOCH_SAMPLES - 1000
    noise = ChannelSetup(0, 0, 1, False, chip.MIN_LENGTH, carrier_rate(INTERMEDIATE + 2500.0), code_rate(2500.0),
                         code_init_for_index(515))
    channels = [noise] + tracking_channels(satellites, code_epoch=False, length=chip.MIN_LENGTH, rng=rng, first=1)
    case = Case("workload", length, generate(length, front_ends, satellites + absent), WORKLOAD_GAINS, channels,
                scrub=True, scrub_interval=1, other_writes=[(AGC_LEVEL, 0x60606060)])
    return case, [None] + satellites


def wronggain_case():
    rng = np.random.default_rng(20303)
    satellites = random_satellites(rng, (0, 2), 1, (15, 21), (47.0, 48.0), (-44400.0, 30500.0))
    front_ends = [FrontEnd(1.0, 501 + number) for number in range(4)]
    length = 8 * EPOCH_SAMPLES + 1000
    case = Case("wronggain", length, generate(length, front_ends, satellites), WRONG_GAINS,
                tracking_channels(satellites, rng=rng))
    return case, satellites


def small_case(seed, first_index, spread):
    rng = np.random.default_rng(seed)
    satellites = clustered_satellites(rng, 4, (3, 10, 18, 29), first_index, spread)
    front_ends = [FrontEnd(1.0, seed + number) for number in range(4)]
    return satellites, front_ends, tracking_channels(satellites, rng=rng)


def dump_samples(case):
    result = chip.run(case)
    samples = sorted(dump.sample for log in result.logs for dump in log.dumps)
    return samples


def gap_before(samples, limit):
    for sample in range(limit - chip.WRITE_AFTER - 1, 0, -1):
        if not any(sample - chip.WRITE_BEFORE <= dump <= sample + chip.WRITE_AFTER for dump in samples):
            return sample
    raise ValueError("no gap before %d" % limit)


def upset_case():
    satellites, front_ends, channels = small_case(20404, 1200, 40)
    length = 10 * EPOCH_SAMPLES + 1000
    words = generate(length, front_ends, satellites)
    base = Case("upset", length, words, EPOCH_GAINS, channels)
    dumps = dump_samples(base)
    rounds = [dumps[index:index + 4] for index in range(0, len(dumps) - 3, 4)]

    # damaged round
    for round_index in range(3, 7):
        first = gap_before(dumps, rounds[round_index][0])
        second = gap_before(dumps, rounds[round_index + 1][0])
        expected = [True] * round_index + [False, False, False]
        for wrong in (32 + 2 ** 15, 32 + 2 ** 16, 32 + 3 * 2 ** 14, 32 + 2 ** 14):
            timed = [TimedWrite(first, GAIN_CARRIER_2, wrong & 0x3FFFF),
                     TimedWrite(second, GAIN_CARRIER_2, EPOCH_GAINS.k2_carrier)]
            case = dataclasses.replace(base, timed=timed)
            result = chip.run(case)
            good = True
            for log in result.logs:
                passes = [update.passed for update in log.updates]
                good &= passes[:round_index + 3] == expected and all(passes[round_index + 3:])
                good &= log.updates[round_index + 2].reload
            if good and worst_phase(result, satellites) < 45.0:
                return case, satellites
    raise ValueError("no upset round found")


def scrub_case():
    satellites, front_ends, channels = small_case(20505, 300, 450)
    length = 8 * EPOCH_SAMPLES + 1000
    words = generate(length, front_ends, satellites)
    base = Case("scrub", length, words, EPOCH_GAINS, channels, scrub=True, scrub_interval=1)
    logs = chip.run(base).logs
    dumps = sorted(dump.sample for log in logs for dump in log.dumps)
    single_channel, double_channel = 1, 3
    first = gap_before(dumps, logs[single_channel].dumps[3].sample)
    second = gap_before(dumps, logs[double_channel].dumps[3].sample)
    single = 1 << 31 | (16 * single_channel) << 20 | chip.LOOP_STATE_A << 16 | 23
    double = 1 << 31 | (16 * double_channel) << 20 | chip.GOLDEN_B << 16 | 1 << 14 | 44 << 8 | 9
    timed = [TimedWrite(first, ERROR_INJECT, single), TimedWrite(second, ERROR_INJECT, double)]

    # A single error in loop_state_b lands with the last update of channel 0, so only the
    # scrubber's write-back during the idle time repairs it before the final window reads.
    last_channel = 0
    third = gap_before(dumps, logs[last_channel].dumps[-1].sample)
    late = 1 << 31 | (16 * last_channel) << 20 | chip.LOOP_STATE_B << 16 | 37
    timed.append(TimedWrite(third, ERROR_INJECT, late))
    return dataclasses.replace(base, timed=timed), satellites


def overflow_case():
    rng = np.random.default_rng(20606)
    front_ends = [FrontEnd(1.0, 601 + number) for number in range(4)]
    length = EPOCH_SAMPLES + 4800
    channels = []
    for number in range(chip.NUM_CHANNELS):
        index = int(rng.integers(0, HALF_CHIPS))
        doppler = float(rng.uniform(-5000.0, 5000.0))
        channels.append(ChannelSetup(number, number % 4, 2 + number, False, chip.MIN_LENGTH,
                                     carrier_rate(INTERMEDIATE + doppler), code_rate(doppler),
                                     code_init_for_index(index)))
    case = Case("overflow", length, generate(length, front_ends, []), OVERFLOW_GAINS, channels,
                ordered_events=True)
    return case, []


# TRACKING FIGURES
def worst_phase(result, satellites):
    worst = 0.0
    for log in result.logs:
        satellite = satellites[log.setup.number] if log.setup.number < len(satellites) else None
        if satellite is None:
            continue
        for dump in log.dumps:
            worst = max(worst, abs(phase_error(satellite, dump)))
    return worst


def phase_error(satellite, dump):
    error = float(satellite.carrier(dump.sample + 1)) - dump.replica_phase
    return (((error + 0.25) % 0.5) - 0.25) * 360.0


def code_error(satellite, dump):
    error = float(satellite.code(dump.sample + 1)) - dump.replica_code
    return ((error + 511.5) % 1023.0) - 511.5


def tracking_summary(case, result, satellites):
    lines = []
    for log in result.logs:
        satellite = satellites[log.setup.number] if log.setup.number < len(satellites) else None
        fails = sum(not update.passed for update in log.updates)
        reloads = sum(update.reload for update in log.updates)
        if satellite is None:
            lines.append("  channel %2d  no signal  updates %5d  fails %4d  reloads %3d"
                         % (log.setup.number, len(log.updates), fails, reloads))
            continue
        phases = np.array([phase_error(satellite, dump) for dump in log.dumps])
        codes = np.array([code_error(satellite, dump) for dump in log.dumps])
        lines.append("  channel %2d  PRN %2d  %4.1f dB-Hz  %+8.0f Hz  phase rms %4.1f max %4.1f deg"
                     "  code rms %.3f max %.3f chip  updates %5d  fails %4d  reloads %3d"
                     % (log.setup.number, satellite.prn, satellite.cn0, satellite.doppler,
                        np.sqrt(np.mean(phases ** 2)), np.abs(phases).max(), np.sqrt(np.mean(codes ** 2)),
                        np.abs(codes).max(), len(log.updates), fails, reloads))
    return lines


# FILES
def setup_lines(case):
    lines = ["# generated by %s, case %s" % (GENERATOR, case.name)]
    writes = list(case.gains.registers())
    writes.append((MEAS_PERIOD, case.meas_period))
    if case.scrub:
        writes.append((SCRUB_INTERVAL, case.scrub_interval))
        writes.append((CONTROL, SCRUB_ENABLE))
    writes.extend(case.other_writes)
    lines.extend("%04X %08X" % (address, data) for address, data in writes)

    for setup in case.channels:
        base = channel_base(setup.number)
        lines.append("# channel %d, PRN %d, front end %d" % (setup.number, setup.prn, setup.front_end))
        lines.append("%04X %08X" % (base, setup.control()))
        if not setup.code_epoch:
            lines.append("%04X %08X" % (base + 2, setup.length))
        lines.append("%04X %08X" % (base + 3, setup.center))
        lines.append("%04X %08X" % (base + 4, setup.code_center))
        lines.append("%04X %08X" % (base + 5, setup.code_init))
        lines.append("%04X %08X" % (base + 1, 1))

    for write in sorted(case.timed, key=lambda write: write.sample):
        lines.append("at %d %04X %08X" % (write.sample, write.address, write.data))
    return lines


def expect_lines(case, result):
    lines = ["# generated by %s, case %s" % (GENERATOR, case.name), "length %d" % case.length]
    for number, words in enumerate(result.records, start=1):
        lines.extend("meas %d %d %08X" % (number, word, data) for word, data in sorted(words.items()))
    lines.extend("reg %04X %08X" % (address, data) for address, data in sorted(result.registers.items()))
    for log in result.logs:
        words = chip.memory_words(log)
        lines.extend("mem %d %d %016X" % (macro, address, data) for (macro, address), data in sorted(words.items()))

    # A full log keeps the oldest events and drops the rest.
    if case.ordered_events:
        lines.append("ordered")
        events = chip.logged_order(result)[:chip.EVENT_LOG_WORDS]
    elif len(result.events) > chip.EVENT_LOG_WORDS:
        raise ValueError("case %s overflows the event log without a known order" % case.name)
    else:
        events = sorted(result.events)
    if events:
        lines.extend("event %04X" % value for value in events)
    else:
        lines.append("noevents")
    return lines


def write_case(case, result):
    folder = os.path.join(ROOT, "tests", "cases", case.name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "samples.hex"), "w") as handle:
        handle.write("// generated by %s, case %s\n" % (GENERATOR, case.name))
        handle.write("".join("%04X\n" % word for word in case.words))
    with open(os.path.join(folder, "setup.txt"), "w") as handle:
        handle.write("\n".join(setup_lines(case)) + "\n")
    with open(os.path.join(folder, "expect.txt"), "w") as handle:
        handle.write("\n".join(expect_lines(case, result)) + "\n")


CASES = {
    "track": track_case,
    "workload": workload_case,
    "wronggain": wronggain_case,
    "upset": upset_case,
    "scrub": scrub_case,
    "overflow": overflow_case,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--summary", action="store_true", help="print tracking figures only")
    arguments = parser.parse_args()

    for name in arguments.cases:
        case, satellites = CASES[name]()
        result = chip.run(case)
        if all(setup.code_epoch for setup in case.channels) and not chip.quiet_after_end(case, result):
            raise ValueError("case %s has a dump or a flagged sample just after its end" % name)
        print("%s: %d samples, %d records, %d events, %d updates, %d reloads"
              % (name, case.length, len(result.records), len(result.events), result.registers[0x0020],
                 result.registers[0x0025]))
        print("\n".join(tracking_summary(case, result, satellites)))
        if not arguments.summary:
            write_case(case, result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
