import math

MASK16 = 0xFFFF


def sat16(value):
    return max(-32768, min(32767, value))


def wrap16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def wrap40(value):
    value &= (1 << 40) - 1
    return value - (1 << 40) if value & (1 << 39) else value


def word(re, im):
    return ((im & MASK16) << 16) | (re & MASK16)


def parts(value):
    return wrap16(value), wrap16(value >> 16)


# lane arithmetic

def lane_product(a, b, ca, cb, neg, bm):
    are, aim = parts(a)
    bre, bim = parts(b)
    if ca:
        aim = -aim
    if bm == 1:
        pre, pim = are << 15, aim << 15
        extra = 0
    elif bm == 2:
        pre, pim = are * bre, aim * bre
        extra = bim
    else:
        if cb:
            bim = -bim
        pre = are * bre - aim * bim
        pim = are * bim + aim * bre
        extra = 0
    if neg:
        pre, pim = -pre, -pim
    return pre, pim, extra


def lane_round(acc, shift):
    shift = max(0, min(39, shift))
    if shift > 0:
        acc = (acc + (1 << (shift - 1))) >> shift
    return sat16(acc)


def lane_round_wide(acc, shift):
    shift = max(0, min(39, shift))
    if shift > 0:
        acc = (acc + (1 << (shift - 1))) >> shift
    return max(-(1 << 31), min((1 << 31) - 1, acc)) & 0xFFFFFFFF


def lane_step(acc, a, b, ca=0, cb=0, neg=0, bm=0, start=True, sh=15):
    """One lane operation: returns (new accumulator pair, rounded result word)."""
    pre, pim, extra = lane_product(a, b, ca, cb, neg, bm)
    if start:
        acc = (0, 0)
    acc = (wrap40(acc[0] + pre), wrap40(acc[1] + pim))
    shift = sh + extra
    if bm == 3:
        return acc, lane_round_wide(acc[0], shift)
    return acc, word(lane_round(acc[0], shift), lane_round(acc[1], shift))


# reciprocal square root

RSQRT_TABLE = [0] * 16 + [min(32767, math.floor(131072 / math.sqrt(i + 0.5) + 0.5)) for i in range(16, 64)]


def rsqrt(z, wide=False):
    re, im = parts(z)
    magnitude = (z & 0xFFFFFFFF) if wide else re * re + im * im
    if magnitude == 0:
        return word(0, 0)
    s = (magnitude.bit_length() - 1) >> 1
    normalized = magnitude << (30 - 2 * s)
    r0 = RSQRT_TABLE[normalized >> 26]
    q = (r0 * r0) >> 15
    n = normalized >> 16
    t = (n * q) >> 14
    h = 98304 - t
    m = max(0, min(32767, (r0 * h) >> 16))
    return word(m, s)


# cordic vectoring

CORDIC_ANGLES = [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 18) + 0.5) for i in range(16)]


def shared_sign_bits(x, y):
    """Leading bits that both 16-bit parts have equal to their own sign bit, below it."""
    redundant = ((x ^ (x >> 1)) | (y ^ (y >> 1))) & 0x7FFF
    return 15 - redundant.bit_length()


def cordic(z):
    x, y = parts(z)
    if x == 0 and y == 0:
        return word(0, 0)
    shift = shared_sign_bits(x, y)
    x, y = x << shift, y << shift
    if x < 0:
        xx, yy, zz = -4 * x, -4 * y, 1 << 17
    else:
        xx, yy, zz = 4 * x, 4 * y, 0
    for i in range(16):
        if yy >= 0:
            xx, yy, zz = xx + (yy >> i), yy - (xx >> i), zz + CORDIC_ANGLES[i]
        else:
            xx, yy, zz = xx - (yy >> i), yy + (xx >> i), zz - CORDIC_ANGLES[i]
    angle = (zz >> 2) & MASK16
    magnitude = min(32767, xx >> (3 + shift))
    return word(magnitude, angle)


# quantizers

CODEBOOKS = [(2, 4), (4, 6), (5, 7), (7, 9)]


def phi_index(angle, bphi):
    return (angle & MASK16) >> (16 - bphi)


def psi_index(angle, bpsi):
    signed = wrap16(angle)
    if signed < 0:
        return 0
    return min(signed >> (14 - bpsi), (1 << bpsi) - 1)


# normalizer

def leading_sign_bits(value):
    value = wrap16(value)
    if value < 0:
        value = ~value
    return 15 - value.bit_length()


def normalize_shift(value, exponent):
    shift = exponent - 3
    if shift >= 0:
        return sat16(value << shift)
    return (value + (1 << (-shift - 1))) >> -shift
