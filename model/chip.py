from dataclasses import dataclass, field, replace

import numpy as np

import loop
from channel import Channel, Snapshot
from secded import NARROW, encode, parity
from signals import EPOCH_SAMPLES, FRONT_ENDS, START_SAMPLE, values

NUM_CHANNELS = 8
MIN_LENGTH = -(-24 * NUM_CHANNELS * 1000 // 8146)   # N_min
CYCLES_PER_SAMPLE = 133.333e6 / 16.368e6
SCRUBBED_MACROS = 5
WRITE_BEFORE = 40        # no dump this many samples before a timed write
WRITE_AFTER = 400        # nor this many after it
IDLE_SAMPLES = 327       # 20 us after the last sample

# Event types
RELOAD = 1
CORRECTED = 2
UNCORRECTABLE = 3

# Memory window numbers
LOOP_STATE_A, LOOP_STATE_B, GOLDEN_A, GOLDEN_B, DUMP_MEM, REF_STATE = range(6)
EVENT_LOG_WORDS = 256
SEQUENCE_MASK = 0x3F     # dump sequence number, bits 59:54 of a dump word
INTEGRATOR_MASK = (1 << 25) - 1
READ_ORDER = ((LOOP_STATE_A, 0), (LOOP_STATE_A, 1), (LOOP_STATE_B, 0), (GOLDEN_A, 0), (GOLDEN_A, 1),
              (GOLDEN_B, 0), (REF_STATE, 0), (REF_STATE, 1))


def event(kind, source, low=0):
    payload = kind << 12 | (source & 0xF) << 8 | (low & 0xFF)
    return payload | parity(payload) << 15


def measurement_word(payload):
    payload &= 0x7FFF_FFFF
    return payload | parity(payload) << 31


def record_words(snapshot):
    return [
        measurement_word(snapshot.phase >> 1),
        measurement_word(snapshot.code_phase >> 1),
        measurement_word((snapshot.epochs & 0xFFFFF) << 11 | snapshot.index),
        measurement_word(snapshot.cycles),
    ]


@dataclass(frozen=True)
class TimedWrite:
    sample: int
    address: int
    data: int


@dataclass
class Case:
    name: str
    length: int
    words: np.ndarray
    gains: loop.Gains
    channels: list
    meas_period: int = 1
    scrub: bool = False
    scrub_interval: int = 0x100
    timed: list = field(default_factory=list)
    other_writes: list = field(default_factory=list)
    ordered_events: bool = False


@dataclass
class ChannelLog:
    setup: object
    dumps: list
    updates: list
    rates: tuple
    upcoming: int            # last sample of the integration cut by the end of the case
    memory: dict = None      # state, golden and reference after the last update
    bad_words: dict = None   # injected errors still stored after the idle time


@dataclass
class Result:
    records: list
    events: list
    registers: dict
    logs: list


@dataclass
class Injection:
    armed: int               # sample of the ERROR_INJECT write
    macro: int
    address: int
    double: bool
    landed: int = None       # dump sample of the update that wrote the word


class Scrubber:
    def __init__(self, enabled, interval):
        self.enabled = enabled
        self.pass_samples = SCRUBBED_MACROS * 256 * max(interval, 1) / CYCLES_PER_SAMPLE
        self.last_double = None

    def reaches(self, landed, sample):
        if not self.enabled:
            return False
        if sample - landed <= 2 * self.pass_samples + 50:
            raise ValueError("scrubber and update race for the error written at sample %d" % landed)
        return True


def scrub_words(scrubber, setup, bad_words, sample, events, counters):
    for word, (kind, landed) in list(bad_words.items()):
        if not scrubber.reaches(landed, sample):
            continue
        address = 16 * setup.number + word[1]
        if kind == "single":
            events.append(event(CORRECTED, word[0], address))
            del bad_words[word]
        else:
            if scrubber.last_double != address:
                events.append(event(UNCORRECTABLE, word[0], address))
                scrubber.last_double = address
            counters["fault"] |= 1


def gains_at(case, sample):
    gains = case.gains
    for write in sorted(case.timed, key=lambda write: write.sample):
        if 0x0008 <= write.address <= 0x000F and sample > write.sample + WRITE_AFTER:
            gains = gains.with_register(write.address, write.data)
    return gains


def injections_of(case):
    result = []
    for write in sorted(case.timed, key=lambda write: write.sample):
        if write.address == 0x0011 and write.data >> 31:
            macro = (write.data >> 16) & 0xF
            if macro == DUMP_MEM or macro > REF_STATE:
                raise ValueError("injection into macro %d is not modelled" % macro)
            result.append(Injection(write.sample, macro, (write.data >> 20) & 0xFF, bool(write.data >> 14 & 1)))
    return result


def run(case):
    flagged = list(range(0, case.length, EPOCH_SAMPLES))
    measured = [sample for count, sample in enumerate(flagged, start=1)
                if sample >= START_SAMPLE and case.meas_period and count % case.meas_period == 0]
    injections = injections_of(case)
    scrubber = Scrubber(case.scrub, case.scrub_interval)
    events = []
    counters = {"updates": 0, "reloads": 0, "fault": 0}
    logs = []

    # CHANNELS
    snapshots = {}
    for setup in case.channels:
        in_phase = values(case.words, setup.front_end, 0)
        quadrature = values(case.words, setup.front_end, 1)
        channel = Channel(setup, in_phase, quadrature)
        state, golden, reference = loop.start_state(setup.center, setup.code_center)
        memory = {"state": state, "golden": golden, "reference": reference}
        updates = []
        bad_words = {}

        def on_dump(dump, setup=setup, memory=memory, updates=updates, bad_words=bad_words):
            gains = gains_at(case, dump.sample)
            scrub_words(scrubber, setup, bad_words, dump.sample, events, counters)
            doubles = set()
            for word in READ_ORDER:
                if word in bad_words:
                    kind, _ = bad_words.pop(word)
                    events.append(event(UNCORRECTABLE if kind == "double" else CORRECTED, word[0],
                                        16 * setup.number + word[1]))
                    if kind == "double":
                        doubles.add(word[0])
                        counters["fault"] |= 1

            result = loop.update(memory["state"], memory["golden"], memory["reference"], dump.accumulators,
                                 gains, setup.center, setup.code_center)
            if doubles & {LOOP_STATE_A, LOOP_STATE_B, REF_STATE}:
                golden = memory["golden"]
                result = replace(result, state=loop.LoopState(golden.rate, golden.integrator, golden.code_rate,
                                                              golden.code_integrator, 0),
                                 golden=golden, reference=loop.Reference(golden.integrator, golden.code_integrator),
                                 rate=golden.rate, code_rate=golden.code_rate, passed=False, reload=True)
            elif doubles & {GOLDEN_A, GOLDEN_B}:
                if result.reload:
                    raise ValueError("reload from a damaged golden copy is not modelled")
                state = result.state
                result = replace(result, golden=loop.Golden(state.rate, state.integrator, state.code_rate,
                                                            state.code_integrator))

            memory.update(state=result.state, golden=result.golden, reference=result.reference)
            counters["updates"] += 1
            if result.reload:
                counters["reloads"] += 1
                events.append(event(RELOAD, setup.number))
            updates.append(result)

            for injection in injections:
                if injection.landed is None and injection.address >> 4 == setup.number \
                        and dump.sample > injection.armed + WRITE_AFTER:
                    injection.landed = dump.sample
                    kind = "double" if injection.double else "single"
                    bad_words[(injection.macro, injection.address & 0xF)] = (kind, dump.sample)
            return result.rate, result.code_rate

        dumps, channel_snapshots, rates, upcoming = channel.run(START_SAMPLE, case.length, measured, on_dump)
        snapshots[setup.number] = channel_snapshots
        scrub_words(scrubber, setup, bad_words, case.length + IDLE_SAMPLES, events, counters)
        logs.append(ChannelLog(setup, dumps, updates, rates, upcoming, dict(memory), dict(bad_words)))

    check_timed_writes(case, logs, injections)

    # MEASUREMENTS
    records = []
    for count, sample in enumerate(measured, start=1):
        words = {}
        for number in range(NUM_CHANNELS):
            snapshot = snapshots.get(number, {}).get(sample, Snapshot())
            for offset, word in enumerate(record_words(snapshot)):
                words[4 * number + offset] = word
        words[255] = measurement_word(count & 0xFF_FFFF)
        records.append(words)

    # REGISTERS
    registers = {
        0x0005: counters["fault"],
        0x0013: (len(records) & 1) | len(records) << 8,
        0x0017: min(len(events), EVENT_LOG_WORDS) | max(len(events) - EVENT_LOG_WORDS, 0) << 16,
        0x0019: len(flagged),
        0x0020: counters["updates"],
        0x0023: 0,
        0x0024: 0,
        0x0025: counters["reloads"],
    }
    registers.update(magnitude_counts(case, flagged))
    for log in logs:
        base = 0x0100 + 16 * log.setup.number
        registers[base + 6] = log.rates[0]
        registers[base + 7] = log.rates[1]
        registers[base + 8] = 1

    return Result(records, events, registers, logs)


def dump_word(sequence, accumulators):
    payload = (sequence & SEQUENCE_MASK) << 54
    for offset, value in enumerate(accumulators):
        payload |= (value & 0x3FFFF) << (36 - 18 * offset)
    return payload | parity(payload) << 63


def memory_words(log):
    if log.bad_words:
        raise ValueError("channel %d ends with an uncorrected injected error" % log.setup.number)
    state, golden, reference = log.memory["state"], log.memory["golden"], log.memory["reference"]
    base = 16 * log.setup.number
    words = {
        (LOOP_STATE_A, base): encode(state.rate | state.fails << 32),
        (LOOP_STATE_A, base + 1): encode(state.integrator & INTEGRATOR_MASK),
        (LOOP_STATE_B, base): encode(state.code_rate | (state.code_integrator & INTEGRATOR_MASK) << 32),
        (GOLDEN_A, base): encode(golden.rate),
        (GOLDEN_A, base + 1): encode(golden.integrator & INTEGRATOR_MASK),
        (GOLDEN_B, base): encode(golden.code_rate | (golden.code_integrator & INTEGRATOR_MASK) << 32),
        (REF_STATE, base): encode(reference.integrator & INTEGRATOR_MASK, NARROW),
        (REF_STATE, base + 1): encode(reference.code_integrator & INTEGRATOR_MASK, NARROW),
        (DUMP_MEM, base): 0,
        (DUMP_MEM, base + 1): 0,
    }
    # The sequence number counts every dump since the datapath left reset, and a start keeps it.
    if log.dumps:
        last = log.dumps[-1].accumulators
        words[(DUMP_MEM, base)] = dump_word(len(log.dumps), last[:3])
        words[(DUMP_MEM, base + 1)] = dump_word(len(log.dumps), last[3:])
    return words


def logged_order(result):
    reloads = []
    for log in result.logs:
        for dump, update in zip(log.dumps, log.updates):
            if update.reload:
                reloads.append((dump.sample, log.setup.number))
    if len(reloads) != len(result.events):
        raise ValueError("the log order is modelled for reload events alone")
    return [event(RELOAD, number) for _, number in sorted(reloads)]


def quiet_after_end(case, result):
    next_flag = -(-case.length // EPOCH_SAMPLES) * EPOCH_SAMPLES
    upcoming = [log.upcoming for log in result.logs if log.upcoming is not None]
    return next_flag - case.length >= WRITE_AFTER and all(sample - case.length >= WRITE_AFTER for sample in upcoming)


def magnitude_counts(case, flagged):
    counts = [0] * FRONT_ENDS
    if len(flagged) >= 2:
        first = flagged[-2]
        words = case.words[first:first + EPOCH_SAMPLES]
        for front_end in range(FRONT_ENDS):
            counts[front_end] = int(((words >> (4 + front_end)) & 1).sum() + ((words >> (12 + front_end)) & 1).sum())
    return {0x0015: counts[0] | counts[1] << 16, 0x0016: counts[2] | counts[3] << 16}


def check_timed_writes(case, logs, injections):
    for write in case.timed:
        for log in logs:
            for dump in log.dumps:
                if write.sample - WRITE_BEFORE <= dump.sample <= write.sample + WRITE_AFTER:
                    raise ValueError("dump of channel %d at %d is too close to the write at %d"
                                     % (log.setup.number, dump.sample, write.sample))
    for first, second in zip(injections, injections[1:]):
        if first.landed is None or first.landed > second.armed - WRITE_BEFORE:
            raise ValueError("injection armed at %d has not landed before the next one" % first.armed)
    for injection in injections:
        if injection.landed is None:
            raise ValueError("injection armed at %d never lands" % injection.armed)
