from cbf import isa

# unit vectors, rotations and phases are held in Q14 so that 1.0 is exact
ONE = 16384
# cordic magnitude gain of 16 iterations with two guard bits
CORDIC_GAIN = 0.8233799

RE = 0
IM = 1
# loads of held angle words run this many reports ahead
REPORT_LAG = 8


class Code:
    """Helpers over the operation graph; every method adds operations and returns values."""

    def __init__(self):
        self.b = isa.Builder()
        self.h = self.b.inputs()
        self.zero = self.b.const(0, 0)
        self.one = self.b.const(ONE, 0)

    def const(self, re, im=0):
        return self.b.const(int(round(re)), int(round(im)))

    def store(self, macro, values):
        """Macro words for a list of scalar values, two a word."""
        values = list(values)
        if len(values) % 2:
            values.append(self.b.defer(self.alu("MOV", self.zero), values[-1]))
        return [self.b.store(macro, values[n], values[n + 1]) for n in range(0, len(values), 2)]

    def load(self, macro, tokens, count=None, after=None):
        values = []
        for token in tokens:
            low, high = self.b.load(macro, token)
            if after is not None:
                self.b.defer(low, after)
            values += [low, high]
        return values[:count] if count is not None else values

    # lanes

    def mul(self, a, b, sh=14, **options):
        return self.b.mul(a, b, sh=sh, **options)

    def scale(self, a, word, sh, **options):
        """a times a reciprocal square root word (m, s), shifted by sh + s."""
        return self.b.mul(a, word, bm=2, sh=sh, **options)

    def chain(self, products, sh, **options):
        """products: (a, b, flags) on one lane, rounded once at the end; b None is the zero word."""
        pairs = [(a, self.zero if b is None else b, flags) for a, b, flags in products]
        return self.b.dot(pairs, sh=sh, **options)

    def copy(self, a, **options):
        return self.b.mul(a, self.one, sh=14, **options)

    def norm(self, vector, sh=0):
        """Sum of squared magnitudes as a 32-bit word, for the reciprocal square root in wide mode."""
        products = [{"a": v, "b": v, "cb": 1, "write": False} for v in vector]
        products[-1].update(write=True, bm=3, sh=sh, space="s")
        return self.b.chain(products)[0]

    # alus

    def pack(self, a, first, b, second, **options):
        return self.b.alu("PACK", a, b, imm=first | second << 2, **options)

    def real(self, a, part=RE):
        return self.pack(a, part, self.zero, RE)

    def alu(self, op, a, b=None, **options):
        return self.b.alu(op, a, b, **options)

    def sel(self, p, a, b):
        return self.b.alu("SEL", a, b, p=p)

    def pset(self, pa, pb, function):
        return self.b.pset(pa, pb, function)

    def cmp(self, a, b, condition):
        return self.b.cmp(a, b, condition)

    def is_zero(self, a):
        return self.b.cmp(a, None, 5)

    def cfg(self, kind, k, after):
        return self.b.defer(self.b.cfg(kind, k), after)

    def one_after(self, value):
        """The word 1.0 in a scalar, written no earlier than value, as the kept value of a predicated write."""
        return self.b.defer(self.alu("MOV", self.one), value)


# scalar building blocks

def magnitude(c, r, gain=1.0):
    """The real word 1 / z from the reciprocal square root word r = (m, s) of z, times gain.

    The mantissa has its own reciprocal square root, which is 1 / m, and a scale-mode product puts the exponent
    back. A zero r gives zero."""
    inverse = c.b.rsqrt(c.real(r))
    exponent = c.alu("SUB", c.const(0, 28), r)
    word = c.pack(inverse, RE, exponent, IM)
    return c.scale(c.const(ONE * gain), word, sh=0, space="s")


def unit(c, value, r, zero, **options):
    """value / |value| in Q14 from the reciprocal square root word r of |value|, or 1.0 where zero holds."""
    default = c.one_after(r)
    return c.scale(value, r, sh=1, pred=(zero, True), tie=default, space="s", **options)


def phase(c, value):
    """(e, r, zero): the unit phase of a scalar word, its reciprocal square root word and a zero flag."""
    r = c.b.rsqrt(value)
    zero = c.is_zero(r)
    return unit(c, value, r, zero), r, zero


# bidiagonalization

def unit_row(c, x, r, zero):
    """x / |x| in Q14 over the words of x. A zero row gives e_1, the first column of the identity that its
    reflector is, since the columns of Q_R [I; 0] start from the conjugate of this row."""
    xhat = [c.scale(v, r, sh=1, tie=v) for v in x]
    xhat[0] = c.copy(c.one, pred=zero, tie=xhat[0])
    return xhat


def right_reflector(c, m, i, full=True):
    """Row i over columns i..7 becomes (rho, 0, ...); the rows below are updated in place.

    The reflector is the Hermitian one with a phase on its first column, so for a row z below
    z'_i = z . x^H / rho and z'_j = z_j - xhat_j (z'_i + conj(e) z_i) / (1 + |alpha| / rho)."""
    x = [m[i][j] for j in range(i, 8)]
    power = c.norm(x)
    r = c.b.rsqrt(power, wide=True)
    rho = magnitude(c, r)
    zero = c.is_zero(power)
    if not full:
        return rho, {"xhat": unit_row(c, x, r, zero)}
    mantissa = c.real(r)
    alpha = c.copy(x[0], space="s")
    e, _, _ = phase(c, alpha)
    # |D| = (1 + |alpha| / rho) 2^13, whose reciprocal is the gain of the update
    relative = c.scale(alpha, r, sh=2, space="s")
    half = c.alu("SHR", e, imm=1)
    gain = c.b.rsqrt(c.alu("ADD", relative, half))
    coarse = {z: c.chain([(m[z][j], x[j - i], {"cb": 1}) for j in range(i, 8)] + [(c.zero, r, {"bm": 2})], sh=1)
              for z in range(i + 1, 4)}
    # the unit row takes the words of the row once the products with the rows below are issued
    xhat = unit_row(c, x, r, zero)
    for z in range(i + 1, 4):
        old = m[z][i]
        tau = c.chain([(coarse[z], mantissa, {}), (old, e, {"cb": 1})], sh=15)
        k = c.scale(tau, gain, sh=1)
        for j in range(i + 1, 8):
            m[z][j] = c.chain([(m[z][j], c.one, {}), (k, xhat[j - i], {"neg": 1})], sh=14, tie=m[z][j])
        # an all-zero row leaves the rows below as they are
        m[z][i] = c.mul(coarse[z], mantissa, sh=14, pred=(zero, True), tie=old)
    return rho, {"xhat": xhat, "e": e, "gain": gain}


def rotation(c, top, bottom):
    """(g0, g1, r): the unit pair of (top, bottom), the identity for a zero pair, and the reciprocal square root
    word of its norm. The unitary [[conj g0, conj g1], [-g1, g0]] maps the pair to (norm, 0)."""
    power = c.norm([top, bottom])
    r = c.b.rsqrt(power, wide=True)
    zero = c.is_zero(power)
    return unit(c, top, r, zero), c.scale(bottom, r, sh=1, space="s"), r


def rotate_rows(c, g0, g1, a, b):
    # the bottom row goes to a new word, so that the top one can take the word of a once both have read it
    bottom = c.chain([(a, g1, {"neg": 1}), (b, g0, {})], sh=14)
    top = c.chain([(a, g0, {"cb": 1}), (b, g1, {"cb": 1})], sh=14, tie=a)
    return top, bottom


def left_rotations(c, m, k):
    """Column k over rows k+1..3 becomes (norm, 0, ...) by rotations of row pairs from the bottom up."""
    rows = list(range(k + 1, 4))
    y = [m[z][k] for z in rows]
    if len(rows) == 3:
        g0, g1, _ = rotation(c, y[1], y[2])
        low = c.real(c.chain([(y[1], g0, {"cb": 1}), (y[2], g1, {"cb": 1})], sh=14, space="s"))
        for j in range(k + 1, 8):
            m[rows[1]][j], m[rows[2]][j] = rotate_rows(c, g0, g1, m[rows[1]][j], m[rows[2]][j])
        top = c.copy(y[0], space="s")
        # the pair is normalized by its own norm and not by that of y, since low is rounded to a whole unit and
        # a column of a few units would otherwise give a rotation that is not unitary
        g0, g1, r = rotation(c, top, low)
    else:
        top = c.copy(y[0], space="s")
        g0, g1, r = rotation(c, top, y[1])
    for j in range(k + 1, 8):
        m[rows[0]][j], m[rows[1]][j] = rotate_rows(c, g0, g1, m[rows[0]][j], m[rows[1]][j])
    return magnitude(c, r)


def bidiagonalize(c):
    """Lower bidiagonal B of the channel in the order R1, L1, R2, L2, R3, P4, R4. Returns d, e and the right
    reflectors."""
    m = [[c.h[4 * k + r] for k in range(8)] for r in range(4)]
    d = [None] * 4
    e = [None] * 3
    reflectors = []
    for step in range(3):
        d[step], reflector = right_reflector(c, m, step)
        reflectors.append(reflector)
        if step < 2:
            e[step] = left_rotations(c, m, step)

    # phase of row 3 so that its column-2 entry is real
    entry = c.copy(m[3][2], space="s")
    e_p, r_p, _ = phase(c, entry)
    e[2] = magnitude(c, r_p)
    for j in range(3, 8):
        m[3][j] = c.mul(m[3][j], e_p, cb=1, tie=m[3][j])
    d[3], reflector = right_reflector(c, m, 3, full=False)
    reflectors.append(reflector)
    return d, e, reflectors


# columns of Q_R [I; 0]

def apply_reflector(c, reflector, j, w, store=False):
    """The right reflector of row j applied to the column vector w (indices j..7, entries (value, conjugate) or
    None for zero). With sigma = sum xhat_i w_i over i > j, kappa = sigma / (1 + t) and delta = kappa - w_j:
    (R w)_i = w_i - conj(xhat_i) delta and (R w)_j = -conj(e) kappa - conj(xhat_j) delta."""
    xhat, e, gain = reflector["xhat"], reflector["e"], reflector["gain"]
    products = []
    for i in range(j + 1, 8):
        if w[i] is not None:
            value, conjugate = w[i]
            products.append((xhat[i - j], value, {"cb": conjugate}))
    sigma = c.chain(products, sh=14)
    kappa = c.scale(sigma, gain, sh=2)
    if w[j] is None:
        delta = kappa
    else:
        value, conjugate = w[j]
        delta = c.chain([(kappa, c.one, {}), (value, c.one, {"ca": conjugate, "neg": 1})], sh=14)

    def output(i, **space):
        if i == j:
            return c.chain([(kappa, e, {"cb": 1, "neg": 1}), (xhat[0], delta, {"ca": 1, "neg": 1})], sh=14, **space)
        if w[i] is None:
            return c.mul(xhat[i - j], delta, ca=1, neg=1, **space)
        value, conjugate = w[i]
        return c.chain([(value, c.one, {"ca": conjugate}), (xhat[i - j], delta, {"ca": 1, "neg": 1})], sh=14,
                       **space)

    if not store:
        return [w[i] if i < j else (output(i), 0) for i in range(8)]
    tokens = []
    for i in range(j, 8, 2):
        pair = [output(i, space="s"), output(i + 1, space="s")]
        if tokens:
            for value in pair:
                c.b.defer(value, tokens[-1])
        tokens.append(c.b.store("mv", pair[0], pair[1]))
    return tokens


def basis_columns(c, reflectors):
    """Columns 1..3 of Q_R [I; 0] into the vector-matrix macro, two rows a word; column 0 is conj(xhat) of R1.

    The last reflector writes its outputs a pair at a time into scalars, each pair after the store of the one
    before, so that the stores do not hold many scalars."""
    tokens = {}
    for k in range(1, 4):
        w = [None] * k + [(x, 1) for x in reflectors[k]["xhat"]]
        for j in range(k - 1, 0, -1):
            w = apply_reflector(c, reflectors[j], j, w)
        tokens[k] = apply_reflector(c, reflectors[0], 0, w, store=True)
    return tokens


def vector_column(c, columns, ztoken):
    """V[r][k] = sum_j Q[r][j] Z[j][k] in Q14, with Q and the packed column of Z read back from the macros."""
    low, high = c.b.load("mh", ztoken)
    z = [c.real(low), c.real(low, IM), c.real(high), c.real(high, IM)]
    v = [None] * 8
    for pair in range(4):
        q = [c.load("mv", [columns[j][pair]], after=z[0]) for j in range(4)]
        for half in range(2):
            v[2 * pair + half] = c.chain([(q[j][half], z[j], {}) for j in range(4)], sh=14)
    return v


def apply_steps(c, column, steps, i, after):
    """The row phases and rotations that took column i to e_i, applied to a later column in place."""
    phases = c.load("mv", steps["phases"], 8 - i, after)
    rotations = c.load("mv", steps["rotations"], after=after)
    top = c.mul(column[i], phases[0], cb=1)
    for n, l in enumerate(range(i + 1, 8)):
        cw, sw = rotations[2 * n], rotations[2 * n + 1]
        b = c.mul(column[l], phases[l - i], cb=1)
        new_top = c.chain([(top, cw, {}), (b, sw, {})], sh=14)
        column[l] = c.chain([(top, sw, {"neg": 1}), (b, cw, {})], sh=14)
        top = new_top


def angles(c, columns, ztokens, done=None):
    """Angle words of the first columns into the Householder-vector macro, where they wait for the report
    window: for each column the reference, the angles of rows i..6 and the psi words of rows i+1..7.

    Each column of V is formed when it is needed and the steps of the earlier columns are replayed on it."""
    history = []
    held = []
    for i in range(4):
        w = vector_column(c, columns, ztokens[i])
        for p, steps in enumerate(history):
            apply_steps(c, w, steps, p, w[p])
        rows = list(range(i, 8))
        # the last row of the configuration is the phase reference
        last = c.copy(w[7])
        for l in range(6, max(i, 1) - 1, -1):
            last = c.copy(w[l], pred=c.cfg(2, l + 1, last), tie=last)
        last = c.copy(last, space="s")
        reference = c.b.cordic(last)
        magnitudes = {}
        phases = []
        phase_tokens = []
        raw = []
        for l in rows:
            entry = c.copy(w[l], space="s")
            cord = c.b.cordic(entry)
            if l < 7:
                raw.append(cord)
            magnitudes[l] = c.real(cord)
            if i < 3:
                phases.append(phase_rotation(c, entry))
                if len(phases) == 2 or l == 7:
                    phase_tokens += c.store("mv", phases)
                    phases = []
        # the norms of the column down to each row come from wide prefix sums, so that every psi vectoring
        # can start at once; they carry the cordic gain, as the entry magnitudes do
        power = c.b.chain([{"a": w[l], "b": w[l], "cb": 1, "bm": 3, "sh": 0, "write": l > i, "space": "s"}
                           for l in range(i, 7)])
        norms = {l: magnitude(c, c.b.rsqrt(power[l - i - 1], wide=True), CORDIC_GAIN) for l in range(i + 1, 7)}
        rotation_tokens = []
        psis = []
        for l in range(i + 1, 8):
            pair = c.pack(magnitudes[i] if l == i + 1 else norms[l - 1], RE, magnitudes[l], RE)
            psis.append(c.b.cordic(pair))
            if i < 3:
                rotation = phase_rotation(c, pair)
                rotation_tokens += c.store("mv", [c.real(rotation), c.real(rotation, IM)])
        held.append(c.store("mh", [reference] + raw + psis))
        if done is not None:
            done(i, held[-1])
        if i < 3:
            history.append({"phases": phase_tokens, "rotations": rotation_tokens})
    return held


def report_column(c, i, tokens):
    """Phi and psi of column i in the order of the standard, from the words that angles() holds."""
    # each load waits for the report a few places back, which keeps the scalars that the loads fill few
    words = []
    for token in tokens:
        low, high = c.b.load("mh", token)
        reports = [op for op in c.b.ops if op.unit == "report"]
        if len(reports) >= REPORT_LAG:
            low.producer[0].after.append(reports[-REPORT_LAG])
        words += [low, high]
    reference = words[0]
    count = 7 - i
    reported = c.pset(c.cfg(1, i, reference), c.cfg(0, i + 1, reference), 0)
    for n, l in enumerate(range(i, 7)):
        phi = c.alu("SUB", words[1 + n], reference)
        c.b.report("PHI", phi, p=c.pset(reported, c.cfg(0, l + 1, phi), 0))
    for n, l in enumerate(range(i + 1, 8)):
        psi = words[1 + count + n]
        c.b.report("PSI", psi, p=c.pset(reported, c.cfg(0, l, psi), 0))


def phase_rotation(c, f):
    """u = f / |f| in Q14, or 1 when f is zero."""
    r = c.b.rsqrt(f)
    default = c.b.defer(c.alu("MOV", c.one), r)
    return c.scale(f, r, sh=1, pred=(c.is_zero(f), True), tie=default, space="s")


def first_column(c, reflectors):
    """Column 0 of Q_R [I; 0], conj(xhat) of R1, into the vector-matrix macro beside the others."""
    tokens = []
    for r in range(0, 8, 2):
        pair = [c.mul(reflectors[0]["xhat"][r + half], c.one, ca=1, space="s") for half in range(2)]
        if tokens:
            for value in pair:
                c.b.defer(value, tokens[-1])
        tokens.append(c.b.store("mv", pair[0], pair[1]))
    return tokens


def returned_values(c, returned):
    """Singular values back at the scale of the channel as real words, the columns of Z as pairs of rows, and
    the not-converged flag, from the result words of the sweep sequencer."""
    named = {}
    for value in returned:
        for n, name in enumerate(value.name.split("/")):
            named[name] = (value, n)
    down = named["down_mantissa"][0]
    sigma = []
    for first in ("sigma1", "sigma3"):
        scaled = c.scale(named[first][0], down, sh=0, space="s")
        sigma += [c.alu("ABS", scaled), c.alu("ABS", c.real(scaled, IM))]
    zpairs = [[named[f"z{2 * p}{k}"][0] for k in range(4)] for p in range(2)]
    failed = c.cmp(named["converged"][0], c.const(1), 0)
    return sigma, zpairs, failed


def sort_by_select(c, sigma, zpairs):
    """Singular values in descending order, with the columns of Z swapped alike by selects."""
    sigma = list(sigma)
    for a, b in ((0, 1), (2, 3), (0, 2), (1, 3), (1, 2)):
        swap = c.cmp(sigma[a], sigma[b], 0)
        sigma[a], sigma[b] = c.alu("MAX", sigma[a], sigma[b]), c.alu("MIN", sigma[a], sigma[b])
        for p in range(2):
            left, right = zpairs[p][a], zpairs[p][b]
            zpairs[p][a], zpairs[p][b] = c.sel(swap, right, left), c.sel(swap, left, right)
    return sigma


def build(marks=None):
    """The SVD program of the second engine. marks, a list, receives (phase, index of its first operation)."""
    c = Code()

    def mark(name):
        if marks is not None:
            marks.append((name, len(c.b.ops)))

    mark("bidiagonalization")
    d, e, reflectors = bidiagonalize(c)
    mark("hand-over and columns of Q_R")
    returned = c.b.handover(d, e)
    handover = c.b.ops[-1]
    first = len(c.b.ops)
    columns = basis_columns(c, reflectors)
    columns[0] = first_column(c, reflectors)
    # the columns of Q_R [I; 0] fill the lane slots that the chase leaves free, after the reduction
    for op in c.b.ops[first:]:
        op.after.append(handover)

    mark("sort and scaling back")
    sigma, zpairs, failed = returned_values(c, returned)
    sigma = sort_by_select(c, sigma, zpairs)
    values = [sigma[0]] + [c.sel(c.cfg(0, k, sigma[k]), sigma[k], c.zero) for k in range(1, 4)]
    flag = c.sel(failed, c.one, c.zero)
    held = [c.b.store("mh", values[0], values[1]), c.b.store("mh", values[2], values[3]), c.b.store("mh", flag, flag)]
    ztokens = [c.b.store("mh", zpairs[0][k], zpairs[1][k]) for k in range(4)]

    mark("V formation and angles")
    held_angles = angles(c, [columns[k] for k in range(4)], ztokens)
    for i, tokens in enumerate(held_angles):
        report_column(c, i, tokens)

    mark("header, singular values and padding")
    words = []
    for token in held:
        words += c.b.load("mh", token)
        c.b.defer(words[-2], c.b.last_report_value)
    c.b.report("HEADER", p=c.cmp(c.zero, words[4], 0))
    c.b.report("SIGLO", words[0], words[1])
    c.b.report("SIGHI", words[2], words[3])
    for _ in range(6):
        c.b.report("PAD")
    return c
