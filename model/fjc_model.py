from collections import deque

# SIZES AND PIPELINE CONSTANTS
SAMPLES = 48
TABLE_ROWS = 128
TABLE_ENTRIES = TABLE_ROWS * SAMPLES
IN_BITS = 8
OUT_BITS = 10
WORD_BITS = 10
STATE_BITS = 12
LATENCY = 13
DLY_LEAD = 7
SYNC_LEAD = 10

DELAY_MIN = -256
DELAY_MAX = 255
FORM_TO_BLOCK = 6                  # formation register to the block that uses it
RELEASE_EDGES = 2                  # clock edges ignored after rst_n rises


# FIELD HELPERS
def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, low, high):
    return max(low, min(high, value))


def check_state(value):
    # Raise rather than wrap, because the Horner states are bounded inside 12 bits at full scale.
    limit = 1 << (STATE_BITS - 1)
    if not -limit <= value < limit:
        raise OverflowError(f"Horner state {value} does not fit {STATE_BITS} bits")
    return value


# DELAY FORMATION
def form_delay(word, entry):
    """Saturated delay d in 1/256 sample from the signed delay word and table entry."""
    return saturate(word + entry, DELAY_MIN, DELAY_MAX)


def split_delay(delay):
    """Integer part k (0 or -1) and fraction mu (0 to 255) of a saturated delay."""
    return delay >> 8, delay & 0xFF


# FARROW ARITHMETIC
def sub_filters(x1, x0, xm1, xm2):
    c0 = x0
    c1 = -85 * x1 - 128 * x0 + 256 * xm1 - 43 * xm2
    c2 = 128 * x1 - 256 * x0 + 128 * xm1
    c3 = -43 * x1 + 128 * x0 - 128 * xm1 + 43 * xm2
    return c0, c1, c2, c3


def horner(coefficients, mu):
    c0, c1, c2, c3 = coefficients
    h1 = check_state((c3 * mu + 256 * c2) >> 14)
    h2 = check_state((h1 * mu + 4 * c1) >> 8)
    h3 = check_state((h2 * mu + 1024 * c0) >> 8)
    return h1, h2, h3


def round_output(h3):
    limit = 1 << (OUT_BITS - 1)
    return saturate((h3 + 2) >> 2, -limit, limit - 1)


def interpolate(taps, mu):
    """Output for the taps (x1, x0, xm1, xm2) at fraction mu."""
    return round_output(horner(sub_filters(*taps), mu)[2])


# WINDOW SELECTION
def window(index, delay, previous, current, following):
    """Taps of sample index within a block. previous and following are None when their block was not valid."""
    k, mu = split_delay(delay)
    centre = index - k
    taps = []
    for offset in (1, 0, -1, -2):
        position = centre + offset
        if position < 0:
            tap = previous[position + SAMPLES] if previous else 0
        elif position >= SAMPLES:
            tap = following[position - SAMPLES] if following else 0
        else:
            tap = current[position]
        taps.append(tap)
    return tuple(taps), mu


def process_block(previous, current, following, delays):
    """Interpolated (I, Q) results of one block of (I, Q) samples with its 48 delays."""
    channels = []
    for part in range(2):
        def select(block):
            return [sample[part] for sample in block] if block else None
        parts = select(previous), select(current), select(following)
        channels.append([interpolate(*window(index, delays[index], *parts)) for index in range(SAMPLES)])
    return list(zip(*channels))


# BUS PACKING
def pack_adc(samples):
    bus = 0
    for index, (i, q) in enumerate(samples):
        bus |= (to_unsigned(i, IN_BITS) | to_unsigned(q, IN_BITS) << IN_BITS) << (2 * IN_BITS * index)
    return bus


def unpack_adc(bus):
    samples = []
    for index in range(SAMPLES):
        word = bus >> (2 * IN_BITS * index)
        samples.append((to_signed(word, IN_BITS), to_signed(word >> IN_BITS, IN_BITS)))
    return samples


def pack_out(results):
    bus = 0
    for index, (i, q) in enumerate(results):
        bus |= (to_unsigned(i, OUT_BITS) | to_unsigned(q, OUT_BITS) << OUT_BITS) << (2 * OUT_BITS * index)
    return bus


def unpack_out(bus):
    results = []
    for index in range(SAMPLES):
        word = bus >> (2 * OUT_BITS * index)
        results.append((to_signed(word, OUT_BITS), to_signed(word >> OUT_BITS, OUT_BITS)))
    return results


# PORT MODEL
class Block:
    def __init__(self, samples, valid, delays):
        self.samples = samples
        self.valid = valid
        self.delays = delays


class PortModel:
    """Cycle model of fjc_top at its core ports. Call step() once per rising clk edge."""

    def __init__(self, table=None):
        self.table = [to_signed(entry, WORD_BITS) for entry in table] if table else [0] * TABLE_ENTRIES
        self.out_data = 0
        self.reset()

    def reset(self):
        """State once the synchronized core reset has released, after a reset of at least the minimum length."""
        self.pending = (0, 0)
        self.active = (0, 0)
        self.sync_q = 0
        self.word_q = 0
        self.word_seen = False
        self.pointer = 0
        self.read_data = [0] * SAMPLES
        self.read_enable = 0
        self.jitter_q = [0] * SAMPLES
        self.formed = deque([[0] * SAMPLES for _ in range(FORM_TO_BLOCK)])
        self.previous = Block([(0, 0)] * SAMPLES, 0, [0] * SAMPLES)
        self.current = Block([(0, 0)] * SAMPLES, 0, [0] * SAMPLES)
        self.results = deque([None] * (LATENCY - 2))
        self.out_valid = 0
        self.strobe_seen = False
        self.sat_seen = False
        self.clear_request = (False, False)
        self.release = 0

    # CONFIGURATION AND STATUS
    def configure(self, jitter_enable, rows_m1):
        """The core has captured a new configuration. It takes effect where the pointer next returns to row 0."""
        self.pending = (int(jitter_enable) & 1, rows_m1 & (TABLE_ROWS - 1))

    def write_entry(self, row, entry, value):
        self.table[row * SAMPLES + entry] = to_signed(value, WORD_BITS)

    def clear_sticky(self, strobe=False, saturation=False):
        """Clear the sticky flags at the next edge. An event at that edge wins."""
        self.clear_request = (strobe, saturation)

    # ONE CLOCK EDGE
    def step(self, adc_data, adc_valid, dly_word, dly_valid, dly_sync, rst_n=1):
        """Outputs (out_data, out_valid) that a receiver samples at this edge, then the edge's update."""
        outputs = (self.out_data, self.out_valid)

        if not rst_n:
            self.reset()
            self.release = RELEASE_EDGES
            return outputs
        if self.release:
            self.release -= 1
            return outputs

        # output register
        loaded = self.results.popleft()
        self.out_valid = 0
        if loaded is not None:
            self.out_valid = 1
            self.out_data = loaded

        # new block, and the one before it
        samples = adc_data if isinstance(adc_data, list) else unpack_adc(adc_data)
        arriving = Block(samples, int(adc_valid), self.formed.popleft())
        result = None
        if self.current.valid:
            previous = self.previous.samples if self.previous.valid else None
            following = arriving.samples if arriving.valid else None
            result = pack_out(process_block(previous, self.current.samples, following, self.current.delays))
        self.results.append(result)
        self.previous = self.current
        self.current = arriving

        # formation and sticky flags
        clear_strobe, clear_saturation = self.clear_request
        self.clear_request = (False, False)
        if clear_strobe:
            self.strobe_seen = False
        if clear_saturation:
            self.sat_seen = False
        sums = [self.word_q + entry for entry in self.jitter_q]
        self.formed.append([form_delay(self.word_q, entry) for entry in self.jitter_q])
        if self.word_seen and any(value < DELAY_MIN or value > DELAY_MAX for value in sums):
            self.sat_seen = True
        if self.sync_q:
            self.strobe_seen = True

        # table read, pointer and configuration
        self.jitter_q = list(self.read_data) if self.read_enable else [0] * SAMPLES
        row = self.pointer * SAMPLES
        self.read_data = self.table[row:row + SAMPLES]
        self.read_enable = self.active[0]
        if self.sync_q or self.pointer == self.active[1]:
            self.pointer = 0
            self.active = self.pending
        else:
            self.pointer += 1

        # west edge capture
        self.sync_q = int(dly_sync)
        if dly_valid:
            self.word_q = to_signed(dly_word, WORD_BITS)
            self.word_seen = True

        return outputs
