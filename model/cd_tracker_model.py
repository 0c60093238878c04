# ----------------------------------------------------------------------------
# cd_tracker_model.py : bit-exact reference model of cd_tracker
# ----------------------------------------------------------------------------

import math

import numpy as np

# Sizes
POINTS = 512
STAGES = 9
TABLE_ROWS = 256
COEFFICIENTS_PER_ROW = 4
HISTORY_DEPTH = 64
PHASE_BITS = 28
TABLE_AMPLITUDE = 32752
SLOPE_CONSTANT = 6434
COST_MAX = (1 << 40) - 1
SETTING_FRACTION_BITS = 6
SETTING_ACC_MIN = -(1 << 25)
SETTING_ACC_MAX = (1 << 25) - (1 << SETTING_FRACTION_BITS)
HISTORY_SHIFT = 8
INPUT_SHIFT = 5
FORWARD_SCALED_STAGES = 5
INVERSE_SCALED_STAGES = 4
R_MAX = 32
W_MAX = 256

# Status flag bits
FLAG_COST_SATURATED = 1 << 0
FLAG_CURVATURE_NONPOSITIVE = 1 << 1
FLAG_STEP_CLAMPED = 1 << 2
FLAG_SETTING_SATURATED = 1 << 3
FLAG_HISTORY_RESTARTED = 1 << 4
FLAG_STRAY_BEAT = 1 << 5
FLAG_LAST_MISPLACED = 1 << 6
FLAG_STRAY_ACK = 1 << 7


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def rhe(x, n):
    """Round x / 2**n half to even; x is an int or an int64 array."""
    if n == 0:
        return x
    q = x >> n
    r = x - (q << n)
    half = 1 << (n - 1)
    up = (r > half) | ((r == half) & ((q & 1) == 1))
    if isinstance(x, np.ndarray):
        return q + up.astype(np.int64)
    return q + int(up)


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def signed_frequency(index, size):
    return index if index < size // 2 else index - size


# ----------------------------------------------------------------------------
# Quarter-wave lookup with first-order interpolation
# ----------------------------------------------------------------------------

COS_TABLE = [int(math.floor(TABLE_AMPLITUDE * math.cos(2 * math.pi * i / 1024) + 0.5)) for i in range(256)]
SIN_TABLE = [int(math.floor(TABLE_AMPLITUDE * math.sin(2 * math.pi * i / 1024) + 0.5)) for i in range(256)]


def lookup(phase):
    """Coefficient exp(-j 2 pi phase / 2**28) as 12-bit (I, Q)."""
    phase &= (1 << PHASE_BITS) - 1
    quadrant = phase >> 26
    index = (phase >> 18) & 0xFF
    fraction = (phase >> 6) & 0xFFF
    delta = (fraction * SLOPE_CONSTANT) >> 16
    table_cos = COS_TABLE[index]
    table_sin = SIN_TABLE[index]
    cos16 = table_cos - rhe(delta * table_sin, 16)
    sin16 = table_sin + rhe(delta * table_cos, 16)
    cos12 = min(rhe(cos16, 4), 2047)
    sin12 = min(rhe(sin16, 4), 2047)
    if quadrant == 0:
        c, s = cos12, sin12
    elif quadrant == 1:
        c, s = -sin12, cos12
    elif quadrant == 2:
        c, s = -cos12, -sin12
    else:
        c, s = sin12, -cos12
    return c, -s


def lookup_array(phases):
    pairs = [lookup(int(p)) for p in phases]
    return np.array([p[0] for p in pairs], dtype=np.int64), np.array([p[1] for p in pairs], dtype=np.int64)


def twiddle_phase(exponent, inverse):
    """Phase word of W^exponent (forward) or its conjugate (inverse)."""
    phase = exponent << (PHASE_BITS - 9)
    if inverse:
        phase = -phase
    return phase & ((1 << PHASE_BITS) - 1)


def chirp_phase(delta, frequency):
    f = signed_frequency(frequency, POINTS)
    return (delta * 16 * f * f) & ((1 << PHASE_BITS) - 1)


def table_phase(setting, bin_index):
    k = signed_frequency(bin_index, 1024)
    return (setting * 4 * k * k) & ((1 << PHASE_BITS) - 1)


# ----------------------------------------------------------------------------
# Butterfly arithmetic
# ----------------------------------------------------------------------------

def multiply(re, im, c_re, c_im):
    """14-bit complex times 12-bit complex, rounded and saturated to 14 bits."""
    p_re = re * c_re - im * c_im
    p_im = re * c_im + im * c_re
    return sat(rhe(p_re, 11), 14), sat(rhe(p_im, 11), 14)


def butterfly(a, b, scale):
    """Sum and difference of two products, then the stage scaling."""
    shift = 1 if scale else 0
    top = (sat(rhe(a[0] + b[0], shift), 14), sat(rhe(a[1] + b[1], shift), 14))
    bottom = (sat(rhe(a[0] - b[0], shift), 14), sat(rhe(a[1] - b[1], shift), 14))
    return top, bottom


# ----------------------------------------------------------------------------
# Transforms
# ----------------------------------------------------------------------------

def forward_transform(re, im):
    """512-point DIT, natural order in, bit-reversed order out, in place."""
    re = re.copy()
    im = im.copy()
    for stage in range(STAGES):
        half = 256 >> stage
        log_half = half.bit_length() - 1
        top = np.array([i for i in range(POINTS) if not i & half], dtype=np.int64)
        bottom = top + half
        exponents = [bit_reverse(int(i) >> (log_half + 1), stage) * half for i in top]
        b_re = re[bottom]
        b_im = im[bottom]
        w_re, w_im = lookup_array([twiddle_phase(e, False) for e in exponents])
        m_re, m_im = multiply(b_re, b_im, w_re, w_im)
        bypass = np.array([e == 0 for e in exponents])
        m_re = np.where(bypass, b_re, m_re)
        m_im = np.where(bypass, b_im, m_im)
        (t_re, t_im), (d_re, d_im) = butterfly((re[top], im[top]), (m_re, m_im), stage < FORWARD_SCALED_STAGES)
        re[top], im[top] = t_re, t_im
        re[bottom], im[bottom] = d_re, d_im
    return re, im


def inverse_transform(re, im, delta):
    """512-point DIT, bit-reversed order in, natural order out.

    delta is the trial offset in setting units, or None for the current
    setting, whose first stage bypasses both multipliers.
    """
    re = re.copy()
    im = im.copy()
    for stage in range(STAGES):
        half = 1 << stage
        top = np.array([i for i in range(POINTS) if not i & half], dtype=np.int64)
        bottom = top + half
        a_re, a_im = re[top], im[top]
        b_re, b_im = re[bottom], im[bottom]
        if stage == 0:
            if delta is not None:
                ca_re, ca_im = lookup_array([chirp_phase(delta, bit_reverse(int(i), 9)) for i in top])
                cb_re, cb_im = lookup_array([chirp_phase(delta, bit_reverse(int(i), 9)) for i in bottom])
                a_re, a_im = multiply(a_re, a_im, ca_re, ca_im)
                b_re, b_im = multiply(b_re, b_im, cb_re, cb_im)
        else:
            exponents = [(int(i) & (half - 1)) * (256 >> stage) for i in top]
            w_re, w_im = lookup_array([twiddle_phase(e, True) for e in exponents])
            m_re, m_im = multiply(b_re, b_im, w_re, w_im)
            bypass = np.array([e == 0 for e in exponents])
            b_re = np.where(bypass, b_re, m_re)
            b_im = np.where(bypass, b_im, m_im)
        (t_re, t_im), (d_re, d_im) = butterfly((a_re, a_im), (b_re, b_im), stage < INVERSE_SCALED_STAGES)
        re[top], im[top] = t_re, t_im
        re[bottom], im[bottom] = d_re, d_im
    return re, im


# ----------------------------------------------------------------------------
# Cost
# ----------------------------------------------------------------------------

def cost(outputs, radius, overlap):
    """Constant-modulus cost over both polarizations, saturated at 40 bits."""
    total = 0
    positions = np.arange(POINTS)
    kept = (positions >= overlap) & (positions < POINTS - overlap)
    for re, im in outputs:
        i9 = re >> 5
        q9 = im >> 5
        error = i9 * i9 + q9 * q9 - radius
        total += int(np.sum((error * error)[kept]))
    return min(total, COST_MAX)


# ----------------------------------------------------------------------------
# Block input
# ----------------------------------------------------------------------------

def unpack_beats(beats):
    """64 beats of 256 bits to two polarizations of 14-bit words."""
    x_re = np.zeros(POINTS, dtype=np.int64)
    x_im = np.zeros(POINTS, dtype=np.int64)
    y_re = np.zeros(POINTS, dtype=np.int64)
    y_im = np.zeros(POINTS, dtype=np.int64)

    def s8(v):
        return v - 256 if v & 0x80 else v

    for beat, word in enumerate(beats):
        for lane in range(8):
            bits = (word >> (32 * lane)) & 0xFFFFFFFF
            n = 8 * beat + lane
            x_re[n] = s8(bits & 0xFF) << INPUT_SHIFT
            x_im[n] = s8((bits >> 8) & 0xFF) << INPUT_SHIFT
            y_re[n] = s8((bits >> 16) & 0xFF) << INPUT_SHIFT
            y_im[n] = s8((bits >> 24) & 0xFF) << INPUT_SHIFT
    return (x_re, x_im), (y_re, y_im)


def pack_beats(x, y):
    """Two polarizations of 8-bit samples (complex int arrays) to 64 beats."""
    beats = []
    for beat in range(64):
        word = 0
        for lane in range(8):
            n = 8 * beat + lane
            lane_bits = ((int(x[0][n]) & 0xFF) | ((int(x[1][n]) & 0xFF) << 8)
                         | ((int(y[0][n]) & 0xFF) << 16) | ((int(y[1][n]) & 0xFF) << 24))
            word |= lane_bits << (32 * lane)
        beats.append(word)
    return beats


def block_costs(beats, offset, radius, overlap):
    """Costs below, at and above the current setting."""
    polarizations = unpack_beats(beats)
    spectra = [forward_transform(re, im) for re, im in polarizations]
    costs = []
    for delta in (-offset, None, offset):
        outputs = [inverse_transform(re, im, delta) for re, im in spectra]
        costs.append(cost(outputs, radius, overlap))
    return costs[0], costs[1], costs[2]


# ----------------------------------------------------------------------------
# Coefficient table
# ----------------------------------------------------------------------------

def coefficient_rows(setting):
    """256 rows of four (I, Q) coefficients for a setting."""
    rows = []
    for row in range(TABLE_ROWS):
        rows.append([lookup(table_phase(setting, COEFFICIENTS_PER_ROW * row + m)) for m in range(COEFFICIENTS_PER_ROW)])
    return rows


def pack_row(row):
    word = 0
    for m, (i, q) in enumerate(row):
        word |= (((q & 0xFFF) << 12) | (i & 0xFFF)) << (24 * m)
    return word


# ----------------------------------------------------------------------------
# Configuration and loop
# ----------------------------------------------------------------------------

class Config:
    """Ring register values as the core uses them for one block."""

    def __init__(self, averaging=8, offset=64, step_limit=256, radius=3200, overlap=64,
                 initial_setting=0, enable=1):
        self.averaging = averaging
        self.offset = offset
        self.step_limit = step_limit
        self.radius = radius
        self.overlap = overlap
        self.initial_setting = initial_setting
        self.enable = enable

    def history_key(self):
        return (self.averaging, self.offset, self.radius, self.overlap)


class LoopFilter:
    """Core state of the loop: history, running sums and the setting."""

    def __init__(self, start_setting):
        self.history = [(0, 0)] * HISTORY_DEPTH
        self.write_pointer = 0
        self.fill = 0
        self.sum_gradient = 0
        self.sum_curvature = 0
        self.accumulator = start_setting << SETTING_FRACTION_BITS
        self.key = None
        self.block_count = 0

    def restart(self):
        self.fill = 0
        self.sum_gradient = 0
        self.sum_curvature = 0

    def update(self, costs, config):
        below, at, above = costs
        flags = 0
        if self.key != config.history_key():
            self.restart()
            self.key = config.history_key()
            flags |= FLAG_HISTORY_RESTARTED
        if COST_MAX in costs:
            flags |= FLAG_COST_SATURATED
        gradient = sat(rhe(above - below, HISTORY_SHIFT), 28)
        curvature = sat(rhe(above - 2 * at + below, HISTORY_SHIFT), 28)

        length = config.averaging
        if self.fill >= length:
            old_gradient, old_curvature = self.history[(self.write_pointer - length) % HISTORY_DEPTH]
            self.sum_gradient -= old_gradient
            self.sum_curvature -= old_curvature
        self.history[self.write_pointer] = (gradient, curvature)
        self.write_pointer = (self.write_pointer + 1) % HISTORY_DEPTH
        self.fill = min(self.fill + 1, length)
        self.sum_gradient += gradient
        self.sum_curvature += curvature

        limit = config.step_limit << SETTING_FRACTION_BITS
        if self.sum_gradient == 0:
            magnitude = 0
        elif self.sum_curvature <= 0:
            flags |= FLAG_CURVATURE_NONPOSITIVE | FLAG_STEP_CLAMPED
            magnitude = limit
        else:
            numerator = config.offset * abs(self.sum_gradient) * 32
            denominator = length * self.sum_curvature
            magnitude = (2 * numerator + denominator) // (2 * denominator)
            if magnitude > limit:
                magnitude = limit
                flags |= FLAG_STEP_CLAMPED
        step = -magnitude if self.sum_gradient > 0 else magnitude

        accumulator = self.accumulator + step
        if accumulator < SETTING_ACC_MIN or accumulator > SETTING_ACC_MAX:
            flags |= FLAG_SETTING_SATURATED
            accumulator = min(max(accumulator, SETTING_ACC_MIN), SETTING_ACC_MAX)
        self.accumulator = accumulator
        self.block_count = (self.block_count + 1) & 0xFFFF
        return {
            "costs": costs,
            "gradient": gradient,
            "curvature": curvature,
            "step": step,
            "setting": self.setting(),
            "flags": flags,
            "block_count": self.block_count,
        }

    def setting(self):
        return rhe(self.accumulator, SETTING_FRACTION_BITS)


def process_block(loop, beats, config):
    """One whole block: costs, loop update and the new table."""
    costs = block_costs(beats, config.offset, config.radius, config.overlap)
    result = loop.update(costs, config)
    result["rows"] = coefficient_rows(result["setting"])
    return result
