"""Bit-exact reference model of galangal_rfi, written from the Galangal-RFI specification and interface."""

from dataclasses import dataclass, field

CHANNELS = 256
ELEMENTS = 8
BURST_LENGTH = 16
BEAM_LATENCY = 7
THRU_LATENCY = 3
NEW_WEIGHTS_CYCLES = 128
UPDATE_LATENCY = 70

THRESHOLD_ADDR = 0x800
BLOCK_LENGTH_ADDR = 0x801
CONTROL_ADDR = 0x802
SHORT_BURSTS_ADDR = 0x803
UPDATE_DROPS_ADDR = 0x804
BYPASSED_UPDATES_ADDR = 0x805

RELEASES = ("1.2", "1.3")
COUNTER_MAX = 0xFFFF

RING_WRITE = 0
RING_READ = 1
RING_RESPONSE = 2
RING_REFUSED = 3

WEIGHT_MIN = -2048
WEIGHT_MAX = 2047
BEAM_MIN = -32768
BEAM_MAX = 32767


# bit fields

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pair(value):
    """Accept (re, im) tuples, plain integers or complex numbers with integer parts."""
    if isinstance(value, int):
        return (value, 0)
    if isinstance(value, complex):
        return (int(value.real), int(value.imag))
    return tuple(value)


def saturate(value, low, high):
    return max(low, min(high, value))


def count_up(value):
    return min(value + 1, COUNTER_MAX)


def unpack_snapshot(data):
    samples = []
    for index in range(ELEMENTS + 1):
        byte = (data >> (8 * index)) & 0xFF
        samples.append((signed(byte >> 4, 4), signed(byte, 4)))
    return samples


def pack_snapshot(samples):
    data = 0
    for index, (re, im) in enumerate(samples):
        data |= (((re & 0xF) << 4) | (im & 0xF)) << (8 * index)
    return data


def pack_weight(weight):
    re, im = weight
    return ((re & 0xFFF) << 12) | (im & 0xFFF)


def unpack_weight(field_value):
    return (signed(field_value >> 12, 12), signed(field_value, 12))


def store_words(weights, shift=0):
    """Macro words (mem0 word0, mem0 word1, mem1 word0, mem1 word1) of one channel."""
    words = []
    for memory in range(2):
        for word in range(2):
            even = weights[4 * memory + 2 * word]
            odd = weights[4 * memory + 2 * word + 1]
            words.append((shift << 48) | (pack_weight(odd) << 24) | pack_weight(even))
    return tuple(words)


def pack_ring_word(hop, opcode, address, data):
    return (hop << 46) | (opcode << 44) | ((address & 0xFFF) << 32) | (data & 0xFFFFFFFF)


def unpack_ring_word(word):
    return ((word >> 46) & 3, (word >> 44) & 3, (word >> 32) & 0xFFF, word & 0xFFFFFFFF)


def ring_pass(word):
    """Outgoing word for an incoming word that is not a request for this block."""
    hop, opcode, address, data = unpack_ring_word(word)
    if opcode in (RING_WRITE, RING_READ):
        return pack_ring_word(hop - 1, opcode, address, data)
    return pack_ring_word(min(hop + 1, 3), opcode, address, data)


# covariance and power

def snapshot_products(samples):
    rr, ri = samples[ELEMENTS]
    products = [(xr * rr + xi * ri, xi * rr - xr * ri) for xr, xi in samples[:ELEMENTS]]
    return products, rr * rr + ri * ri


def burst_products(snapshots):
    sums = [(0, 0)] * ELEMENTS
    power = 0
    for samples in snapshots:
        products, snapshot_power = snapshot_products(samples)
        sums = [(a + c, b + d) for (a, b), (c, d) in zip(sums, products)]
        power += snapshot_power
    return sums, power


# update engine

def normalize(sums):
    """Common shift of all sums so that the largest part magnitude lies in [2^14, 2^15]."""
    combined = 0
    for re, im in sums:
        combined |= abs(re) | abs(im)
    leading = combined.bit_length() - 1
    if leading >= 14:
        shift = leading - 14
        return [(re >> shift, im >> shift) for re, im in sums], -shift
    shift = 14 - leading
    return [(re << shift, im << shift) for re, im in sums], shift


def alpha_component(d, n):
    """d * 2^17 / n rounded half away from zero."""
    magnitude = ((abs(d) << 18) // n + 1) >> 1
    return -magnitude if d < 0 else magnitude


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def weight_shift(values):
    """Smallest common shift s in 0..2 that fits every part into 12 bits, and the shifted weights."""
    for shift in range(3):
        shifted = [(round_shift(re, shift), round_shift(im, shift)) for re, im in values]
        if all(WEIGHT_MIN <= part <= WEIGHT_MAX for weight in shifted for part in weight):
            return shifted, shift
    saturated = [(saturate(re, WEIGHT_MIN, WEIGHT_MAX), saturate(im, WEIGHT_MIN, WEIGHT_MAX)) for re, im in shifted]
    return saturated, 2


@dataclass
class EngineResult:
    weights: list
    shift: int
    bypass: bool
    normalized: list = None
    normalize_shift: int = 0
    n: int = 0
    d: tuple = (0, 0)
    alpha: tuple = (0, 0)
    unshifted: list = None


def engine_update(sums, power, weights, threshold):
    sums = [pair(value) for value in sums]
    weights = [pair(weight) for weight in weights]
    if power < threshold or all(re == 0 and im == 0 for re, im in sums):
        return EngineResult(list(weights), 0, True)

    c, normalize_shift = normalize(sums)

    n = sum(re * re + im * im for re, im in c)
    d_re = sum(cr * wr + ci * wi for (cr, ci), (wr, wi) in zip(c, weights))
    d_im = sum(cr * wi - ci * wr for (cr, ci), (wr, wi) in zip(c, weights))

    a_re = alpha_component(d_re, n)
    a_im = alpha_component(d_im, n)

    values = []
    for (cr, ci), (wr, wi) in zip(c, weights):
        p_re = a_re * cr - a_im * ci
        p_im = a_re * ci + a_im * cr
        q_re = (p_re + (1 << 16)) >> 17
        q_im = (p_im + (1 << 16)) >> 17
        values.append((wr - q_re, wi - q_im))

    new_weights, shift = weight_shift(values)
    return EngineResult(new_weights, shift, False, c, normalize_shift, n, (d_re, d_im), (a_re, a_im), values)


# beamformer

def beam_sample(weights, shift, samples):
    """y = sum conj(W_e) x_e, shifted left by s, divided by 4 with rounding, saturated to 16 bits."""
    acc_re = 0
    acc_im = 0
    weights = [pair(weight) for weight in weights]
    samples = [pair(sample) for sample in samples]
    for (wr, wi), (xr, xi) in zip(weights, samples[:ELEMENTS]):
        acc_re += wr * xr + wi * xi
        acc_im += wr * xi - wi * xr
    y_re = saturate(((acc_re << shift) + 2) >> 2, BEAM_MIN, BEAM_MAX)
    y_im = saturate(((acc_im << shift) + 2) >> 2, BEAM_MIN, BEAM_MAX)
    return (y_re, y_im)


def null_response(weights, shift, signature):
    """Beam of an interferer with the given signature, scaled to a largest part of 1, in weight steps."""
    largest = max(max(abs(re), abs(im)) for re, im in signature)
    acc_re = sum(wr * sr + wi * si for (wr, wi), (sr, si) in zip(weights, signature))
    acc_im = sum(wr * si - wi * sr for (wr, wi), (sr, si) in zip(weights, signature))
    return abs(complex(acc_re, acc_im)) * (1 << shift) / largest


# block model

@dataclass
class Update:
    channel: int
    burst_end: int
    weights: list
    shift: int
    arrival: int
    written: int = None
    dropped: bool = False


@dataclass
class Dump:
    cycle: int
    channel: int
    sums: list
    power: int
    weights: list
    threshold: int
    loaded: bool
    result: EngineResult
    update: Update = None


@dataclass
class Beam:
    valid: int = 0
    channel: int = 0
    sync: int = 0
    candidates: tuple = ((0, 0),)
    burst: int = -1


@dataclass
class Ports:
    beam: Beam
    thru_out: int


@dataclass
class _Burst:
    number: int
    channel: int
    start: int
    weight_sets: list
    count: int = 0
    sums: list = field(default_factory=lambda: [(0, 0)] * ELEMENTS)
    power: int = 0


class GalangalBlock:
    """Cycle model at the ports. Each step() is one rising clk edge with the core out of reset.

    From release 1.3 on, a read of a status counter clears it. A read between two steps lands in the
    cycle of the next step, so an event of that step is left in the cleared counter."""

    def __init__(self, update_latency=UPDATE_LATENCY, release="1.3"):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.update_latency = update_latency
        self.nominal = [[(0, 0)] * ELEMENTS for _ in range(CHANNELS)]
        self.reset()

    @property
    def clear_on_read(self):
        return self.release != "1.2"

    def reset(self):
        self.cycle = 0
        self.threshold = 0
        self.block_length = 16
        self.weights_loaded = 0
        self.short_bursts = 0
        self.update_drops = 0
        self.bypassed_updates = 0

        self.burst = None
        self.previous_channel = None
        self.previous_burst_channel = None
        self.rounds_in_block = 0
        self.block_count = 0
        self.this_block = [False] * CHANNELS
        self.mem_valid = [False] * CHANNELS
        self.stored_sums = [[(0, 0)] * ELEMENTS for _ in range(CHANNELS)]
        self.stored_power = [0] * CHANNELS
        self.burst_starts = []
        self.burst_number = 0

        self.applied = [[] for _ in range(CHANNELS)]
        self.pending = []
        self.buffer = None
        self.buffer_busy_until = -1

        self.beam_line = [Beam() for _ in range(BEAM_LATENCY)]
        self.thru_line = [0] * THRU_LATENCY
        self.dumps = []
        self.updates = []

    # ring side, at transaction level: the access lands in the current cycle

    def write(self, address, data):
        if address < 0x800:
            channel, element = divmod(address, ELEMENTS)
            self.nominal[channel][element] = unpack_weight(data & 0xFFFFFF)
        elif address == THRESHOLD_ADDR:
            self.threshold = data & 0xFFFFFFFF
        elif address == BLOCK_LENGTH_ADDR:
            self.block_length = data & 0xFFFF
        elif address == CONTROL_ADDR:
            self.weights_loaded = data & 1

    def read(self, address):
        if address < 0x800:
            channel, element = divmod(address, ELEMENTS)
            return pack_weight(self.nominal[channel][element])
        registers = {
            THRESHOLD_ADDR: self.threshold,
            BLOCK_LENGTH_ADDR: self.block_length,
            CONTROL_ADDR: self.weights_loaded,
            SHORT_BURSTS_ADDR: self.short_bursts,
            UPDATE_DROPS_ADDR: self.update_drops,
        }
        if self.clear_on_read:
            registers[BYPASSED_UPDATES_ADDR] = self.bypassed_updates
            if address == SHORT_BURSTS_ADDR:
                self.short_bursts = 0
            elif address == UPDATE_DROPS_ADDR:
                self.update_drops = 0
            elif address == BYPASSED_UPDATES_ADDR:
                self.bypassed_updates = 0
        return registers.get(address, 0)

    def ring_reset(self):
        """The ring side is not modelled, so a ring reset keeps every register and counter."""

    def load_nominal(self, channel, weights):
        for element, weight in enumerate(weights):
            self.write(channel * ELEMENTS + element, pack_weight(weight))

    # applied store

    def _write_buffer(self):
        now = self.cycle
        self.burst_starts = [start for start in self.burst_starts if start >= now - 3]
        free = not self.burst_starts
        if self.buffer is not None and free and now > self.buffer.arrival:
            self.buffer.written = now
            self.buffer_busy_until = now + 1
            self.buffer = None

        for update in [u for u in self.pending if u.arrival == now]:
            self.pending.remove(update)
            if self.buffer is not None or now <= self.buffer_busy_until:
                update.dropped = True
                self.update_drops = count_up(self.update_drops)
                self.applied[update.channel].remove(update)
            else:
                self.buffer = update

    def _weight_sets(self, channel):
        """Weights a burst of this channel starting now may use: the settled set first, then newer ones."""
        now = self.cycle
        history = self.applied[channel]
        settled = None
        for index, update in enumerate(history):
            if update.written is not None and update.written <= now and update.burst_end + NEW_WEIGHTS_CYCLES <= now:
                settled = index
        if settled is not None:
            del history[:settled]
        sets = [None] if settled is None else []
        for update in history:
            if update.burst_end < now:
                sets.append((update.weights, update.shift))
        return sets

    # snapshot path

    def _start_burst(self, channel, sync):
        if self.burst is not None and self.burst.count < BURST_LENGTH:
            self.short_bursts = count_up(self.short_bursts)

        if self.previous_burst_channel is None:
            new_block = True
        else:
            new_round = channel <= self.previous_burst_channel
            new_block = bool(sync) or (new_round and self.rounds_in_block >= max(self.block_length, 1))
            if new_round and not new_block:
                self.rounds_in_block += 1
        if new_block:
            self.rounds_in_block = 1
            self.block_count += 1
            self.this_block = [False] * CHANNELS
        self.previous_burst_channel = channel

        # a burst that started in the previous cycle loses its second weight read
        if self.burst is not None and self.burst.start == self.cycle - 1:
            self.beam_line[-1].candidates = ((0, 0),) * len(self.beam_line[-1].candidates)

        self.burst_starts.append(self.cycle)
        self.burst = _Burst(self.burst_number, channel, self.cycle, self._weight_sets(channel))
        self.burst_number += 1

    def _end_burst(self):
        burst = self.burst
        channel = burst.channel
        replace = not self.this_block[channel]
        if replace and self.mem_valid[channel]:
            self._dump(channel)
        if replace:
            self.stored_sums[channel] = list(burst.sums)
            self.stored_power[channel] = burst.power
        else:
            self.stored_sums[channel] = [(a + c, b + d) for (a, b), (c, d) in zip(self.stored_sums[channel], burst.sums)]
            self.stored_power[channel] += burst.power
        self.this_block[channel] = True
        self.mem_valid[channel] = True

    def _dump(self, channel):
        sums = list(self.stored_sums[channel])
        power = self.stored_power[channel]
        weights = list(self.nominal[channel])
        result = engine_update(sums, power, weights, self.threshold)
        dump = Dump(self.cycle, channel, sums, power, weights, self.threshold, bool(self.weights_loaded), result)
        if result.bypass and self.clear_on_read:
            self.bypassed_updates = count_up(self.bypassed_updates)
        if self.weights_loaded:
            update = Update(channel, self.cycle, result.weights, result.shift, self.cycle + self.update_latency)
            dump.update = update
            self.pending.append(update)
            self.applied[channel].append(update)
            self.updates.append(update)
        self.dumps.append(dump)

    def step(self, valid=0, data=0, channel=0, sync=0, thru_in=0):
        if not isinstance(data, int):
            data = pack_snapshot(data)
        self._write_buffer()

        beam = Beam()
        if valid:
            samples = unpack_snapshot(data)
            start = (self.previous_channel is None or channel != self.previous_channel
                     or (self.burst is not None and self.burst.count == BURST_LENGTH))
            if start:
                self._start_burst(channel, sync)
            self.previous_channel = channel

            burst = self.burst
            candidates = []
            for weight_set in burst.weight_sets:
                if weight_set is None:
                    candidates.append((0, 0))
                else:
                    candidates.append(beam_sample(weight_set[0], weight_set[1], samples))
            beam = Beam(1, channel, 1 if sync else 0, tuple(candidates), burst.number)

            products, power = snapshot_products(samples)
            burst.sums = [(a + c, b + d) for (a, b), (c, d) in zip(burst.sums, products)]
            burst.power += power
            burst.count += 1
            if burst.count == BURST_LENGTH:
                self._end_burst()

        self.beam_line.append(beam)
        out_beam = self.beam_line.pop(0)
        self.thru_line.append(thru_in)
        thru_out = self.thru_line.pop(0)
        self.cycle += 1
        return Ports(out_beam, thru_out)
