import math

LANES = 16
SLOTS_CAPTURED = 512

DERIVATIVE_TAPS = {
    5: (170, -21),
    7: (192, -38, 4),
    9: (204, -51, 10, -1),
}
BUILT_TAPS = 7

DEFAULT_SET = (0, 0x8000, 0)
DEFAULT_COEFFICIENTS = [DEFAULT_SET] * LANES

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

CAUSE_TONE_REFUSED = 0x01
CAUSE_SLIP = 0x02
CAUSE_MAGNITUDE = 0x04
CAUSE_GAIN = 0x08
CAUSE_SKEW = 0x10

MAG_MIN_RESET = 0x0010


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# slot words

def parity_of(value):
    return bin(value).count("1") & 1


def slot_word(sample, over_range=False, parity_error=False):
    if not -2048 <= sample <= 2047:
        raise ValueError("sample out of 12-bit range: %d" % sample)
    bits = sample & 0xFFF
    flag = 1 if over_range else 0
    parity = parity_of(bits) ^ flag
    if parity_error:
        parity ^= 1
    return (flag << 13) | (parity << 12) | bits


def split_word(word):
    return (word >> 13) & 1, (word >> 12) & 1, to_signed(word, 12)


def word_has_parity_error(word):
    return parity_of(word & 0x3FFF) == 1


# datapath

def trim(sample, offset, gain):
    return saturate((((sample - offset) * gain) + (1 << 14)) >> 15, 14)


def farrow(trimmed, skew, derivative):
    return saturate(((trimmed << 23) - skew * derivative + (1 << 22)) >> 23, 13)


def over_range_value(sample):
    return 4095 if sample >= 0 else -4096


def correct_slots(stream, set_of_slot, first=0, count=None, taps=BUILT_TAPS, cyclic=True):
    # Every sample is trimmed with the set of its own slot, also where it is read as a
    # neighbour, which gives the boundary words of a commit.
    slots = len(stream)
    if count is None:
        count = slots
    weights = DERIVATIVE_TAPS[taps]

    def raw_slot(absolute):
        if cyclic:
            return stream[absolute % slots]
        if not 0 <= absolute < slots:
            raise IndexError("slot %d outside a non-cyclic stream" % absolute)
        return stream[absolute]

    # trimmed samples with a margin of one slot each side
    trimmed = []
    for absolute in range(first - 1, first + count + 1):
        coefficients = set_of_slot(absolute)
        for lane, word in enumerate(raw_slot(absolute)):
            offset, gain, _ = coefficients[lane]
            trimmed.append(trim(split_word(word)[2], offset, gain))

    outputs = []
    for index in range(count):
        absolute = first + index
        coefficients = set_of_slot(absolute)
        words = raw_slot(absolute)
        row = []
        for lane in range(LANES):
            position = (index + 1) * LANES + lane
            derivative = 0
            for k, weight in enumerate(weights, start=1):
                derivative += weight * (trimmed[position + k] - trimmed[position - k])
            over_range, _, sample = split_word(words[lane])
            if over_range:
                row.append(over_range_value(sample))
            else:
                row.append(farrow(trimmed[position], coefficients[lane][2], derivative))
        outputs.append(row)
    return outputs


def correct(stream, coefficients, taps=BUILT_TAPS):
    return correct_slots(stream, lambda absolute: coefficients, taps=taps)


def correct_with_commit(stream, old, new, first_new, first=0, count=None, taps=BUILT_TAPS):
    def set_of_slot(absolute):
        return new if absolute >= first_new else old
    return correct_slots(stream, set_of_slot, first, count, taps)


# estimator

def twiddle_tables():
    cosine = []
    sine = []
    for m in range(SLOTS_CAPTURED):
        angle = 2 * math.pi * m / SLOTS_CAPTURED
        cosine.append(math.floor(32767 * math.cos(angle) + 0.5))
        sine.append(math.floor(32767 * math.sin(angle) + 0.5))
    return cosine, sine


COSINE, SINE = twiddle_tables()


def dft_bin(samples, tone):
    bin_index = tone % SLOTS_CAPTURED
    real = 0
    imaginary = 0
    total = 0
    for n, x in enumerate(samples):
        m = (bin_index * n) % SLOTS_CAPTURED
        real += x * COSINE[m]
        imaginary -= x * SINE[m]
        total += x
    return real, imaginary, total


def cordic(real, imaginary):
    x = real >> 12
    y = imaginary >> 12
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 32768
    for j, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, angle = x + (y >> j), y - (x >> j), angle + step
        else:
            x, y, angle = x - (y >> j), y + (x >> j), angle - step
        if not (-(1 << 25) <= x < (1 << 25) and -(1 << 25) <= y < (1 << 25)):
            raise OverflowError("CORDIC value leaves 26 bits")
    return x, angle % 65536


def round_divide(numerator, denominator):
    return (numerator + denominator // 2) // denominator


class Calibration:
    def __init__(self):
        self.cause = 0
        self.offsets = [0] * LANES
        self.gains = [None] * LANES
        self.skews = [0] * LANES
        self.magnitudes = [0] * LANES
        self.phases = [0] * LANES
        self.sums = [0] * LANES

    @property
    def passed(self):
        return self.cause == 0

    def coefficients(self):
        return [(self.offsets[i], self.gains[i], self.skews[i]) for i in range(LANES)]


def capture(stream, start):
    slots = len(stream)
    samples = [[] for _ in range(LANES)]
    for n in range(SLOTS_CAPTURED):
        words = stream[(start + n) % slots]
        for lane in range(LANES):
            samples[lane].append(split_word(words[lane])[2])
    return samples


def calibrate(samples, tone, mag_min=MAG_MIN_RESET):
    result = Calibration()
    tone &= 0x1FFF
    if tone % 256 == 0:
        result.cause = CAUSE_TONE_REFUSED
        return result

    for lane in range(LANES):
        real, imaginary, total = dft_bin(samples[lane], tone)
        if not (-(1 << 35) <= real < (1 << 35) and -(1 << 35) <= imaginary < (1 << 35)):
            raise OverflowError("DFT accumulator leaves 36 bits")
        result.sums[lane] = total
        result.offsets[lane] = (total + 256) >> 9
        result.magnitudes[lane], result.phases[lane] = cordic(real, imaginary)

    # A sub-ADC below the threshold gets no division, so it can never also fail the gain
    # check. A zero divisor can only be reached with MAG_MIN at 0 and is reported as a
    # gain failure.
    magnitude_low = [(m >> 8) < mag_min for m in result.magnitudes]
    reference = result.magnitudes[0]
    for lane in range(LANES):
        if magnitude_low[lane]:
            continue
        magnitude = result.magnitudes[lane]
        result.gains[lane] = round_divide(reference * 32768, magnitude) if magnitude else 1 << 16

    for lane in range(LANES):
        difference = to_signed(result.phases[lane] - result.phases[0] - 8 * tone * lane, 16)
        size = round_divide(4096 * abs(difference), tone)
        result.skews[lane] = -size if difference < 0 else size

    if any(magnitude_low):
        result.cause |= CAUSE_MAGNITUDE
    if any(gain is not None and gain > 65535 for gain in result.gains):
        result.cause |= CAUSE_GAIN
    if any(not -32767 <= skew <= 32767 for skew in result.skews):
        result.cause |= CAUSE_SKEW
    return result


# hex files

def field(value, bits=16):
    return "%04X" % (value & ((1 << bits) - 1))


def slot_line(values):
    return "".join(field(value) for value in reversed(values))


def output_line(values):
    return "".join(field(value & 0x1FFF) for value in reversed(values))


def parse_hex_lines(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                rows.append(text)
    return rows


def read_stream(path):
    stream = []
    for text in parse_hex_lines(path):
        fields = [int(text[i:i + 4], 16) for i in range(0, len(text), 4)]
        stream.append(list(reversed(fields)))
    return stream
