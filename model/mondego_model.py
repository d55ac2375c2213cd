# =============================================================================
# mondego_model.py : bit-accurate reference model of mondego_dec
# =============================================================================

import math
from dataclasses import dataclass, field

# =============================================================================
# Constants
# =============================================================================

LANES            = 3
BANK_WORDS       = 256
DELAY_WORDS      = 256
PLAN_STRIDE      = 48
NARROW_OFFSET    = 16
PAGE_BASE        = (192, 224)

TABLE_SIZE       = 256
TABLE_AMPLITUDE  = 2047
PHASE_BITS       = 24
INDEX_SHIFT      = 14
CIC_ORDER        = 4
FIR_SHIFT        = 11
UPDATE_SHIFT     = 8
SUM_BITS         = 48

RESET_CONTROL    = 0x0000_0007
RESET_NCO_FREQ   = 0x0040_0000
RESET_LMS_CONFIG = 0x001C_1008
RESET_TUNE_CODE  = 0x8000_0000

MASK32           = 0xFFFF_FFFF
CODE_MAX         = MASK32


@dataclass(frozen=True)
class Mode:
    name:       str
    decimation: int
    shift:      int
    segment:    int

    @property
    def taps(self):
        return self.segment * LANES

    @property
    def first_output(self):
        return self.taps // 2 - 1


MODES = {
    "wide":   Mode("wide",   8,  12, 16),
    "narrow": Mode("narrow", 16, 16, 32),
}

# =============================================================================
# Integer helpers
# =============================================================================


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def word_value(nibble):
    return signed(nibble, 4)

# =============================================================================
# Registers
# =============================================================================


@dataclass(frozen=True)
class Config:
    run:          bool
    tune_enable:  bool
    adapt_enable: bool
    plan_select:  int
    nco_freq:     int
    window_log2:  int
    step_shift:   int
    tap_shift:    int


def decode_registers(control=RESET_CONTROL, nco_freq=RESET_NCO_FREQ,
                     lms_config=RESET_LMS_CONFIG):
    return Config(
        run          = bool(control & 0x1),
        tune_enable  = bool(control & 0x2),
        adapt_enable = bool(control & 0x4),
        plan_select  = (control >> 4) & 0x3,
        nco_freq     = nco_freq & 0xFF_FFFF,
        window_log2  = clamp(lms_config & 0xF, 7, 14),
        step_shift   = (lms_config >> 8) & 0x3F,
        tap_shift    = (lms_config >> 16) & 0x3F,
    )

# =============================================================================
# NCO
# =============================================================================


def sine_table():
    table = []
    for address in range(TABLE_SIZE):
        value = TABLE_AMPLITUDE * math.sin(2 * math.pi * (address + 0.5) / 1024)
        table.append(math.floor(value + 0.5))
    return table


def table_sine(table, index):
    quadrant = index >> 8
    address  = index & 0xFF
    if quadrant == 0:
        return table[address]
    if quadrant == 1:
        return table[255 - address]
    if quadrant == 2:
        return -table[address]
    return -table[255 - address]


def nco(count, frequency):
    table  = sine_table()
    phase  = 0
    cosine = []
    sine   = []
    for _ in range(count):
        index = phase >> INDEX_SHIFT
        sine.append(table_sine(table, index))
        cosine.append(table_sine(table, (index + 256) & 0x3FF))
        phase = (phase + frequency) & ((1 << PHASE_BITS) - 1)
    return cosine, sine

# =============================================================================
# Mixer
# =============================================================================


def mixer(words, cosine, sine):
    mix_i = []
    mix_q = []
    for nibble, cos_value, sin_value in zip(words, cosine, sine):
        d = word_value(nibble)
        mix_i.append(signed(d * cos_value, 16))
        mix_q.append(signed(-(d * sin_value), 16))
    return mix_i, mix_q

# =============================================================================
# CIC decimator
# =============================================================================


def cic(inputs, mode):
    integrators = [0] * CIC_ORDER
    delays      = [0] * CIC_ORDER
    outputs     = []
    for w, value in enumerate(inputs):
        for stage in range(CIC_ORDER):
            value = (integrators[stage] + value) & MASK32
            integrators[stage] = value
        if w % mode.decimation != mode.decimation - 1:
            continue
        for stage in range(CIC_ORDER):
            previous      = delays[stage]
            delays[stage] = value
            value         = (value - previous) & MASK32
        outputs.append(signed(signed(value, 32) >> mode.shift, 16))
    return outputs

# =============================================================================
# Coefficient words
# =============================================================================


def plan_word_taps(word):
    return signed(word, 12), signed(word >> 12, 12)


def page_word_taps(word):
    h16_i = signed(((word & 0xFFF) << 4) | ((word >> 24) & 0xF), 16)
    h16_q = signed((((word >> 12) & 0xFFF) << 4) | ((word >> 28) & 0xF), 16)
    return h16_i, h16_q


def pack_page_word(h16_i, h16_q):
    h16_i &= 0xFFFF
    h16_q &= 0xFFFF
    return ((h16_q & 0xF) << 28) | ((h16_i & 0xF) << 24) \
        | ((h16_q >> 4) << 12) | (h16_i >> 4)


def pack_plan_word(tap_i, tap_q):
    return ((tap_q & 0xFFF) << 12) | (tap_i & 0xFFF)

# =============================================================================
# FIR lane
# =============================================================================


class Lane:
    def __init__(self, index, mode, bank):
        self.index        = index
        self.mode         = mode
        self.coefficients = list(bank) + [0] * (BANK_WORDS - len(bank))
        self.delay        = [0] * DELAY_WORDS

    def page_copy(self, plan_set):
        base = PLAN_STRIDE * plan_set
        if self.mode.name == "narrow":
            base += NARROW_OFFSET
        for t in range(self.mode.segment):
            word = self.coefficients[base + t] & 0xFF_FFFF
            for page_base in PAGE_BASE:
                self.coefficients[page_base + t] = word

    def write_sample(self, n, sample_i, sample_q):
        self.delay[n % DELAY_WORDS] = ((sample_q & 0xFFFF) << 16) | (sample_i & 0xFFFF)

    def read_sample(self, n):
        word = self.delay[n % DELAY_WORDS]
        return signed(word, 16), signed(word >> 16, 16)

    def newest(self, m):
        return 2 * m + 1 - self.index * self.mode.segment

    def partial_sum(self, m, page):
        acc_i  = 0
        acc_q  = 0
        newest = self.newest(m)
        for t in range(self.mode.segment):
            h16_i, h16_q = page_word_taps(self.coefficients[PAGE_BASE[page] + t])
            tap_i = h16_i >> 4
            tap_q = h16_q >> 4
            x_i, x_q = self.read_sample(newest - t)
            acc_i += tap_i * x_i - tap_q * x_q
            acc_q += tap_i * x_q + tap_q * x_i
        return acc_i, acc_q

    def tap_update(self, mu, page, tap_error):
        newest = self.newest(mu)
        shadow = PAGE_BASE[1 - page]
        for t in range(self.mode.segment):
            h16_i, h16_q = page_word_taps(self.coefficients[PAGE_BASE[page] + t])
            x_i, x_q = self.read_sample(newest - t)
            h16_i = saturate(h16_i + ((tap_error * x_i) >> UPDATE_SHIFT), 16)
            h16_q = saturate(h16_q - ((tap_error * x_q) >> UPDATE_SHIFT), 16)
            self.coefficients[shadow + t] = pack_page_word(h16_i, h16_q)

    def page_taps(self, page):
        return [page_word_taps(self.coefficients[PAGE_BASE[page] + t])
                for t in range(self.mode.segment)]

# =============================================================================
# Lane combine
# =============================================================================


def combine(partials):
    acc_i = sum(partial[0] for partial in partials)
    acc_q = sum(partial[1] for partial in partials)
    bb_i  = saturate((acc_i + (1 << (FIR_SHIFT - 1))) >> FIR_SHIFT, 16)
    bb_q  = saturate((acc_q + (1 << (FIR_SHIFT - 1))) >> FIR_SHIFT, 16)
    return bb_i, bb_q

# =============================================================================
# LMS engine
# =============================================================================


@dataclass(frozen=True)
class Window:
    index:     int
    last:      int
    error:     int
    ntf_error: int
    step:      int
    code:      int
    tap_error: int
    mu:        int


class LmsEngine:
    def __init__(self, config, tune_code):
        self.config     = config
        self.length     = 1 << config.window_log2
        self.code       = tune_code & CODE_MAX
        self.count      = 0
        self.previous_c = (0, 0)
        self.previous_e = (0, 0)
        self.sum_a      = 0
        self.sum_b      = 0

    def take(self, c_i, c_q):
        e_i = saturate(c_i - self.previous_c[0], 16)
        e_q = saturate(c_q - self.previous_c[1], 16)
        self.sum_a = signed(self.sum_a + self.previous_e[0] * e_q, SUM_BITS)
        self.sum_b = signed(self.sum_b + self.previous_e[1] * e_i, SUM_BITS)
        self.previous_c = (c_i, c_q)
        self.previous_e = (e_i, e_q)

        n = self.count
        self.count += 1
        if n % self.length != self.length - 1:
            return None

        error = self.sum_a - self.sum_b
        self.sum_a = 0
        self.sum_b = 0
        step = error >> self.config.step_shift
        if self.config.tune_enable:
            self.code = clamp(self.code + step, 0, CODE_MAX)
        return Window(
            index     = n // self.length,
            last      = n,
            error     = error,
            ntf_error = saturate(error, 32),
            step      = step,
            code      = self.code,
            tap_error = saturate(error >> self.config.tap_shift, 8),
            mu        = (n + 1) // 2,
        )

# =============================================================================
# Block
# =============================================================================


@dataclass
class Result:
    mode:         Mode
    config:       Config
    outputs:      list = field(default_factory=list)
    windows:      list = field(default_factory=list)
    samples_i:    list = field(default_factory=list)
    samples_q:    list = field(default_factory=list)
    swaps:        list = field(default_factory=list)
    lanes:        list = field(default_factory=list)
    active_page:  int  = 0


def run(words, banks, mode_name, control=RESET_CONTROL, nco_freq=RESET_NCO_FREQ,
        lms_config=RESET_LMS_CONFIG, tune_code=RESET_TUNE_CODE):
    mode   = MODES[mode_name]
    config = decode_registers(control, nco_freq, lms_config)
    result = Result(mode, config)
    if not config.run:
        return result

    # restart
    lanes = [Lane(k, mode, banks[k]) for k in range(LANES)]
    for lane in lanes:
        lane.page_copy(config.plan_select)
    page = 0

    # front end
    usable = len(words) - len(words) % mode.decimation
    cosine, sine = nco(usable, config.nco_freq)
    mix_i, mix_q = mixer(words[:usable], cosine, sine)
    samples_i = cic(mix_i, mode)
    samples_q = cic(mix_q, mode)

    # sample loop
    lms     = LmsEngine(config, tune_code)
    updates = {}
    swap_at = None
    for n, (c_i, c_q) in enumerate(zip(samples_i, samples_q)):
        for lane in lanes:
            lane.write_sample(n, c_i, c_q)

        window = lms.take(c_i, c_q)
        if window is not None:
            result.windows.append(window)
            if config.adapt_enable:
                updates[window.mu] = window.tap_error

        if n % 2 == 0:
            continue
        m = n // 2
        if m == swap_at:
            page ^= 1
            result.swaps.append(m)
            swap_at = None

        partials = [lane.partial_sum(m, page) for lane in lanes]
        if m >= mode.first_output:
            result.outputs.append((m,) + combine(partials))

        if m in updates:
            tap_error = updates.pop(m)
            for lane in lanes:
                lane.tap_update(m, page, tap_error)
            swap_at = m + 2

    result.samples_i   = samples_i
    result.samples_q   = samples_q
    result.lanes       = lanes
    result.active_page = page
    return result
