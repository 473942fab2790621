from dataclasses import dataclass, replace

MASK32 = 0xFFFF_FFFF
RELOAD_AFTER = 3


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass(frozen=True)
class Gains:
    k1_carrier: int
    k2_carrier: int
    k1_code: int
    k2_code: int
    shift_carrier: int       # SC
    shift_code: int          # SD
    s1_carrier: int
    s2_carrier: int
    s1_code: int
    s2_code: int
    bound_carrier: int = 0x7FFF_FFFF
    bound_code: int = 0x7FFF_FFFF

    def registers(self):
        mask = 0x3FFFF
        return [
            (0x0008, self.k1_carrier & mask),
            (0x0009, self.k2_carrier & mask),
            (0x000A, self.k1_code & mask),
            (0x000B, self.k2_code & mask),
            (0x000C, self.shift_carrier | self.shift_code << 8),
            (0x000D, self.s1_carrier | self.s2_carrier << 8 | self.s1_code << 16 | self.s2_code << 24),
            (0x000E, self.bound_carrier),
            (0x000F, self.bound_code),
        ]

    def with_register(self, address, data):
        gain = signed(data, 18)
        names = {0x0008: "k1_carrier", 0x0009: "k2_carrier", 0x000A: "k1_code", 0x000B: "k2_code"}
        if address in names:
            return replace(self, **{names[address]: gain})
        if address == 0x000E:
            return replace(self, bound_carrier=data & 0x7FFF_FFFF)
        if address == 0x000F:
            return replace(self, bound_code=data & 0x7FFF_FFFF)
        raise ValueError("register %04X is not a loop setting" % address)


@dataclass(frozen=True)
class LoopState:
    rate: int = 0
    integrator: int = 0
    code_rate: int = 0
    code_integrator: int = 0
    fails: int = 0


@dataclass(frozen=True)
class Golden:
    rate: int = 0
    integrator: int = 0
    code_rate: int = 0
    code_integrator: int = 0


@dataclass(frozen=True)
class Reference:
    integrator: int = 0
    code_integrator: int = 0


@dataclass(frozen=True)
class Update:
    state: LoopState
    golden: Golden
    reference: Reference
    rate: int
    code_rate: int
    carrier_error: int       # ec
    code_error: int          # ed
    difference: int          # R' - Rr
    code_difference: int     # Rc' - Rrc
    passed: bool
    reload: bool


def start_state(center, code_center):
    return (LoopState(center, 0, code_center, 0, 0), Golden(center, 0, code_center, 0), Reference(0, 0))


def discriminators(dump, gains):
    early_i, prompt_i, late_i, early_q, prompt_q, late_q = dump
    carrier = saturate((prompt_i * prompt_q) >> gains.shift_carrier, 18)
    code = (((early_i - late_i) >> 1) * prompt_i + ((early_q - late_q) >> 1) * prompt_q) >> gains.shift_code
    return carrier, saturate(code, 18)


def engine_filter(integrator, center, error, k1, k2):
    integrator = saturate(integrator + ((k2 * error) >> 12), 25)
    rate = (center + (integrator >> 4) + ((k1 * error) >> 16)) & MASK32
    return integrator, rate


def reference_filter(integrator, center, error, s1, s2):
    integrator = saturate(integrator + ((error << s2) >> 12), 25)
    rate = (center + (integrator >> 4) + ((error << s1) >> 16)) & MASK32
    return integrator, rate


def update(state, golden, reference, dump, gains, center, code_center):
    ec, ed = discriminators(dump, gains)

    integrator, rate = engine_filter(state.integrator, center, ec, gains.k1_carrier, gains.k2_carrier)
    code_integrator, code_rate = engine_filter(state.code_integrator, code_center, ed, gains.k1_code, gains.k2_code)
    ref_integrator, ref_rate = reference_filter(reference.integrator, center, ec, gains.s1_carrier, gains.s2_carrier)
    ref_code_integrator, ref_code_rate = reference_filter(
        reference.code_integrator, code_center, ed, gains.s1_code, gains.s2_code)

    difference = signed(rate - ref_rate, 32)
    code_difference = signed(code_rate - ref_code_rate, 32)
    passed = abs(difference) <= gains.bound_carrier and abs(code_difference) <= gains.bound_code
    fails = 0 if passed else state.fails + 1

    if passed:
        new_state = LoopState(rate, integrator, code_rate, code_integrator, 0)
        new_golden = Golden(rate, integrator, code_rate, code_integrator)
        new_reference = Reference(integrator, code_integrator)
        rates = (rate, code_rate)
    elif fails < RELOAD_AFTER:
        new_state = LoopState(rate, integrator, code_rate, code_integrator, fails)
        new_golden = golden
        new_reference = Reference(ref_integrator, ref_code_integrator)
        rates = (rate, code_rate)
    else:
        new_state = LoopState(golden.rate, golden.integrator, golden.code_rate, golden.code_integrator, 0)
        new_golden = golden
        new_reference = Reference(golden.integrator, golden.code_integrator)
        rates = (golden.rate, golden.code_rate)

    return Update(new_state, new_golden, new_reference, rates[0], rates[1], ec, ed,
                  difference, code_difference, passed, fails >= RELOAD_AFTER)
