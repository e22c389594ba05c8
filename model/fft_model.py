"""Bit-exact model of the Norbergite-FFT lane and top, with residue predictions."""

import math

import numpy as np

FRAME = 256
PASSES = 4
LANES = 4
RANGE_BITS = 10

TRAIN_CELLS = {0: 4, 1: 8, 2: 16, 3: 16}
DEFAULT_CONFIG = (2, 1, 0x16)

# ECO A (lane) and ECO B (top) of each revision
REVISIONS = {"A0": (False, False), "B0": (True, True)}


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def residue(value):
    return np.asarray(value, dtype=np.int64) % 3


class ResidueError(AssertionError):
    pass


class Checks:
    """Collects every residue comparison and every width check of a run."""

    def __init__(self, strict=True):
        self.strict = strict
        self.counts = {}
        self.failures = []

    def compare(self, name, value, predicted, fault_class):
        value = np.asarray(value, dtype=np.int64)
        predicted = np.asarray(predicted, dtype=np.int64)
        bad = (value % 3) != predicted
        self.counts[name] = self.counts.get(name, 0) + value.size
        if np.any(bad):
            message = f"{name} (class {fault_class}): {int(np.count_nonzero(bad))} mismatches"
            self.failures.append(message)
            if self.strict:
                raise ResidueError(message)

    def width(self, name, value, bits, signed=True):
        value = np.asarray(value, dtype=np.int64)
        if signed:
            low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
        else:
            low, high = 0, (1 << bits) - 1
        if np.any(value < low) or np.any(value > high):
            message = f"{name}: value outside {bits} bits ({int(value.min())} .. {int(value.max())})"
            self.failures.append(message)
            if self.strict:
                raise OverflowError(message)


class Word:
    """A complex word whose residues travel with it, as in the hardware."""

    def __init__(self, re, im, re_res, im_res):
        self.re = np.asarray(re, dtype=np.int64)
        self.im = np.asarray(im, dtype=np.int64)
        self.re_res = np.asarray(re_res, dtype=np.int64) % 3
        self.im_res = np.asarray(im_res, dtype=np.int64) % 3


def round_bits(value, value_res, drop, checks, name, half_even=False):
    """Drop `drop` low bits with round-half-up (or half-even) and predict the residue."""
    kept = value >> drop
    first = (value >> (drop - 1)) & 1
    if half_even:
        increment = first & (kept & 1)
    else:
        increment = first
    low = value & ((1 << drop) - 1)
    result = kept + increment
    sign = -1 if drop % 2 else 1
    predicted = (sign * (value_res - low % 3) + increment) % 3
    checks.compare(name, result, predicted, 2)
    return result, predicted


def twiddle_table(width):
    scale = 1 << (width - 1)
    cos_table = []
    sin_table = []
    for index in range(33):
        angle = 2 * math.pi * index / FRAME
        cos_table.append(min(math.floor(math.cos(angle) * scale + 0.5), scale - 1))
        sin_table.append(math.floor(math.sin(angle) * scale + 0.5))
    return cos_table, sin_table


def octant_coefficients(exponent, cos_table, sin_table):
    octant = exponent >> 5
    offset = exponent & 31
    mirror = 32 - offset
    rows = {
        0: (cos_table[offset], sin_table[offset]),
        1: (sin_table[mirror], cos_table[mirror]),
        2: (-sin_table[offset], cos_table[offset]),
        3: (-cos_table[mirror], sin_table[mirror]),
        4: (-cos_table[offset], -sin_table[offset]),
        5: (-sin_table[mirror], -cos_table[mirror]),
        6: (sin_table[offset], -cos_table[offset]),
        7: (cos_table[mirror], -sin_table[mirror]),
    }
    return rows[octant]


class Lane:
    """One lane: input scaling, eight butterfly stages with their rotations, power."""

    def __init__(self, width=17, eco_a=False, checks=None, table=None):
        if not 17 <= width <= 20:
            raise ValueError("BF_WIDTH must be 17 to 20")
        self.width = width
        self.eco_a = eco_a
        self.checks = checks if checks is not None else Checks()
        cos_table, sin_table = table if table is not None else twiddle_table(width)
        self.cos_table = list(cos_table)
        self.sin_table = list(sin_table)

        # ROM residues are those of the correct table, so a corrupted word mismatches
        reference_cos, reference_sin = twiddle_table(width)
        self.cos_res = [value % 3 for value in reference_cos]
        self.sin_res = [value % 3 for value in reference_sin]

        positions = np.arange(FRAME)
        self.bits = [(positions >> bit) & 1 for bit in range(8)]

    # input
    def enter(self, i, q, i_res=None, q_res=None):
        i = np.asarray(i, dtype=np.int64)
        q = np.asarray(q, dtype=np.int64)
        self.checks.width("input i", i, 16)
        self.checks.width("input q", q, 16)
        if i_res is not None:
            self.checks.compare("input i residue", i, np.asarray(i_res) % 4, 0)
        if q_res is not None:
            self.checks.compare("input q residue", q, np.asarray(q_res) % 4, 0)
        shift = self.width - 17
        sign = -1 if shift % 2 else 1
        return Word(i << shift, q << shift, sign * (i % 3), sign * (q % 3))

    # butterfly
    def butterfly(self, word, stage):
        delay = FRAME >> stage
        shape = word.re.shape[:-1] + (FRAME // (2 * delay), 2, delay)

        def halves(array):
            array = array.reshape(shape)
            return array[..., 0, :], array[..., 1, :]

        outputs = []
        for part in ("re", "im"):
            top, bottom = halves(getattr(word, part))
            top_res, bottom_res = halves(getattr(word, part + "_res"))
            total = top + bottom
            total_res = (top_res + bottom_res) % 3
            difference = top - bottom
            difference_res = (top_res - bottom_res) % 3
            name = f"BF{stage} {part}"
            self.checks.width(name + " sum", total, self.width + 1)
            self.checks.width(name + " difference", difference, self.width + 1)
            self.checks.compare(name + " sum", total, total_res, 1)
            self.checks.compare(name + " difference", difference, difference_res, 1)
            total, total_res = round_bits(total, total_res, 1, self.checks, name + " round", self.eco_a)
            difference, difference_res = round_bits(
                difference, difference_res, 1, self.checks, name + " round", self.eco_a)
            self.checks.width(name + " result", total, self.width)
            self.checks.width(name + " result", difference, self.width)
            value = np.stack([total, difference], axis=-2).reshape(word.re.shape)
            value_res = np.stack([total_res, difference_res], axis=-2).reshape(word.re.shape)
            outputs.append((value, value_res))
        (re, re_res), (im, im_res) = outputs
        return Word(re, im, re_res, im_res)

    # rotations
    def minus_j(self, word, select):
        re = np.where(select, word.im, word.re)
        im = np.where(select, -word.re, word.im)
        re_res = np.where(select, word.im_res, word.re_res)
        im_res = np.where(select, -word.re_res, word.im_res) % 3
        return Word(re, im, re_res, im_res)

    def rotate(self, word, exponents, name):
        """Multiply by W256**e for each position, with the bypass for multiples of 64."""
        exponents = np.broadcast_to(exponents, word.re.shape[-1:])
        re = np.empty_like(word.re)
        im = np.empty_like(word.im)
        re_res = np.empty_like(word.re_res)
        im_res = np.empty_like(word.im_res)
        for exponent in np.unique(exponents):
            where = exponents == exponent
            a, b = word.re[..., where], word.im[..., where]
            a_res, b_res = word.re_res[..., where], word.im_res[..., where]
            exponent = int(exponent)
            if exponent % 64 == 0:
                quarter = exponent // 64
                result = [(a, b, a_res, b_res),
                          (b, -a, b_res, -a_res),
                          (-a, -b, -a_res, -b_res),
                          (-b, a, -b_res, a_res)][quarter]
                re[..., where], im[..., where] = result[0], result[1]
                re_res[..., where], im_res[..., where] = result[2] % 3, result[3] % 3
                continue
            cos_value, sin_value = octant_coefficients(exponent, self.cos_table, self.sin_table)
            cos_res = octant_coefficients(exponent, self.cos_res, self.sin_res)[0] % 3
            sin_res = octant_coefficients(exponent, self.cos_res, self.sin_res)[1] % 3
            products = {}
            for label, operand, operand_res, coefficient, coefficient_res in (
                    ("a*c", a, a_res, cos_value, cos_res),
                    ("b*s", b, b_res, sin_value, sin_res),
                    ("b*c", b, b_res, cos_value, cos_res),
                    ("a*s", a, a_res, sin_value, sin_res)):
                product = operand * coefficient
                predicted = (operand_res * coefficient_res) % 3
                self.checks.compare(f"{name} product {label}", product, predicted, 3)
                self.checks.width(f"{name} product {label}", product, 2 * self.width)
                products[label] = (product, predicted)
            real = products["a*c"][0] + products["b*s"][0]
            real_res = (products["a*c"][1] + products["b*s"][1]) % 3
            imag = products["b*c"][0] - products["a*s"][0]
            imag_res = (products["b*c"][1] - products["a*s"][1]) % 3
            self.checks.compare(f"{name} combine", real, real_res, 1)
            self.checks.compare(f"{name} combine", imag, imag_res, 1)
            self.checks.width(f"{name} combine", real, 2 * self.width + 1)
            self.checks.width(f"{name} combine", imag, 2 * self.width + 1)
            real, real_res = round_bits(real, real_res, self.width - 1, self.checks, f"{name} round")
            imag, imag_res = round_bits(imag, imag_res, self.width - 1, self.checks, f"{name} round")
            self.checks.width(f"{name} result", real, self.width)
            self.checks.width(f"{name} result", imag, self.width)
            re[..., where], im[..., where] = real, imag
            re_res[..., where], im_res[..., where] = real_res, imag_res
        return Word(re, im, re_res, im_res)

    def power(self, word):
        square_re = word.re * word.re
        square_im = word.im * word.im
        square_re_res = (word.re_res * word.re_res) % 3
        square_im_res = (word.im_res * word.im_res) % 3
        self.checks.compare("power square re", square_re, square_re_res, 3)
        self.checks.compare("power square im", square_im, square_im_res, 3)
        total = square_re + square_im
        total_res = (square_re_res + square_im_res) % 3
        self.checks.compare("power sum", total, total_res, 1)
        self.checks.width("power", total, 2 * self.width, signed=False)
        return total, total_res

    def transform(self, i, q, i_res=None, q_res=None):
        """Return the BF8 output word of a frame (or a batch of frames) in position order."""
        b = self.bits
        word = self.enter(i, q, i_res, q_res)

        word = self.butterfly(word, 1)
        word = self.minus_j(word, (b[7] & b[6]).astype(bool))
        word = self.butterfly(word, 2)
        word = self.rotate(word, 16 * ((b[7] + 2 * b[6]) * (2 * b[5] + b[4])), "W16 after BF2")
        word = self.butterfly(word, 3)
        word = self.minus_j(word, (b[5] & b[4]).astype(bool))
        word = self.butterfly(word, 4)
        low_nibble = np.arange(FRAME) & 15
        high_reversed = np.array([bitrev(p >> 4, 4) for p in range(FRAME)])
        word = self.rotate(word, low_nibble * high_reversed, "W256 after BF4")
        word = self.butterfly(word, 5)
        word = self.minus_j(word, (b[3] & b[2]).astype(bool))
        word = self.butterfly(word, 6)
        word = self.rotate(word, 16 * ((b[3] + 2 * b[2]) * (2 * b[1] + b[0])), "W16 after BF6")
        word = self.butterfly(word, 7)
        word = self.minus_j(word, (b[1] & b[0]).astype(bool))
        word = self.butterfly(word, 8)
        return word

    def frame(self, i, q, i_res=None, q_res=None):
        """Return pwr_data and pwr_res of a frame in output (position) order."""
        return self.power(self.transform(i, q, i_res, q_res))


class Top:
    """Four-lane power sum, integration over four passes, CFAR and detection words."""

    def __init__(self, width=17, eco_a=False, eco_b=False, checks=None, table=None):
        self.width = width
        self.eco_b = eco_b
        self.checks = checks if checks is not None else Checks()
        self.lane = Lane(width, eco_a, self.checks, table)
        self.order = np.array([bitrev(p, 8) for p in range(FRAME)])

    def integrate(self, i, q):
        """i, q: arrays [lane, pass, chirp]. Returns the integrated power by Doppler bin."""
        pwr, pwr_res = self.lane.frame(i, q)
        self.checks.compare("capture", pwr, pwr_res, 0)
        total = pwr.sum(axis=0)
        total_res = pwr_res.sum(axis=0) % 3
        self.checks.compare("four-lane sum", total, total_res, 5)
        self.checks.width("four-lane sum", total, 2 * self.width + 2, signed=False)
        bank = np.zeros(FRAME, dtype=np.int64)
        bank_res = np.zeros(FRAME, dtype=np.int64)
        for pass_index in range(PASSES):
            if pass_index == 0:
                bank[self.order] = total[pass_index]
                bank_res[self.order] = total_res[pass_index]
                continue
            bank[self.order] += total[pass_index]
            bank_res[self.order] = (bank_res[self.order] + total_res[pass_index]) % 3
            self.checks.compare("integration", bank, bank_res, 5)
        self.checks.width("integration", bank, 2 * self.width + 4, signed=False)
        return bank, bank_res

    def cfar(self, power, power_res, config):
        guard, train_code, alpha = config
        train = TRAIN_CELLS[train_code]
        power = [int(value) for value in power]
        residues = [int(value) for value in power_res]
        hits = []
        for k in range(FRAME):
            lead_cells = [(k - i) % FRAME for i in range(guard + 1, guard + train + 1)]
            trail_cells = [(k + i) % FRAME for i in range(guard + 1, guard + train + 1)]
            lead = sum(power[cell] for cell in lead_cells)
            trail = sum(power[cell] for cell in trail_cells)
            lead_res = sum(residues[cell] for cell in lead_cells) % 3
            trail_res = sum(residues[cell] for cell in trail_cells) % 3
            self.checks.compare("CFAR lead", lead, lead_res, 7)
            self.checks.compare("CFAR trail", trail, trail_res, 7)
            if self.eco_b:
                noise, noise_res = (lead, lead_res) if lead >= trail else (trail, trail_res)
            else:
                noise, noise_res = lead + trail, (lead_res + trail_res) % 3
            self.checks.compare("CFAR noise", noise, noise_res, 7)
            threshold = alpha * noise
            self.checks.compare("CFAR threshold", threshold, (alpha % 3) * noise_res % 3, 7)
            if 16 * power[k] > threshold:
                hits.append(k)
        return hits

    def range_bin(self, i, q, config, range_index):
        """Detection words of one range bin, in the order they leave the block."""
        power, power_res = self.integrate(i, q)
        return [detection_word(range_index, k, int(power[k]))
                for k in self.cfar(power, power_res, config)]

    def cube(self, i, q, configs, first_index=0):
        """i, q: arrays [range bin, lane, pass, chirp]; configs: one per range bin.

        A range bin's config is the one active when its first sample entered the
        lanes, and it holds for the whole CFAR pass of that range bin.
        """
        words = []
        for number in range(i.shape[0]):
            index = (first_index + number) % (1 << RANGE_BITS)
            words.extend(self.range_bin(i[number], q[number], configs[number], index))
        return words


def revision_top(revision, width=17):
    eco_a, eco_b = REVISIONS[revision]
    return Top(width, eco_a, eco_b)


def detection_word(range_index, doppler_bin, power):
    body = (range_index << 52) | (doppler_bin << 44) | power
    return (body << 2) | (body % 3)


def split_detection(word):
    return {"range": word >> 54, "bin": (word >> 46) & 0xFF,
            "power": (word >> 2) & ((1 << 44) - 1), "residue": word & 3}
