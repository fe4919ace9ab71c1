from dataclasses import dataclass, field


# SIZES
LANES = 24
WDLY = (LANES - 1 + 3) // 4
OFF = 4 * WDLY - (LANES - 1)
MIN_PERIOD = 137
CFG_BITS = 119
SRAM_WORDS = 256
COH_STRIDE = 32                    # COH words per segment at every LANES
RAW_STRIDE = 32                    # RAW words per stored sub-burst
RAW_SLOTS = 32                     # sub-bursts held by RAW0 to RAW3
WORD_MAX = (1 << 32) - 1
TS_BITS = 56


# RESULT CODES
ACCEPT = 0x00
SAMPLE_LOST = 0x01
NO_PATH = 0x02
UNOBSERVABLE = 0x03
SPREAD = 0x04
EARLY_ENERGY = 0x05
SATURATED = 0x06

CODE_NAMES = {
    ACCEPT: "ACCEPT",
    SAMPLE_LOST: "SAMPLE_LOST",
    NO_PATH: "NO_PATH",
    UNOBSERVABLE: "UNOBSERVABLE",
    SPREAD: "SPREAD",
    EARLY_ENERGY: "EARLY_ENERGY",
    SATURATED: "SATURATED",
}


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# CONFIGURATION
FIELDS = (                         # name, lowest bit, width
    ("nseg_m1", 0, 3),
    ("nsb_m1", 3, 5),
    ("sb_period", 8, 10),
    ("sb_words", 18, 4),
    ("nco_freq", 22, 16),
    ("nco_phase", 38, 16),
    ("fp_thresh", 54, 28),
    ("fp_shift", 82, 3),
    ("spread_max", 85, 5),
    ("early", 90, 4),
    ("guard", 94, 3),
    ("early_shift", 97, 5),
    ("ant_delay", 102, 16),
    ("readout", 118, 1),
)


@dataclass
class Config:
    nseg_m1: int = 0
    nsb_m1: int = 0
    sb_period: int = MIN_PERIOD
    sb_words: int = 1
    nco_freq: int = 0
    nco_phase: int = 0
    fp_thresh: int = 0
    fp_shift: int = 0
    spread_max: int = 0
    early: int = 1
    guard: int = 0
    early_shift: int = 0
    ant_delay: int = 0
    readout: int = 0

    @classmethod
    def from_word(cls, word):
        values = {}
        for name, low, width in FIELDS:
            values[name] = (word >> low) & ((1 << width) - 1)
        return cls(**values)

    def word(self):
        value = 0
        for name, low, width in FIELDS:
            field_value = getattr(self, name)
            if not 0 <= field_value < (1 << width):
                raise ModelError(f"{name} = {field_value} does not fit in {width} bits")
            value |= field_value << low
        return value

    @property
    def nseg(self):
        return self.nseg_m1 + 1

    @property
    def nsb(self):
        return self.nsb_m1 + 1

    @property
    def subbursts(self):
        return self.nseg * self.nsb

    @property
    def window(self):
        return 8 * self.sb_words

    @property
    def words(self):
        return self.subbursts * self.sb_words

    @property
    def groups(self):
        return self.subbursts * self.sb_period

    @property
    def last_group(self):
        return (self.subbursts - 1) * self.sb_period + WDLY + self.window - 1

    def valid(self):
        return (self.sb_words >= 1
                and self.sb_period >= MIN_PERIOD
                and self.window + 2 * LANES + 2 <= self.sb_period
                and 1 <= self.early <= 8
                and self.guard < self.early)


# INPUT CONDITIONING
# S[a] = round(63 sin(2 pi a / 256)), half away from zero, for a = 0 to 64
SINE_TABLE = (
    0, 2, 3, 5, 6, 8, 9, 11, 12, 14, 15, 17, 18, 20, 21, 23,
    24, 26, 27, 28, 30, 31, 32, 34, 35, 36, 38, 39, 40, 41, 42, 43,
    45, 46, 47, 48, 49, 50, 51, 52, 52, 53, 54, 55, 56, 56, 57, 58,
    58, 59, 59, 60, 60, 61, 61, 61, 62, 62, 62, 63, 63, 63, 63, 63,
    63,
)


def sine(b):
    quadrant = b >> 6
    a = b & 63
    if quadrant == 0:
        return SINE_TABLE[a]
    if quadrant == 1:
        return SINE_TABLE[64 - a]
    if quadrant == 2:
        return -SINE_TABLE[a]
    return -SINE_TABLE[64 - a]


def cosine(b):
    return sine((b + 64) % 256)


def nco_phase(config, m):
    return (config.nco_phase + m * config.nco_freq) % 65536


def derotate(sample, phase):
    i, q = sample
    b = phase >> 8
    cos_value = cosine(b)
    sin_value = sine(b)
    y_i = i * cos_value + q * sin_value
    y_q = q * cos_value - i * sin_value
    return saturate((y_i + 16) >> 5, 7), saturate((y_q + 16) >> 5, 7)


def unpack_group(word):
    samples = []
    for i in range(4):
        samples.append((signed(word >> (12 * i), 6), signed(word >> (12 * i + 6), 6)))
    return samples


def pack_group(samples):
    word = 0
    for i, (sample_i, sample_q) in enumerate(samples):
        word |= (sample_i & 63) << (12 * i)
        word |= (sample_q & 63) << (12 * i + 6)
    return word


def derotate_groups(config, groups):
    derotated = []
    for n, group in enumerate(groups):
        for i, sample in enumerate(unpack_group(group)):
            derotated.append(derotate(sample, nco_phase(config, 4 * n + i)))
    return derotated


# TEMPLATE
def expand_nibble(nibble):
    chips = [0, 0, 0, 0]
    position = nibble & 3
    sign = -1 if nibble & 4 else 1
    chips[position] = sign
    if nibble & 8:
        chips[position ^ 2] = -sign
    return chips


def expand_template(words):
    chips = []
    for w in range(8 * len(words)):
        nibble = (words[w // 8] >> (4 * (w % 8))) & 15
        chips.extend(expand_nibble(nibble))
    return chips


# LANES
def correlate(chips, samples, start):
    lanes = []
    clips = []
    for k in range(LANES):
        acc_i = 0
        acc_q = 0
        clipped = False
        for w in range(len(chips) // 4):
            term_i = 0
            term_q = 0
            for i in range(4):
                chip = chips[4 * w + i]
                if chip:
                    sample_i, sample_q = samples[start + k + 4 * w + i]
                    term_i += chip * sample_i
                    term_q += chip * sample_q

            # The first add of a sub-burst replaces the accumulator, and every later add clamps.
            if w == 0:
                acc_i = term_i
                acc_q = term_q
            else:
                sum_i = acc_i + term_i
                sum_q = acc_q + term_q
                acc_i = saturate(sum_i, 14)
                acc_q = saturate(sum_q, 14)
                clipped = clipped or (acc_i, acc_q) != (sum_i, sum_q)
        lanes.append((acc_i, acc_q))
        clips.append(clipped)
    return lanes, clips


# PROFILE FOLD
def pack_pair(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def unpack_pair(word):
    return signed(word, 16), signed(word >> 16, 16)


@dataclass
class Memories:
    coh: list = field(default_factory=lambda: [None] * SRAM_WORDS)
    eng: list = field(default_factory=lambda: [None] * SRAM_WORDS)
    raw: list = field(default_factory=lambda: [[None] * SRAM_WORDS for _ in range(4)])

    def raw_location(self, j, k):
        slot = j % RAW_SLOTS
        per_macro = SRAM_WORDS // RAW_STRIDE
        return self.raw[slot // per_macro], (slot % per_macro) * RAW_STRIDE + k


def read(memory, address):
    # Unwritten words are None, so a read that would depend on an earlier
    # measurement or on power-up contents stops the model.
    word = memory[address]
    if word is None:
        raise ModelError(f"read of address {address}, not written in this measurement")
    return word


def fold(config, memories, j, lanes):
    segment, position = divmod(j, config.nsb)
    raw, raw_base = memories.raw_location(j, 0)
    first_path = None

    for k, (c_i, c_q) in enumerate(lanes):
        energy = c_i * c_i + c_q * c_q

        coh_address = segment * COH_STRIDE + k
        if position == 0:
            memories.coh[coh_address] = pack_pair(c_q, c_i)
        else:
            old_i, old_q = unpack_pair(read(memories.coh, coh_address))
            memories.coh[coh_address] = pack_pair(saturate(old_q + c_q, 16), saturate(old_i + c_i, 16))

        if j == 0:
            memories.eng[k] = energy
        else:
            memories.eng[k] = min(read(memories.eng, k) + energy, WORD_MAX)

        raw[raw_base + k] = pack_pair(c_q, c_i)

        if first_path is None and energy >= config.fp_thresh:
            first_path = k

    return first_path


# CHECK
@dataclass
class Decision:
    code: int
    fp_p: int
    e_max: int
    e_fp: int
    et: int
    e_early: object                # None when the early window is not observable
    fp_min: object
    fp_max: object
    clipped: bool = False          # a lane add left the 14-bit range in some sub-burst


def stored_subbursts(count):
    return range(max(0, count - RAW_SLOTS), count)


def check(config, memories, first_paths, lost=False, clipped=False):
    count = config.subbursts

    # Peak and profile first path
    eng = [read(memories.eng, k) for k in range(LANES)]
    e_max = max(eng)
    level = e_max >> config.fp_shift
    fp_p = next(k for k in range(LANES) if eng[k] >= level)
    e_fp = eng[fp_p]
    et = (e_fp >> config.early_shift) // count

    # Early window
    observable = fp_p >= config.early
    e_early = None
    if observable:
        e_early = 0
        for j in stored_subbursts(count):
            for k in range(fp_p - config.early, fp_p - config.guard):
                raw, address = memories.raw_location(j, k)
                c_i, c_q = unpack_pair(read(raw, address))
                e_early = max(e_early, c_i * c_i + c_q * c_q)

    # Decision
    paths = [tap for tap in first_paths if tap is not None]
    fp_min = min(paths) if paths else None
    fp_max = max(paths) if paths else None
    if lost:
        code = SAMPLE_LOST
    elif not paths:
        code = NO_PATH
    elif e_max == WORD_MAX or clipped:
        # A clipped ENG word or lane lowers the peak against the taps before it, so nothing
        # that uses fp_p is decided.
        code = SATURATED
    elif not observable:
        code = UNOBSERVABLE
    elif max(abs(fp_max - fp_p), abs(fp_min - fp_p)) > config.spread_max:
        code = SPREAD
    elif e_early > et:
        code = EARLY_ENERGY
    else:
        code = ACCEPT

    return Decision(code, fp_p, e_max, e_fp, et, e_early, fp_min, fp_max, clipped)


def result_word(config, decision, t0=0):
    if decision.code != ACCEPT:
        return decision.code << TS_BITS
    return (4 * t0 + OFF + decision.fp_p - config.ant_delay) % (1 << TS_BITS)


# READ-OUT
def readout_beats(config, memories):
    words = []
    for segment in range(config.nseg):
        for k in range(LANES):
            words.append(read(memories.coh, segment * COH_STRIDE + k))
    for k in range(LANES):
        words.append(read(memories.eng, k))
    if len(words) % 2:
        raise ModelError(f"{len(words)} profile words do not fill whole beats")
    return [(words[2 * b + 1] << 32) | words[2 * b] for b in range(len(words) // 2)]


# MEASUREMENT
@dataclass
class Measurement:
    config: Config
    beats: list
    decision: Decision
    first_paths: list              # fp_j of every sub-burst, None without a path
    lanes: list                    # (CI, CQ) of every sub-burst and tap
    clips: list                    # clip flag of every sub-burst and tap
    samples: list                  # derotated samples up to the last group used
    memories: Memories


def measure(config, words, groups, t0=0, lost=False):
    """Run one measurement and keep every intermediate result.

    groups are the smp_data words of the enabled cycles from the first one on.
    Groups after config.last_group reach no lane and are ignored. lost marks
    a measurement in which a sample group was lost, because the groups alone
    cannot show it.
    """
    if isinstance(config, int):
        config = Config.from_word(config)
    if not config.valid():
        raise ModelError(f"invalid configuration {config}")
    if len(words) != config.words:
        raise ModelError(f"{len(words)} keystream words given, {config.words} needed")
    if len(groups) <= config.last_group:
        raise ModelError(f"{len(groups)} sample groups given, {config.last_group + 1} needed")

    samples = derotate_groups(config, groups[:config.last_group + 1])
    memories = Memories()
    first_paths = []
    lanes = []
    clips = []

    for j in range(config.subbursts):
        chips = expand_template(words[j * config.sb_words:(j + 1) * config.sb_words])
        subburst_lanes, subburst_clips = correlate(chips, samples, 4 * j * config.sb_period + OFF)
        lanes.append(subburst_lanes)
        clips.append(subburst_clips)
        first_paths.append(fold(config, memories, j, subburst_lanes))

    decision = check(config, memories, first_paths, lost, any(any(flags) for flags in clips))
    beats = [result_word(config, decision, t0)]
    if config.readout:
        beats += readout_beats(config, memories)

    return Measurement(config, beats, decision, first_paths, lanes, clips, samples, memories)


def run(config, words, groups, t0=0, lost=False):
    """Return the result beats of one measurement: the result word, then the read-out."""
    return measure(config, words, groups, t0, lost).beats
