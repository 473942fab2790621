from dataclasses import dataclass

import numpy as np

from ca_code import CODE_LENGTH, HALF_CHIPS, output_sequence

PHASE_BITS = 32
PHASE_MASK = (1 << PHASE_BITS) - 1


@dataclass(frozen=True)
class ChannelSetup:
    number: int
    front_end: int
    prn: int
    code_epoch: bool
    length: int              # N, used when code_epoch is false
    center: int              # C
    code_center: int         # Cc
    code_init: int           # CODE_INIT word

    def control(self):
        return 1 | self.front_end << 1 | (self.prn - 1) << 3 | int(self.code_epoch) << 8


@dataclass(frozen=True)
class Snapshot:
    phase: int = 0
    code_phase: int = 0
    epochs: int = 0
    index: int = 0
    cycles: int = 0


@dataclass(frozen=True)
class Dump:
    sample: int              # last sample of the integration
    length: int
    accumulators: tuple      # IE, IP, IL, QE, QP, QL
    replica_phase: float     # carrier cycles since the start, after the last sample
    replica_code: float      # prompt code phase in chips, after the last sample


def wrap18(value):
    value &= 0x3FFFF
    return value - 0x40000 if value & 0x20000 else value


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


class Channel:
    def __init__(self, setup, in_phase, quadrature):
        self.setup = setup
        self.in_phase = in_phase
        self.quadrature = quadrature
        self.first_index = setup.code_init & 0x7FF
        g1 = (setup.code_init >> 11) & 0x3FF
        g2 = (setup.code_init >> 21) & 0x3FF
        self.sequence = output_sequence(setup.prn, g1, g2).astype(np.int64)

    def shifts(self, carries):
        return ((self.first_index + carries) >> 1) - (self.first_index >> 1)

    def taps(self, carries):
        early = self.sequence[self.shifts(carries) % CODE_LENGTH]
        prompt = self.sequence[self.shifts(np.maximum(carries - 1, 0)) % CODE_LENGTH]
        late = self.sequence[self.shifts(np.maximum(carries - 2, 0)) % CODE_LENGTH]
        return 1 - 2 * early, 1 - 2 * prompt, 1 - 2 * late

    def snapshot(self, phase, cycles, code_phase, carries, rate, code_rate, offset):
        carrier = phase + offset * rate
        code = code_phase + offset * code_rate
        total = carries + (code >> PHASE_BITS)
        half_chip = self.first_index + total
        return Snapshot(carrier & PHASE_MASK, code & PHASE_MASK, half_chip // HALF_CHIPS,
                        half_chip % HALF_CHIPS, cycles + (carrier >> PHASE_BITS))

    def correlate(self, start, count, phase, rate, code_phase, carries, code_rate):
        offsets = np.arange(count, dtype=np.int64)
        quadrant = ((phase + offsets * rate) >> 30) & 3
        cosine = np.where((quadrant == 0) | (quadrant == 3), 1, -1)
        sine = np.where(quadrant < 2, 1, -1)
        i = self.in_phase[start:start + count]
        q = self.quadrature[start:start + count]
        mixed_i = i * cosine + q * sine
        mixed_q = q * cosine - i * sine
        early, prompt, late = self.taps(carries + ((code_phase + offsets * code_rate) >> PHASE_BITS))
        return tuple(int(np.dot(mixed, tap)) for mixed in (mixed_i, mixed_q) for tap in (early, prompt, late))

    def run(self, start, end, snapshot_samples, on_dump):
        setup = self.setup
        snapshots = {sample: Snapshot() for sample in snapshot_samples if sample < start}
        later = sorted(sample for sample in snapshot_samples if start <= sample < end)
        phase = cycles = code_phase = carries = 0
        rate, code_rate = setup.center, setup.code_center
        pending = (rate, code_rate)
        dumps = []
        upcoming = None
        position = start

        while position < end:
            if setup.code_epoch:
                index = (self.first_index + carries) % HALF_CHIPS
                needed = HALF_CHIPS - index
                length = ceil_div((needed << PHASE_BITS) - code_phase, code_rate)
            else:
                length = setup.length
            stop = min(position + length, end)
            count = stop - position

            for sample in later:
                if position <= sample < stop:
                    snapshots[sample] = self.snapshot(phase, cycles, code_phase, carries, rate, code_rate,
                                                      sample - position)

            sums = self.correlate(position, count, phase, rate, code_phase, carries, code_rate)
            carrier = phase + count * rate
            phase, cycles = carrier & PHASE_MASK, cycles + (carrier >> PHASE_BITS)
            code = code_phase + count * code_rate
            code_phase, carries = code & PHASE_MASK, carries + (code >> PHASE_BITS)

            if count < length:
                upcoming = position + length - 1
            else:
                replica_code = (self.first_index + carries + code_phase / 2.0 ** PHASE_BITS - 1) / 2
                dump = Dump(stop - 1, length, tuple(wrap18(value) for value in sums),
                            cycles + phase / 2.0 ** PHASE_BITS, replica_code)
                dumps.append(dump)
                rate, code_rate = pending
                pending = on_dump(dump)
            position = stop

        return dumps, snapshots, pending, upcoming
