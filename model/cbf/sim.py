import numpy as np

from cbf import chase, isa, units

MASK40 = (1 << 40) - 1
RSQRT_TABLE = np.array(units.RSQRT_TABLE, dtype=np.int64)
CORDIC_ANGLES = [int(a) for a in units.CORDIC_ANGLES]


# vectorized unit arithmetic, one element per channel

def wrap16(x):
    return ((x + 0x8000) & 0xFFFF) - 0x8000


def sat16(x):
    return np.clip(x, -32768, 32767)


def wrap40(x):
    return ((x + (1 << 39)) & MASK40) - (1 << 39)


def lane_product(are, aim, bre, bim, ca, cb, neg, bm):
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
    shift = np.clip(shift, 0, 39)
    half = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    return sat16((acc + half) >> shift)


def lane_result(acc_re, acc_im, shift, bm):
    """Parts of the word that a lane writes."""
    if bm == 3:
        shift = np.clip(shift, 0, 39)
        half = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
        value = np.clip((acc_re + half) >> shift, -(1 << 31), (1 << 31) - 1)
        return wrap16(value), wrap16(value >> 16)
    return lane_round(acc_re, shift), lane_round(acc_im, shift)


def rsqrt(re, im, wide=0):
    if wide:
        magnitude = (re & 0xFFFF) | (im & 0xFFFF) << 16
    else:
        magnitude = re * re + im * im
    zero = magnitude == 0
    safe = np.where(zero, 1, magnitude)
    length = np.frexp(safe.astype(np.float64))[1].astype(np.int64)
    s = (length - 1) >> 1
    normalized = safe << (30 - 2 * s)
    r0 = RSQRT_TABLE[normalized >> 26]
    q = (r0 * r0) >> 15
    n = normalized >> 16
    t = (n * q) >> 14
    h = 98304 - t
    m = np.clip((r0 * h) >> 16, 0, 32767)
    return np.where(zero, 0, m), np.where(zero, 0, s)


def cordic(x, y):
    zero = (x == 0) & (y == 0)
    shift = np.minimum(leading_sign_bits(x), leading_sign_bits(y))
    x, y = x << shift, y << shift
    negative = x < 0
    xx = np.where(negative, -4 * x, 4 * x)
    yy = np.where(negative, -4 * y, 4 * y)
    zz = np.where(negative, 1 << 17, 0).astype(np.int64)
    for i in range(16):
        up = yy >= 0
        dx = yy >> i
        dy = xx >> i
        xx, yy = np.where(up, xx + dx, xx - dx), np.where(up, yy - dy, yy + dy)
        zz = np.where(up, zz + CORDIC_ANGLES[i], zz - CORDIC_ANGLES[i])
    angle = np.where(zero, 0, wrap16((zz >> 2) & 0xFFFF))
    magnitude = np.minimum(32767, xx >> (3 + shift))
    return magnitude, angle


def leading_sign_bits(x):
    x = wrap16(np.asarray(x, dtype=np.int64))
    x = np.where(x < 0, ~x, x)
    length = np.zeros_like(x)
    for bit in range(16):
        length = np.where(x >> bit > 0, bit + 1, length)
    return 15 - length


def normalize_shift(x, exponent):
    shift = exponent - 3
    left = sat16(x << np.maximum(shift, 0))
    right_shift = np.maximum(-shift, 0)
    right = (x + np.where(right_shift > 0, np.left_shift(1, np.maximum(right_shift - 1, 0)), 0)) >> right_shift
    return np.where(shift >= 0, left, right)


# decoded program

class Machine:
    """Slot-accurate model of one context, run on a batch of channels at once."""

    def __init__(self, words, constants, contexts=2, places=()):
        self.slots = [isa.decode(word) for word in words]
        self.places = list(places)
        self.latency = isa.LATENCIES[contexts]
        self.const_re = np.array([units.wrap16(c) for c in constants], dtype=np.int64)
        self.const_im = np.array([units.wrap16(c >> 16) for c in constants], dtype=np.int64)

    def chains_across_claims(self):
        """Lane chains of the program with a slot of the sweep sequencer between two of their steps."""
        handover = next((t for t, slot in enumerate(self.slots) if slot["chase"]["en"]), None)
        claims = isa.claimed_slots(handover)
        count = 0
        for k in (0, 1):
            claimed = False
            crossed = False
            for t, slot in enumerate(self.slots):
                lane = slot[f"lane{k}"]
                if t in claims[f"lane{k}"]:
                    claimed = True
                if lane["en"]:
                    if not lane["acc"]:
                        count += crossed
                        crossed = False
                    elif claimed:
                        crossed = True
                    claimed = False
            count += crossed
        return count

    def run(self, bank_re, bank_im, nt, nc, codebook, trace=None, probes=None, chase_accumulator=False):
        """chase_accumulator: model a sequencer whose chase steps load the lane accumulator of the context, as
        the first engine's lanes would, to show that the accumulator check below catches it."""
        """bank_re, bank_im: (batch, 32) normalized channel words. nt, nc, codebook: (batch,) arrays.

        Returns (beat0 not-converged bit, singular values (batch, 4), stream bits (batch, 384), beat
        write slots)."""
        batch = bank_re.shape[0]
        rf_re = bank_re.astype(np.int64).copy()
        rf_im = bank_im.astype(np.int64).copy()
        s_re = np.zeros((batch, 16), dtype=np.int64)
        s_im = np.zeros((batch, 16), dtype=np.int64)
        p = np.zeros((batch, 8), dtype=bool)
        p[:, 0] = True
        acc_re = np.zeros((batch, 2), dtype=np.int64)
        acc_im = np.zeros((batch, 2), dtype=np.int64)
        macro = {name: (np.zeros((batch, 128, 2), dtype=np.int64), np.zeros((batch, 128, 2), dtype=np.int64))
                 for name in ("mh", "mv")}
        nt = np.asarray(nt, dtype=np.int64)
        nc = np.asarray(nc, dtype=np.int64)
        codebook = np.asarray(codebook, dtype=np.int64)
        bpsi = np.array([b for b, _ in units.CODEBOOKS])[codebook]
        bphi = np.array([b for _, b in units.CODEBOOKS])[codebook]
        stream = np.zeros((batch, 448), dtype=np.uint8)
        position = np.zeros(batch, dtype=np.int64)
        beat = np.full(batch, 2, dtype=np.int64)
        beat_slots = np.full((batch, 8), -1, dtype=np.int64)
        held = np.zeros((batch, 2), dtype=np.int64)
        sigma = np.zeros((batch, 4), dtype=np.int64)
        not_converged = np.zeros(batch, dtype=bool)
        pending = {}
        rows = np.arange(batch)
        # accumulators as the microcode alone leaves them; a write from any other state is a broken chain
        own_re = np.zeros((batch, 2), dtype=np.int64)
        own_im = np.zeros((batch, 2), dtype=np.int64)
        self.broken = 0
        handover = next((t for t, slot in enumerate(self.slots) if slot["chase"]["en"]), None)
        claims = isa.claimed_slots(handover)
        captured = {}
        watch = {}
        for name, value in (probes or {}).items():
            watch.setdefault(value.visible, []).append((name, value.space, value.loc))

        def read6(address):
            if address < 32:
                return rf_re[:, address], rf_im[:, address]
            if address < 48:
                return s_re[:, address - 32], s_im[:, address - 32]
            return (np.full(batch, self.const_re[address - 48]), np.full(batch, self.const_im[address - 48]))

        def read_place(place):
            space, index = place
            if space == "rf":
                return rf_re[:, index], rf_im[:, index]
            return s_re[:, index], s_im[:, index]

        def read5(address):
            if address < 16:
                return s_re[:, address], s_im[:, address]
            return np.full(batch, self.const_re[address - 16]), np.full(batch, self.const_im[address - 16])

        def mask(field):
            value = p[:, field & 7]
            return ~value if field & 8 else value

        def later(t, target, index, re, im, enable):
            pending.setdefault(t, []).append((target, index, re.copy(), im.copy(), enable.copy()))

        def append(t, values, width, enable):
            nonlocal position
            for bit in range(9):
                on = enable & (bit < width)
                stream[rows[on], position[on] + bit] = (values[on] >> bit) & 1
            position = position + np.where(enable, width, 0)
            full = enable & (position >= 64 * (beat - 1))
            beat_slots[rows[full], beat[full]] = t
            beat[full] += 1

        for t, slot in enumerate(self.slots):
            for target, index, re, im, enable in pending.pop(t, []):
                if target == "rf":
                    rf_re[:, index] = np.where(enable, re, rf_re[:, index])
                    rf_im[:, index] = np.where(enable, im, rf_im[:, index])
                elif target == "s":
                    s_re[:, index] = np.where(enable, re, s_re[:, index])
                    s_im[:, index] = np.where(enable, im, s_im[:, index])
                else:
                    p[:, index] = np.where(enable, re.astype(bool), p[:, index])
            if trace is not None:
                trace(t, rf_re, rf_im, s_re, s_im, p)
            for name, space, loc in watch.pop(t, []):
                if space == "rf":
                    captured[name] = rf_re[:, loc] + 1j * rf_im[:, loc]
                elif space == "s":
                    captured[name] = s_re[:, loc] + 1j * s_im[:, loc]
                else:
                    captured[name] = p[:, loc].copy()

            # lanes
            for k in (0, 1):
                field = slot[f"lane{k}"]
                if chase_accumulator and t in claims[f"lane{k}"]:
                    acc_re[:, k] = 0
                    acc_im[:, k] = 0
                if not field["en"]:
                    continue
                are, aim = read6(field["a"])
                bre, bim = read6(field["b"])
                pre, pim, extra = lane_product(are, aim, bre, bim, field["ca"], field["cb"], field["neg"], field["bm"])
                if field["acc"]:
                    acc_re[:, k] = wrap40(acc_re[:, k] + pre)
                    acc_im[:, k] = wrap40(acc_im[:, k] + pim)
                    own_re[:, k] = wrap40(own_re[:, k] + pre)
                    own_im[:, k] = wrap40(own_im[:, k] + pim)
                else:
                    acc_re[:, k] = wrap40(pre)
                    acc_im[:, k] = wrap40(pim)
                    own_re[:, k] = acc_re[:, k]
                    own_im[:, k] = acc_im[:, k]
                if field["wr"] and np.any((acc_re[:, k] != own_re[:, k]) | (acc_im[:, k] != own_im[:, k])):
                    self.broken += 1
                if field["wr"]:
                    re, im = lane_result(acc_re[:, k], acc_im[:, k], field["sh"] + extra, field["bm"])
                    dst = field["dst"]
                    if dst < 48:
                        target = ("rf", dst) if dst < 32 else ("s", dst - 32)
                        later(t + self.latency["lane"], target[0], target[1], re, im, mask(field["pr"]))

            # reciprocal square root and cordic
            field = slot["rsqrt"]
            if field["en"]:
                m, s = rsqrt(*read5(field["src"]), wide=field["wide"])
                later(t + self.latency["rsqrt"], "s", field["dst"], m, s, mask(field["pr"]))
            field = slot["cordic"]
            if field["en"]:
                magnitude, angle = cordic(*read5(field["src"]))
                later(t + self.latency["cordic"], "s", field["dst"], magnitude, angle, mask(field["pr"]))

            # alus
            for unit in ("alu0", "alu1"):
                field = slot[unit]
                code = field["op"]
                if code == 0 or code == 15:
                    continue
                enable = mask(field["pr"])
                imm = field["imm"]
                lat = t + self.latency["alu"]
                if code == 13:
                    k = imm & 15
                    condition = [k < nt, k < nc, k == nt, k == nc][imm >> 4]
                    if field["p"]:
                        later(lat, "p", field["p"], condition.astype(np.int64), condition, enable)
                    continue
                if code == 14:
                    pa = p[:, field["a"] & 7]
                    pb = p[:, field["b"] & 7]
                    condition = [pa & pb, pa | pb, pa & ~pb, pa ^ pb][imm & 3]
                    if field["p"]:
                        later(lat, "p", field["p"], condition.astype(np.int64), condition, enable)
                    continue
                are, aim = read5(field["a"])
                bre, bim = read5(field["b"])
                if code == 12:
                    if imm == 0:
                        condition = are < bre
                    elif imm == 1:
                        condition = are <= bre
                    elif imm == 2:
                        condition = are == bre
                    elif imm == 3:
                        condition = np.abs(are) < np.abs(bre)
                    elif imm == 4:
                        condition = np.abs(are) <= np.abs(bre)
                    elif imm == 5:
                        condition = (are == 0) & (aim == 0)
                    else:
                        condition = np.zeros(batch, dtype=bool)
                    if field["p"]:
                        later(lat, "p", field["p"], condition.astype(np.int64), condition, enable)
                    continue
                if code == 1:
                    re, im = are, aim
                elif code == 2:
                    choose = p[:, field["p"]]
                    re, im = np.where(choose, are, bre), np.where(choose, aim, bim)
                elif code == 3:
                    def part(re_, im_, selector):
                        return [re_, im_, sat16(-re_), sat16(-im_)][selector]
                    re = part(are, aim, imm & 3)
                    im = part(bre, bim, (imm >> 2) & 3)
                elif code == 4:
                    re, im = wrap16(are + bre), wrap16(aim + bim)
                elif code == 5:
                    re, im = wrap16(are - bre), wrap16(aim - bim)
                elif code == 6:
                    re, im = sat16(are + bre), sat16(aim + bim)
                elif code == 7:
                    re, im = sat16(are - bre), sat16(aim - bim)
                elif code == 8:
                    re, im = sat16(np.abs(are)), sat16(np.abs(aim))
                elif code == 9:
                    amount = imm & 15
                    if imm & 16:
                        re, im = sat16(are << amount), sat16(aim << amount)
                    else:
                        re, im = are >> amount, aim >> amount
                elif code == 10:
                    re, im = np.maximum(are, bre), np.maximum(aim, bim)
                else:
                    re, im = np.minimum(are, bre), np.minimum(aim, bim)
                later(lat, "s", field["dst"], re, im, enable)

            # macros
            for unit in ("mh", "mv"):
                field = slot[unit]
                if not field["en"]:
                    continue
                store_re, store_im = macro[unit]
                address = field["addr"]
                enable = mask(field["pr"])
                if field["we"]:
                    for half, source in enumerate((field["a"], field["b"])):
                        store_re[:, address, half] = np.where(enable, s_re[:, source], store_re[:, address, half])
                        store_im[:, address, half] = np.where(enable, s_im[:, source], store_im[:, address, half])
                else:
                    lat = t + self.latency["mem"]
                    later(lat, "s", field["a"], store_re[:, address, 0], store_im[:, address, 0], enable)
                    later(lat, "s", field["b"], store_re[:, address, 1], store_im[:, address, 1], enable)

            # hand-over to the sweep sequencer
            if slot["chase"]["en"]:
                words = [read_place(place)[0] for place in isa.HANDOVER_INPUTS]
                d = np.stack(words)
                e = np.stack([read_place(place)[1] for place in isa.HANDOVER_INPUTS[:3]])
                for (space, index), (re, im) in zip(self.places, handover_results(d, e)):
                    later(t + isa.HANDOVER_RETURN, space, index, re, im, np.ones(batch, dtype=bool))

            # report
            field = slot["report"]
            if field["en"]:
                kind = field["kind"]
                if kind == 0:
                    not_converged = p[:, field["p"]].copy()
                    beat_slots[:, 0] = t
                elif kind == 1:
                    held = np.stack([s_re[:, field["a"]], s_re[:, field["b"]]], axis=1)
                elif kind == 2:
                    sigma = np.concatenate([held, np.stack([s_re[:, field["a"]], s_re[:, field["b"]]], axis=1)],
                                           axis=1)
                    beat_slots[:, 1] = t
                elif kind == 3:
                    angle = s_im[:, field["a"]] & 0xFFFF
                    append(t, angle >> (16 - bphi), bphi, p[:, field["p"]])
                elif kind == 4:
                    signed = s_im[:, field["a"]]
                    index = np.where(signed < 0, 0, np.minimum(signed >> (14 - bpsi), (1 << bpsi) - 1))
                    append(t, index, bpsi, p[:, field["p"]])
                elif kind == 5:
                    open_beat = beat < 8
                    beat_slots[rows[open_beat], beat[open_beat]] = t
                    position = np.where(open_beat, 64 * (beat - 1), position)
                    beat = np.where(open_beat, beat + 1, beat)

        self.state = dict(rf_re=rf_re, rf_im=rf_im, s_re=s_re, s_im=s_im, p=p, mh=macro["mh"], mv=macro["mv"])
        self.captured = captured
        return not_converged, sigma & 0xFFFF, stream[:, :384], beat_slots


def handover_results(d, e):
    """The sequencer's result words (re, im) for d (4, batch) and e (3, batch), in the order of the hand-over
    format."""
    out = chase.run(d, e)
    named = {"sigma1": out["sigma"][0], "sigma2": out["sigma"][1], "sigma3": out["sigma"][2],
             "sigma4": out["sigma"][3], "converged": np.asarray(out["converged"]).astype(np.int64)}
    for row in range(4):
        for column in range(4):
            named[f"z{row}{column}"] = out["z"][row, column]
    named["down_mantissa"], named["down_shift"] = out["down"][0], out["down"][1]
    zero = np.zeros(d.shape[1], dtype=np.int64)
    return [tuple(wrap16(np.asarray(named[name], dtype=np.int64)) if name else zero for name in names)
            for names in chase.HANDOVER["results"]]


def pack_beats(header, sigma, stream):
    """Eight 64-bit report beats from the header word, singular values and stream bits of one channel."""
    beats = [int(header), 0]
    for i in range(4):
        beats[1] |= int(sigma[i]) << (16 * i)
    weights = [1 << b for b in range(64)]
    for k in range(6):
        bits = stream[64 * k:64 * (k + 1)]
        beats.append(sum(w for w, bit in zip(weights, bits) if bit))
    return beats
