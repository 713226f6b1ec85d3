"""Reference model of the AVU at its ports.

Operations run one after another in the order given. Samples, table beats and
register accesses are applied at the point in that order where the caller
places them, so the caller must arrange the stimulus so that the hardware sees
them in the same order.
"""

from fractions import Fraction

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
MIN_NORMAL = Fraction(1, 2 ** 126)

CHANNELS = 64
LANES = 8
SLOTS = 8
PAIRS = 32
CLUSTERS = 4
DELAY_WORDS = 4096
BANK_WORDS = 512
COEF_WORDS = 512

FRAME = 1
MIX = 2
EMIT = 3
CLEAR = 4
TABLE = 5
FENCE = 6

ID_VALUE = 0x41565531
REG_ID = 0x00
REG_STATUS = 0x01
REG_ERROR = 0x02
REG_FRAME_CYCLES = 0x03
REG_STALL_CYCLES = 0x04
REG_FENCE_COUNT = 0x05
REG_REVISION = 0x06
REG_DESC_CFG = 0x40
REG_DESC_PTR = 0x60

FRAME_CYCLES_LIMIT = 600


# binary32 fused multiply-add

def decode(word):
    sign = (word >> 31) & 1
    exponent = (word >> 23) & 0xFF
    mantissa = word & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan", sign, None) if mantissa else ("inf", sign, None)
    if exponent == 0:
        return ("zero", sign, Fraction(0))
    value = Fraction((0x800000 | mantissa) * 2 ** max(exponent - 150, 0),
                     2 ** max(150 - exponent, 0))
    return ("finite", sign, -value if sign else value)


def round_value(value):
    """Round a nonzero exact value to binary32 with the flush rule."""
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    scaled = magnitude / Fraction(2) ** (exponent - 23)
    integer = scaled.numerator // scaled.denominator
    remainder = scaled - integer
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integer & 1):
        integer += 1
    if integer == 1 << 24:
        integer = 1 << 23
        exponent += 1

    # tininess is judged on the value rounded with an unbounded exponent
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | ((exponent + 127) << 23) | (integer - (1 << 23))


def fma(x, h, a):
    kind_x, sign_x, value_x = decode(x)
    kind_h, sign_h, value_h = decode(h)
    kind_a, sign_a, value_a = decode(a)
    if "nan" in (kind_x, kind_h, kind_a):
        return QUIET_NAN

    product_sign = sign_x ^ sign_h
    if kind_x == "inf" or kind_h == "inf":
        if kind_x == "zero" or kind_h == "zero":
            return QUIET_NAN
        if kind_a == "inf" and sign_a != product_sign:
            return QUIET_NAN
        return (product_sign << 31) | POSITIVE_INFINITY
    if kind_a == "inf":
        return (sign_a << 31) | POSITIVE_INFINITY

    product = value_x * value_h
    if product == 0 and kind_a == "zero":
        return (product_sign << 31) if product_sign == sign_a else 0
    total = product + value_a
    if total == 0:
        return 0
    return round_value(total)


def float_bits(value):
    """Encode an exact value (int, float or Fraction) as binary32."""
    value = Fraction(value)
    return 0 if value == 0 else round_value(value)


def bits_value(word):
    kind, sign, value = decode(word)
    if kind == "finite":
        return value
    if kind == "zero":
        return Fraction(0)
    return None


# the unit

class Descriptor:
    def __init__(self, pair):
        self.base = 128 * pair
        self.length_code = 63
        self.pointer = 0

    @property
    def length(self):
        return 2 * (self.length_code + 1)

    def config_word(self):
        return (self.length_code << 16) | self.base


class Avu:
    def __init__(self, revision=0):
        if not 0 <= revision <= 0xFF:
            raise ValueError(f"revision {revision} does not fit in eight bits")
        self.revision = revision

        # memories start undefined, as they do in a gate-level run
        self.delay = [None] * DELAY_WORDS
        self.coef = [[None] * COEF_WORDS for _ in range(LANES)]
        self.accumulator = [None] * CHANNELS
        self.results = []
        self.error = 0
        self.fence_count = 0
        self.stall_cycles = 0
        self.last_frame_groups = 0
        self.reset_core()

    # resets

    def reset_core(self):
        """Core domain reset. Memories keep their contents."""
        self.descriptors = [Descriptor(pair) for pair in range(PAIRS)]
        self.written = [True] * CHANNELS
        self.accumulator = [None] * CHANNELS
        self.error = 0
        self.fence_count = 0
        self.stall_cycles = 0
        self.last_frame_groups = 0
        self.history_locked = False

    def reset_reg(self):
        """Register domain reset. Nothing of the core changes."""

    # addressing

    def pair_word(self, channel, offset):
        descriptor = self.descriptors[channel >> 1]
        return (descriptor.base + offset % descriptor.length) % DELAY_WORDS

    def tap_address(self, channel, tap):
        descriptor = self.descriptors[channel >> 1]
        offset = descriptor.pointer - 2 - 2 * tap + (channel & 1)
        return self.pair_word(channel, offset)

    def write_address(self, channel):
        descriptor = self.descriptors[channel >> 1]
        return (descriptor.base + descriptor.pointer + (channel & 1)) % DELAY_WORDS

    def coef_address(self, frame_base, slot, tap, shared):
        if shared:
            return (frame_base + tap) % COEF_WORDS
        return (frame_base + 64 * slot + tap) % COEF_WORDS

    # ports

    def sample(self, channel, data):
        self.delay[self.write_address(channel)] = data
        self.written[channel] = True

    def op(self, word, beats=None):
        kind = (word >> 60) & 0xF
        if kind == FRAME:
            self.frame(taps=(word & 0x3F) + 1,
                       slots=(word >> 8) & 0xFF,
                       coef_base=(word >> 16) & 0x1FF,
                       clear=bool((word >> 32) & 1),
                       advance=bool((word >> 33) & 1),
                       last=bool((word >> 34) & 1),
                       shared=bool((word >> 35) & 1))
        elif kind == MIX:
            self.mix(destination=word & 0x3F,
                     source=(word >> 8) & 0x3F,
                     gain_address=(word >> 16) & 0x1FF,
                     replace=bool((word >> 32) & 1))
        elif kind == EMIT:
            self.emit(word & 0xFF)
        elif kind == CLEAR:
            self.clear(word & 0xFF, bool((word >> 32) & 1))
        elif kind == TABLE:
            count = ((word >> 32) & 0x1FF) + 1
            if beats is None or len(beats) != count:
                raise ValueError("TABLE needs exactly its beats")
            self.table(word & 0x3, (word >> 8) & 0x1FF, beats)
        elif kind == FENCE:
            self.fence_count = (self.fence_count + 1) & 0xFFFFFFFF
        else:
            self.error = 1

    # operations

    def advance(self):
        for channel in range(CHANNELS):
            if not self.written[channel]:
                descriptor = self.descriptors[channel >> 1]
                source = self.pair_word(channel, descriptor.pointer - 2 + (channel & 1))
                target = self.pair_word(channel, descriptor.pointer + (channel & 1))
                self.delay[target] = self.delay[source]
        for descriptor in self.descriptors:
            descriptor.pointer = (descriptor.pointer + 2) % descriptor.length
        self.written = [False] * CHANNELS

    def frame(self, taps, slots, coef_base, clear=False, advance=False,
              last=False, shared=False):
        if advance:
            self.advance()
            self.history_locked = True
        if last:
            self.history_locked = False

        groups = 0
        stalls = 0
        for tap in range(taps):
            for slot in range(SLOTS):
                if not (slots >> slot) & 1:
                    continue
                banks = {}
                for lane in range(LANES):
                    channel = 8 * lane + slot
                    address = self.tap_address(channel, tap)
                    banks[address // BANK_WORDS] = banks.get(address // BANK_WORDS, 0) + 1
                    x = self.delay[address]
                    h = self.coef[lane][self.coef_address(coef_base, slot, tap, shared)]
                    if x is None or h is None:
                        raise ValueError(f"channel {channel} tap {tap} reads a memory word never written")
                    if tap == 0 and clear:
                        addend = 0
                    else:
                        addend = self.accumulator[channel]
                        if addend is None:
                            raise ValueError(f"channel {channel} accumulated before it was defined")
                    self.accumulator[channel] = fma(x, h, addend)
                groups += 1
                stalls += sum(count - 1 for count in banks.values())
        if slots:
            self.last_frame_groups = groups
            self.stall_cycles = stalls

    def mix(self, destination, source, gain_address, replace=False):
        gain = self.coef[destination // 8][gain_address]
        x = self.accumulator[source]
        addend = 0 if replace else self.accumulator[destination]
        if x is None or addend is None or gain is None:
            raise ValueError("MIX of an undefined accumulator")
        self.accumulator[destination] = fma(x, gain, addend)

    def emit(self, slots):
        for slot in range(SLOTS):
            if (slots >> slot) & 1:
                for lane in range(LANES):
                    channel = 8 * lane + slot
                    if self.accumulator[channel] is None:
                        raise ValueError(f"EMIT of undefined channel {channel}")
                    self.results.append((channel, self.accumulator[channel]))

    def clear(self, slots, history=False):
        for slot in range(SLOTS):
            if (slots >> slot) & 1:
                for lane in range(LANES):
                    self.accumulator[8 * lane + slot] = 0
        if history:
            self.delay = [0] * DELAY_WORDS
            self.written = [True] * CHANNELS

    def table(self, cluster, start, beats):
        for index, beat in enumerate(beats):
            address = (start + index) % COEF_WORDS
            self.coef[2 * cluster][address] = beat & 0xFFFFFFFF
            self.coef[2 * cluster + 1][address] = (beat >> 32) & 0xFFFFFFFF

    # registers

    def reg_read(self, address):
        """Value of a register, or None where it depends on timing."""
        if address == REG_ID:
            return ID_VALUE
        if address == REG_ERROR:
            return self.error
        if address == REG_STALL_CYCLES:
            return self.stall_cycles
        if address == REG_FENCE_COUNT:
            return self.fence_count
        if address == REG_REVISION:
            return self.revision
        if address in (REG_STATUS, REG_FRAME_CYCLES):
            return None
        if REG_DESC_CFG <= address < REG_DESC_CFG + PAIRS:
            return self.descriptors[address - REG_DESC_CFG].config_word()
        if REG_DESC_PTR <= address < REG_DESC_PTR + PAIRS:
            return self.descriptors[address - REG_DESC_PTR].pointer
        return 0

    def reg_write(self, address, data):
        if address == REG_ERROR and data & 1:
            self.error = 0
        elif REG_DESC_CFG <= address < REG_DESC_CFG + PAIRS:
            descriptor = self.descriptors[address - REG_DESC_CFG]
            descriptor.base = data & 0xFFF
            descriptor.length_code = (data >> 16) & 0xFF
        elif REG_DESC_PTR <= address < REG_DESC_PTR + PAIRS:
            self.descriptors[address - REG_DESC_PTR].pointer = data & 0x1FE

    # timing

    def frame_cycle_bounds(self, taps=64, slots=0xFF, stalls=0):
        """Bounds on frame_cycles for one FRAME and an EMIT of its slots.

        One gather group issues per cycle, the first no earlier than the edge
        after the FRAME is accepted, and a slot issues at most once every six
        cycles. The first slot is final after its last tap has issued, and
        every result needs its own edge, which gives the lower bound. The
        upper bound is the specification's limit.
        """
        active = bin(slots).count("1")
        round_cycles = max(active, 6)
        first_done = (taps - 1) * round_cycles + 1 + stalls
        return first_done + 8 * active - 1, FRAME_CYCLES_LIMIT


# operation words

def frame_word(taps, slots, coef_base=0, clear=False, advance=False, last=False,
               shared=False):
    return ((FRAME << 60) | (int(shared) << 35) | (int(last) << 34)
            | (int(advance) << 33) | (int(clear) << 32)
            | ((coef_base & 0x1FF) << 16) | ((slots & 0xFF) << 8) | ((taps - 1) & 0x3F))


def mix_word(destination, source, gain_address, replace=False):
    return ((MIX << 60) | (int(replace) << 32) | ((gain_address & 0x1FF) << 16)
            | ((source & 0x3F) << 8) | (destination & 0x3F))


def emit_word(slots):
    return (EMIT << 60) | (slots & 0xFF)


def clear_word(slots, history=False):
    return (CLEAR << 60) | (int(history) << 32) | (slots & 0xFF)


def table_word(cluster, start, beats):
    return ((TABLE << 60) | (((beats - 1) & 0x1FF) << 32) | ((start & 0x1FF) << 8)
            | (cluster & 0x3))


def fence_word():
    return FENCE << 60


# self-test

def _self_test():
    import random
    import struct

    def check(x, h, a, expected):
        got = fma(x, h, a)
        if got != expected:
            raise AssertionError(f"fma({x:08x}, {h:08x}, {a:08x}) = {got:08x}, expected {expected:08x}")

    one = 0x3F800000
    check(one, one, 0, one)
    check(0x40000000, 0x40400000, one, 0x40E00000)

    # flush boundary
    check(0x3F7FFFFF, 0x00800000, 0, 0x00000000)
    check(0x3F7FFFFE, 0x00800000, 0, 0x00000000)
    check(0x3F118E00, 0x00E12000, 0, 0x00800000)
    check(0xBF118E00, 0x00E12000, 0, 0x80800000)
    check(0x00800000, 0xB3000000, 0x00800000, 0x00800000)
    check(0x00800000, 0xB3800000, 0x00800000, 0x00000000)
    check(0x80800000, 0x3F7FFFFF, 0, 0x80000000)
    check(0x00800000, one, 0, 0x00800000)
    check(0x00000001, one, one, one)
    check(0x807FFFFF, 0x7F800000, 0, QUIET_NAN)

    # specials
    check(0x7FC00001, one, 0, QUIET_NAN)
    check(one, 0xFF800001, 0, QUIET_NAN)
    check(one, one, 0x7FA00000, QUIET_NAN)
    check(0, 0x7F800000, one, QUIET_NAN)
    check(one, 0x7F800000, 0xFF800000, QUIET_NAN)
    check(0xBF800000, 0x7F800000, 0xFF800000, 0xFF800000)
    check(one, one, 0xFF800000, 0xFF800000)
    check(0x7F7FFFFF, 0x40000000, 0, 0x7F800000)
    check(0xFF7FFFFF, 0x40000000, 0, 0xFF800000)
    check(0x7F7FFFFF, one, 0x73800000, 0x7F800000)
    check(0x7F7FFFFF, one, 0x73000000, 0x7F800000)
    check(0x7F7FFFFF, one, 0x72FFFFFF, 0x7F7FFFFF)

    # zero signs
    check(0x80000000, one, 0x80000000, 0x80000000)
    check(0x80000000, one, 0, 0)
    check(0, one, 0x80000000, 0)
    check(0x80000000, 0x80000000, 0x80000000, 0)
    check(0x80000000, 0x80000000, 0, 0)
    check(0x00400000, 0xBF800000, 0x80000000, 0x80000000)
    check(one, one, 0xBF800000, 0)
    check(0xBF800000, one, one, 0)

    # rounding ties and the single rounding
    check(one, one, 0x33800000, one)
    check(one, one, 0x34400000, 0x3F800002)
    check(0x3F800001, one, 0x33800000, 0x3F800002)
    check(0x3F800001, 0x3F7FFFFE, 0xBF800000, 0xA8800000)
    check(0x3F800001, 0x3F800001, 0xBF800000, 0x34800000)
    check(0x3F800003, 0x3F800001, 0xBF800000, 0x35000001)
    check(0x3F800003, 0x3F800001, 0xBF800002, 0x34800002)

    # random against binary64, where binary64 holds the sum exactly
    generator = random.Random(1)
    compared = 0
    for _ in range(20000):
        x = generator.getrandbits(32)
        h = generator.getrandbits(32)
        a = generator.getrandbits(32)
        if generator.random() < 0.5:
            a = (a & 0x807FFFFF) | ((((x >> 23) & 0xFF) + ((h >> 23) & 0xFF) - 127 + generator.randint(-30, 30)) & 0xFF) << 23
        values = [bits_value(word) for word in (x, h, a)]
        if None in values:
            continue
        exact = values[0] * values[1] + values[2]
        double = struct.unpack("<d", struct.pack("<d", float(values[0]) * float(values[1])))[0] + float(values[2])
        if exact == 0 or Fraction(double) != exact:
            continue
        if not MIN_NORMAL * 2 <= abs(exact) < Fraction(2) ** 127:
            continue
        expected = struct.unpack("<I", struct.pack("<f", double))[0]
        check(x, h, a, expected)
        compared += 1
    if compared < 2000:
        raise AssertionError(f"only {compared} random cases compared")

    # delay line, written marks and missing-sample copy
    unit = Avu()
    unit.clear(0xFF, history=True)
    for cluster in range(CLUSTERS):
        unit.table(cluster, 0, [one | (one << 32)] * 4)
    for period in range(1, 4):
        for channel in range(CHANNELS):
            if not (period == 3 and channel == 1):
                unit.sample(channel, float_bits(period * 100 + channel))
        unit.op(frame_word(taps=3, slots=0x01, clear=True, advance=True, last=True, shared=True))
        unit.op(emit_word(0x01))
    sums = [data for channel, data in unit.results[-8:]]
    if bits_value(sums[0]) != 300 + 200 + 100 or unit.results[-8][0] != 0:
        raise AssertionError("channel 0 history")
    unit.op(frame_word(taps=3, slots=0x02, clear=True, shared=True))
    unit.op(emit_word(0x02))
    if bits_value(unit.results[-8][1]) != 201 + 201 + 101:
        raise AssertionError("missing-sample copy")

    low, high = unit.frame_cycle_bounds()
    if (low, high) != (568, 600):
        raise AssertionError("frame cycle bounds")

    # the revision survives writes and resets
    unit = Avu(revision=0xA5)
    unit.reg_write(REG_REVISION, 0xFFFFFFFF)
    unit.reset_core()
    unit.reset_reg()
    if unit.reg_read(REG_REVISION) != 0xA5 or Avu().reg_read(REG_REVISION) != 0:
        raise AssertionError("revision register")
    print(f"model self-test passed ({compared} random FMA cases against binary64)")


if __name__ == "__main__":
    _self_test()
