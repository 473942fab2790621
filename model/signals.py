from dataclasses import dataclass

import numpy as np

from ca_code import CODE_LENGTH, HALF_CHIPS, code_init_for_index, code_table

SAMPLE_RATE = 16.368e6
INTERMEDIATE = 4.092e6
CHIP_RATE = 1.023e6
CARRIER_PER_CHIP = 1540
EPOCH_SAMPLES = 16368
START_SAMPLE = EPOCH_SAMPLES
FRONT_ENDS = 4
BIT_CHIPS = 20 * CODE_LENGTH


@dataclass(frozen=True)
class Satellite:
    prn: int
    front_end: int
    cn0: float               # dB-Hz
    doppler: float           # Hz at the start sample
    doppler_rate: float      # Hz/s
    code_phase: float        # chips at the start sample
    carrier_phase: float     # cycles at the start sample
    data_seed: int

    def time(self, samples):
        return (np.asarray(samples, dtype=np.float64) - START_SAMPLE) / SAMPLE_RATE

    def carrier(self, samples):
        t = self.time(samples)
        return self.carrier_phase + (INTERMEDIATE + self.doppler) * t + 0.5 * self.doppler_rate * t * t

    def code(self, samples):
        t = self.time(samples)
        return self.code_phase + CHIP_RATE * t + (self.doppler * t + 0.5 * self.doppler_rate * t * t) / CARRIER_PER_CHIP

    def amplitude(self):
        # unit noise per component, so the complex noise density is 2 / fs
        return np.sqrt(2.0 * 10.0 ** (self.cn0 / 10.0) / SAMPLE_RATE)

    def baseband(self, samples):
        chips = self.code(samples)
        table = code_table(self.prn)
        spread = 1.0 - 2.0 * table[np.floor(chips).astype(np.int64) % CODE_LENGTH]
        rng = np.random.default_rng(self.data_seed)
        bits = rng.integers(0, 2, 64)
        edge = CODE_LENGTH * int(rng.integers(0, 20))
        bit_index = np.floor((chips + edge) / BIT_CHIPS).astype(np.int64) + 32
        data = 1.0 - 2.0 * bits[bit_index]
        return self.amplitude() * data * spread * np.exp(2j * np.pi * self.carrier(samples))


@dataclass(frozen=True)
class FrontEnd:
    threshold: float         # magnitude threshold in noise standard deviations
    noise_seed: int


def quantize(values, threshold):
    sign = (values < 0).astype(np.uint16)
    magnitude = (np.abs(values) >= threshold).astype(np.uint16)
    return sign, magnitude


def generate(length, front_ends, satellites):
    samples = np.arange(length)
    words = np.zeros(length, dtype=np.uint16)
    for number, front_end in enumerate(front_ends):
        rng = np.random.default_rng(front_end.noise_seed)
        signal = rng.standard_normal(length) + 1j * rng.standard_normal(length)
        for satellite in satellites:
            if satellite.front_end == number:
                signal += satellite.baseband(samples)
        i_sign, i_magnitude = quantize(signal.real, front_end.threshold)
        q_sign, q_magnitude = quantize(signal.imag, front_end.threshold)
        words |= i_sign << number | i_magnitude << (4 + number) | q_sign << (8 + number) | q_magnitude << (12 + number)
    return words


def values(words, front_end, component):
    sign = (words >> (8 * component + front_end)) & 1
    magnitude = (words >> (8 * component + 4 + front_end)) & 1
    return ((1 - 2 * sign.astype(np.int64)) * (1 + 2 * magnitude.astype(np.int64)))


def carrier_rate(frequency):
    return int(round(frequency / SAMPLE_RATE * 2 ** 32)) & 0xFFFF_FFFF


def code_rate(doppler):
    return int(round(2 * CHIP_RATE * (1 + doppler / (CARRIER_PER_CHIP * CHIP_RATE)) / SAMPLE_RATE * 2 ** 32))


def prompt_index(code_phase):
    # the prompt tap lags the early tap (chip index >> 1) by one half chip
    return int(round(2 * code_phase + 1)) % HALF_CHIPS


def handover(satellite, frequency_error=0.0, code_error=0.0):
    index = prompt_index(satellite.code_phase + code_error)
    return (carrier_rate(INTERMEDIATE + satellite.doppler + frequency_error),
            code_rate(satellite.doppler + frequency_error),
            code_init_for_index(index))
