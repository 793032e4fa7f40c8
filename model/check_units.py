import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cbf import sim, units  # noqa: E402


def compare(name, vector, scalar, count):
    bad = int(np.count_nonzero(vector != scalar))
    print(f"{name:24s} {count:7d} inputs, {bad} differ")
    return bad == 0


def random_words(rng, count):
    # full-scale words, then small ones and the extremes, which the rounding edges live on
    values = rng.integers(-32768, 32768, size=count)
    values[: count // 4] = rng.integers(-8, 8, size=count // 4)
    values[count // 4: count // 4 + 8] = [-32768, 32767, 0, -1, 1, -32767, 16384, -16384]
    return values


def check_lanes(rng, count):
    ok = True
    for bm in (0, 1, 2, 3):
        for ca, cb, neg in ((0, 0, 0), (1, 0, 1), (0, 1, 0), (1, 1, 1)):
            are, aim, bre, bim = (random_words(rng, count) for _ in range(4))
            if bm == 2:
                bre = rng.integers(0, 32768, size=count)
                bim = rng.integers(0, 16, size=count)
            acc0 = rng.integers(-(1 << 39), 1 << 39, size=count)
            acc1 = rng.integers(-(1 << 39), 1 << 39, size=count)
            start = rng.integers(0, 2, size=count).astype(bool)
            sh = rng.integers(0, 32, size=count)
            if bm == 3:
                # sums of squares that the reciprocal square root takes, and the saturation at both ends
                sh[: count // 2] = rng.integers(0, 4, size=count // 2)
            pre, pim, extra = sim.lane_product(are, aim, bre, bim, ca, cb, neg, bm)
            re_acc = np.where(start, sim.wrap40(pre), sim.wrap40(acc0 + pre))
            im_acc = np.where(start, sim.wrap40(pim), sim.wrap40(acc1 + pim))
            vector = np.stack([re_acc, im_acc, *sim.lane_result(re_acc, im_acc, sh + extra, bm)])
            scalar = np.zeros_like(vector)
            for i in range(count):
                acc, result = units.lane_step((int(acc0[i]), int(acc1[i])), units.word(int(are[i]), int(aim[i])),
                                              units.word(int(bre[i]), int(bim[i])), ca, cb, neg, bm,
                                              bool(start[i]), int(sh[i]))
                scalar[:, i] = [acc[0], acc[1], *units.parts(result)]
            ok &= compare(f"lane bm {bm} ca {ca} cb {cb} n {neg}", vector, scalar, count)
    return ok


def check_scalar_units(rng, count):
    ok = True
    re, im = random_words(rng, count), random_words(rng, count)
    for wide in (0, 1):
        if wide:
            # every exponent from 0 to 15, and the top of the unsigned range
            magnitude = rng.integers(1, 1 << 32, size=count, dtype=np.int64) >> rng.integers(0, 32, size=count)
            magnitude[:4] = [0, 1, (1 << 32) - 1, 1 << 31]
            re, im = sim.wrap16(magnitude), sim.wrap16(magnitude >> 16)
        m, s = sim.rsqrt(re, im, wide)
        scalar = np.array([units.parts(units.rsqrt(units.word(int(a), int(b)), bool(wide)))
                           for a, b in zip(re, im)]).T
        ok &= compare(f"reciprocal square root{' wide' if wide else ''}", np.stack([m, s]), scalar, count)
    re, im = random_words(rng, count), random_words(rng, count)
    magnitude, angle = sim.cordic(re, im)
    scalar = np.array([units.parts(units.cordic(units.word(int(a), int(b)))) for a, b in zip(re, im)]).T
    ok &= compare("cordic", np.stack([magnitude, angle]), scalar, count)
    zero = [units.parts(units.cordic(0))[1], int(sim.cordic(np.zeros(1, dtype=np.int64), np.zeros(1, dtype=np.int64))[1][0])]
    ok &= compare("cordic angle of (0, 0)", np.array(zero), np.array([0, 0]), 1)
    # inputs of a few units keep the angle's precision, as the unit word's phase has it
    small = [(a, b) for a in range(-4, 5) for b in range(-4, 5) if a or b]
    error = max(abs((units.parts(units.cordic(units.word(a, b)))[1] - math.atan2(b, a) / (2 * math.pi) * 65536 + 32768)
                    % 65536 - 32768) for a, b in small)
    print(f"{'cordic of small inputs':27s} {len(small)} inputs, worst angle {error:.2f} of 2^16 a turn (limit 2)")
    ok &= error <= 2
    values = random_words(rng, count)
    exponent = rng.integers(0, 16, size=count)
    ok &= compare("leading sign bits", sim.leading_sign_bits(values),
                  np.array([units.leading_sign_bits(int(v)) for v in values]), count)
    ok &= compare("normalize shift", sim.normalize_shift(values, exponent),
                  np.array([units.normalize_shift(int(v), int(e)) for v, e in zip(values, exponent)]), count)
    return ok


def check_quantizers():
    """Directed angles per codebook: psi at 0, 45 and 90 degrees, phi near 0 and a full turn."""
    ok = True
    for codebook, (bpsi, bphi) in enumerate(units.CODEBOOKS):
        # angles from the cordic itself at 0, 45 and 90 degrees
        zero_angle = units.parts(units.cordic(units.word(1000, 0)))[1]
        diagonal = units.parts(units.cordic(units.word(20000, 20000)))[1]
        cases = [("psi 0", units.psi_index(0x0000, bpsi), 0),
                 ("psi 0 from cordic", units.psi_index(zero_angle & 0xFFFF, bpsi), 0),
                 ("psi 45", units.psi_index(0x2000, bpsi), 1 << (bpsi - 1)),
                 ("psi just below 45", units.psi_index(0x1FFF, bpsi), (1 << (bpsi - 1)) - 1),
                 ("psi 45 from cordic", units.psi_index(diagonal & 0xFFFF, bpsi), 1 << (bpsi - 1)),
                 ("psi 90", units.psi_index(0x4000, bpsi), (1 << bpsi) - 1),
                 ("psi 90 from cordic", units.psi_index(units.parts(units.cordic(units.word(0, 20000)))[1] & 0xFFFF,
                                                        bpsi), (1 << bpsi) - 1),
                 ("phi 0", units.phi_index(0x0000, bphi), 0),
                 ("phi just below 2 pi", units.phi_index(0xFFFF, bphi), (1 << bphi) - 1),
                 ("phi 2 pi - step", units.phi_index(0x10000 - (1 << (16 - bphi)), bphi), (1 << bphi) - 1),
                 ("phi 1 step", units.phi_index(1 << (16 - bphi), bphi), 1)]
        for name, got, want in cases:
            if got != want:
                print(f"codebook {codebook}: {name} gives {got}, expected {want}")
                ok = False
    print(f"quantizer cases: {'pass' if ok else 'FAIL'} (zero cordic angle {zero_angle & 0xFFFF:#06x})")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    count = 2000 if args.quick else 20000
    ok = check_lanes(rng, count // 4) & check_scalar_units(rng, count) & check_quantizers()
    print("check_units: " + ("pass" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
