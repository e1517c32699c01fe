# ------------------------------------------------------------------
# craterellus_model.py
# Bit-exact reference model of the calibrator
# ------------------------------------------------------------------

from dataclasses import dataclass
from functools import lru_cache

from farrow_coefficients import coefficient_table, tap_offsets

LANES          = 8
SLOTS          = 2
BLOCK          = 16
SAMPLE_BITS    = 12
SAMPLE_MIN     = -2048
SAMPLE_MAX     = 2047
DEFAULT_TAPS   = 6
AMPLITUDE_BINS = 256
CROSSING_BINS  = 128
FRACTION_BITS  = 3
ID_VALUE       = 0x43540001


@dataclass(frozen=True)
class Field:
    bits: int
    signed: bool
    low: int
    high: int
    reset: int

    @property
    def accumulator_low(self):
        return self.low << FRACTION_BITS

    @property
    def accumulator_high(self):
        return (self.high << FRACTION_BITS) + (1 << FRACTION_BITS) - 1


QUANTITIES = ("gain", "offset", "mu")

FIELDS = {
    #                bits  signed  low    high   reset
    "gain":   Field(14,   False,  4096,  12287, 8192),
    "offset": Field(12,   True,   -2048, 2047,  0),
    "mu":     Field(10,   True,   -512,  511,   0),
}

# value, direction
STEP_RULES = {
    "gain":   ("MSUM",  -1),
    "offset": ("ASUM",  +1),
    "mu":     ("XMEAN", -1),
}


# ---- Integer helpers ---------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def clamp(value, low, high):
    return max(low, min(high, value))


def sat12(value):
    return clamp(value, SAMPLE_MIN, SAMPLE_MAX)


def sign(value):
    return (value > 0) - (value < 0)


# ---- Sample order ------------------------------------------------

def lane_of(n):
    return n % LANES


def position(block, lane, slot):
    return BLOCK * block + lane + LANES * slot


def pack_block(samples):
    word = 0
    for lane in range(LANES):
        for slot in range(SLOTS):
            sample = samples[lane + LANES * slot]
            word |= to_unsigned(sample, SAMPLE_BITS) << (24 * lane + 12 * slot)
    return word


def unpack_block(word):
    samples = [0] * BLOCK
    for lane in range(LANES):
        for slot in range(SLOTS):
            field = (word >> (24 * lane + 12 * slot)) & 0xFFF
            samples[lane + LANES * slot] = to_signed(field, SAMPLE_BITS)
    return samples


def pack_stream(samples):
    return [pack_block(samples[t:t + BLOCK]) for t in range(0, len(samples), BLOCK)]


def unpack_stream(words):
    samples = []
    for word in words:
        samples.extend(unpack_block(word))
    return samples


def slot_samples(samples, lane, slot):
    return [samples[position(t, lane, slot)] for t in range(len(samples) // BLOCK)]


# ---- Offset and gain ---------------------------------------------

def offset_gain(x, gain, offset):
    d = 4 * x - offset
    return sat12((d * gain + (1 << 14)) >> 15)


# ---- Fractional delay --------------------------------------------

@lru_cache(maxsize=None)
def farrow_weights(taps):
    _, table = coefficient_table(taps)
    return tuple(tuple(int(w) for w in table[order]) for order in range(4))


def farrow_terms(window, mu, taps):
    weights = farrow_weights(taps)
    c = [sum(w * z for w, z in zip(weights[order], window)) >> 12 for order in range(4)]
    p3 = c[3]
    p2 = c[2] + ((p3 * mu) >> 10)
    p1 = c[1] + ((p2 * mu) >> 10)
    p0 = c[0] + ((p1 * mu) >> 10)
    return c, (p0, p1, p2, p3)


def farrow(window, mu, taps):
    _, p = farrow_terms(window, mu, taps)
    return sat12(p[0])


def gain_corrected(samples, gains, offsets):
    return [offset_gain(x, gains[lane_of(n)], offsets[lane_of(n)])
            for n, x in enumerate(samples)]


def correct(samples, gains, offsets, mus, taps=DEFAULT_TAPS):
    # The input repeats, so window positions wrap around the period.
    total = len(samples)
    if total % BLOCK:
        raise ValueError("input must hold whole blocks")
    z = gain_corrected(samples, gains, offsets)
    low = tap_offsets(taps)[0]
    y = []
    for n in range(total):
        window = [z[(n + low + p) % total] for p in range(taps)]
        y.append(farrow(window, mus[lane_of(n)], taps))
    return y


# ---- Binning -----------------------------------------------------

def amplitude_bin(y):
    return to_unsigned(y, SAMPLE_BITS) >> 4


def crossing_bin(y, previous):
    if (to_unsigned(y, SAMPLE_BITS) >> 11) == (to_unsigned(previous, SAMPLE_BITS) >> 11):
        return None
    return min(abs(y - previous) >> 4, CROSSING_BINS - 1)


def previous_owner(block, lane, slot):
    if lane > 0:
        return block, lane - 1, slot
    if slot == 1:
        return block, LANES - 1, 0
    return block - 1, LANES - 1, 1


@dataclass
class Histograms:
    amplitude: list
    crossing: list


def empty_histograms():
    return Histograms(
        amplitude=[[[0] * AMPLITUDE_BINS for _ in range(SLOTS)] for _ in range(LANES)],
        crossing=[[[0] * CROSSING_BINS for _ in range(SLOTS)] for _ in range(LANES)],
    )


def count_blocks(histograms, y, blocks, weight=1):
    period = len(y) // BLOCK
    for t in blocks:
        for lane in range(LANES):
            for slot in range(SLOTS):
                sample = y[position(t % period, lane, slot)]
                histograms.amplitude[lane][slot][amplitude_bin(sample)] += weight

                block, owner, owner_slot = previous_owner(t, lane, slot)
                previous = y[position(block % period, owner, owner_slot)]
                bin_index = crossing_bin(sample, previous)
                if bin_index is not None:
                    histograms.crossing[lane][slot][bin_index] += weight


def histograms(y, start_block, blocks):
    # Whole periods are counted once and scaled, which keeps long windows cheap.
    period = len(y) // BLOCK
    whole, rest = divmod(blocks, period)
    result = empty_histograms()
    if whole:
        count_blocks(result, y, range(start_block, start_block + period), whole)
    count_blocks(result, y, range(start_block, start_block + rest))
    return result


# ---- Sums --------------------------------------------------------

SUM_NAMES = ("ACOUNT", "ASUM", "MSUM", "XCOUNT", "XSUM", "XMEAN")


def amplitude_value(bin_index):
    return 2 * to_signed(bin_index, 8) + 1


def lane_sums(amplitude_slots, crossing_slots):
    acount = asum = msum = 0
    for counts in amplitude_slots:
        for bin_index, count in enumerate(counts):
            value = amplitude_value(bin_index)
            acount += count
            asum += value * count
            msum += abs(value) * count

    xcount = xsum = 0
    for counts in crossing_slots:
        for bin_index, count in enumerate(counts):
            xcount += count
            xsum += bin_index * count

    xmean = (256 * xsum) // xcount if xcount else 0
    return {"ACOUNT": acount, "ASUM": asum, "MSUM": msum,
            "XCOUNT": xcount, "XSUM": xsum, "XMEAN": xmean}


def all_lane_sums(hist):
    return [lane_sums(hist.amplitude[lane], hist.crossing[lane]) for lane in range(LANES)]


def zero_sums():
    return {name: 0 for name in SUM_NAMES}


# ---- Steps -------------------------------------------------------

def step_deltas(values, participants, direction, step):
    size = len(participants)
    if size < 2:
        return {}
    total = sum(values[lane] for lane in participants)
    signs = {lane: direction * sign(size * values[lane] - total) for lane in participants}
    sign_sum = sum(signs.values())
    return {lane: step * (size * signs[lane] - sign_sum) for lane in participants}


def qualified_lanes(sums, xmin):
    threshold = max(xmin, 1)
    return [sums[lane]["XCOUNT"] >= threshold for lane in range(LANES)]


def participants(quantity, sums, holds, xmin):
    if quantity == "mu":
        qualified = qualified_lanes(sums, xmin)
        return [lane for lane in range(LANES) if qualified[lane] and not holds[lane]]
    return [lane for lane in range(LANES) if not holds[lane]]


def solve(sums, accumulators, holds, steps, xmin):
    updated = {}
    for quantity in QUANTITIES:
        field = FIELDS[quantity]
        name, direction = STEP_RULES[quantity]
        values = [sums[lane][name] for lane in range(LANES)]
        lanes = participants(quantity, sums, holds[quantity], xmin)
        deltas = step_deltas(values, lanes, direction, steps[quantity])

        # Every lane that is not held is limited at the apply, with a zero step outside P
        row = list(accumulators[quantity])
        for lane in range(LANES):
            if not holds[quantity][lane]:
                delta = deltas.get(lane, 0)
                row[lane] = clamp(row[lane] + delta, field.accumulator_low, field.accumulator_high)
        updated[quantity] = row

    return updated, qualified_lanes(sums, xmin)


# ---- Register view -----------------------------------------------

REGISTER_ID           = 0x000
REGISTER_CTRL         = 0x004
REGISTER_STATUS       = 0x008
REGISTER_SOLVE_CYCLES = 0x00C
REGISTER_STEP         = {"gain": 0x010, "offset": 0x014, "mu": 0x018}
REGISTER_XMIN         = 0x01C
LANE_BASE             = 0x100
LANE_STRIDE           = 0x040
LANE_END              = 0x300

LANE_REGISTERS = {
    0x00: "GAIN",
    0x04: "OFFSET",
    0x08: "MU",
    0x0C: "LANE_STATUS",
    0x10: "ACOUNT_LO",
    0x14: "ACOUNT_HI",
    0x18: "ASUM_LO",
    0x1C: "ASUM_HI",
    0x20: "MSUM_LO",
    0x24: "MSUM_HI",
    0x28: "XCOUNT_LO",
    0x2C: "XCOUNT_HI",
    0x30: "XSUM_LO",
    0x34: "XSUM_HI",
    0x38: "XMEAN",
}

COEFFICIENT_REGISTERS = {"GAIN": "gain", "OFFSET": "offset", "MU": "mu"}


def lane_value(accumulator):
    return accumulator >> FRACTION_BITS


def coefficient_register(quantity, accumulator, hold):
    field = FIELDS[quantity]
    value = to_unsigned(lane_value(accumulator), field.bits)
    return (int(bool(hold)) << 31) | value


def decode_coefficient(quantity, data):
    field = FIELDS[quantity]
    if field.signed:
        value = to_signed(data, field.bits)
    else:
        value = to_unsigned(data, field.bits)
    return value, bool((data >> 31) & 1)


def sum_registers(sums, qualified):
    asum = to_unsigned(sums["ASUM"], 42)
    asum_high = to_unsigned(to_signed(asum >> 32, 10), 32)
    return {
        "LANE_STATUS": int(qualified),
        "ACOUNT_LO":   sums["ACOUNT"] & 0xFFFFFFFF,
        "ACOUNT_HI":   (sums["ACOUNT"] >> 32) & 0x1,
        "ASUM_LO":     asum & 0xFFFFFFFF,
        "ASUM_HI":     asum_high,
        "MSUM_LO":     sums["MSUM"] & 0xFFFFFFFF,
        "MSUM_HI":     (sums["MSUM"] >> 32) & 0x1FF,
        "XCOUNT_LO":   sums["XCOUNT"] & 0xFFFFFFFF,
        "XCOUNT_HI":   (sums["XCOUNT"] >> 32) & 0x1,
        "XSUM_LO":     sums["XSUM"] & 0xFFFFFFFF,
        "XSUM_HI":     (sums["XSUM"] >> 32) & 0xFF,
        "XMEAN":       sums["XMEAN"] & 0x7FFF,
    }


class UnmappedAddress(ValueError):
    pass


# ---- Window sequence ---------------------------------------------

class Calibrator:
    """Back-to-back windows on a periodic input, one call per apply.

    Every sample of a window is taken as corrected with the coefficients of
    the previous apply, and the sample before the first one counts for the
    crossing of lane 0 slot 0.
    """

    def __init__(self, samples, taps=DEFAULT_TAPS):
        if len(samples) % BLOCK or not samples:
            raise ValueError("input must hold whole blocks")
        self.samples = list(samples)
        self.period = len(samples) // BLOCK
        self.taps = taps
        self.enable = 0
        self.k = 12
        self.steps = {quantity: 8 for quantity in QUANTITIES}
        self.xmin = 64
        self.accumulators = {quantity: [FIELDS[quantity].reset << FRACTION_BITS] * LANES
                             for quantity in QUANTITIES}
        self.holds = {quantity: [False] * LANES for quantity in QUANTITIES}
        self.sums = [zero_sums() for _ in range(LANES)]
        self.qualified = [False] * LANES
        self.windows = 0

    # coefficients
    def load(self, quantity, lane, value, hold=False):
        self.accumulators[quantity][lane] = value << FRACTION_BITS
        self.holds[quantity][lane] = bool(hold)

    def coefficients(self):
        return {quantity: [lane_value(acc) for acc in self.accumulators[quantity]]
                for quantity in QUANTITIES}

    def corrected(self):
        values = self.coefficients()
        return correct(self.samples, values["gain"], values["offset"], values["mu"], self.taps)

    # one window
    def run_window(self, start_block=0):
        y = self.corrected()
        hist = histograms(y, start_block, 1 << self.k)
        sums = all_lane_sums(hist)
        self.accumulators, self.qualified = solve(
            sums, self.accumulators, self.holds, self.steps, self.xmin)
        self.sums = sums
        self.windows = (self.windows + 1) & 0xFFFF
        return sums

    def run(self, count, start_block=0):
        # A window of whole periods does not depend on where it starts.
        for _ in range(count):
            self.run_window(start_block)

    # register writes
    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REGISTER_CTRL:
            self.enable = data & 1
            self.k = (data >> 8) & 0x1F
        elif address in REGISTER_STEP.values():
            quantity = next(q for q, a in REGISTER_STEP.items() if a == address)
            self.steps[quantity] = data & 0xFFFF
        elif address == REGISTER_XMIN:
            self.xmin = data
        elif address in (REGISTER_ID, REGISTER_STATUS, REGISTER_SOLVE_CYCLES):
            pass
        else:
            lane, name = self.lane_register(address)
            if name in COEFFICIENT_REGISTERS:
                quantity = COEFFICIENT_REGISTERS[name]
                value, hold = decode_coefficient(quantity, data)
                self.load(quantity, lane, value, hold)

    # register reads
    def read(self, address):
        if address == REGISTER_ID:
            return ID_VALUE
        if address == REGISTER_CTRL:
            return (self.k << 8) | self.enable
        if address == REGISTER_STATUS:
            # READY, RUN and PHASE depend on timing, so only WINDOWS is modelled.
            return self.windows << 16
        if address == REGISTER_SOLVE_CYCLES:
            raise ValueError("SOLVE_CYCLES depends on timing and is not modelled")
        for quantity, step_address in REGISTER_STEP.items():
            if address == step_address:
                return self.steps[quantity]
        if address == REGISTER_XMIN:
            return self.xmin

        lane, name = self.lane_register(address)
        if name in COEFFICIENT_REGISTERS:
            quantity = COEFFICIENT_REGISTERS[name]
            return coefficient_register(quantity, self.accumulators[quantity][lane],
                                        self.holds[quantity][lane])
        return sum_registers(self.sums[lane], self.qualified[lane])[name]

    @staticmethod
    def lane_register(address):
        if address & 3 or not LANE_BASE <= address < LANE_END:
            raise UnmappedAddress(f"address 0x{address:03X} is not mapped")
        lane, offset = divmod(address - LANE_BASE, LANE_STRIDE)
        if offset not in LANE_REGISTERS:
            raise UnmappedAddress(f"address 0x{address:03X} is not mapped")
        return lane, LANE_REGISTERS[offset]
