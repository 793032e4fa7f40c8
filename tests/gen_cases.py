#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from cbf import api, protocol, reference
from cbf.protocol import SPACING, WINDOW, encode_header, pack_beat, unpack_beat
from check_chase import SIGMA_TOLERANCE
from check_svd import LIMIT_OFF, LIMIT_RMS_FLOOR, LIMIT_RMS_RATIO

CASES = os.path.join(ROOT, "tests", "cases")
NOTICE = "// tests/gen_cases.py writes this file"
CODEBOOKS = [(2, 4), (4, 6), (5, 7), (7, 9)]

# singular values closer than this share of the largest are taken as equal, and their columns of V as one subspace
CLUSTER = 0.01

# entries and pairs of V below one unit of the Q14 words are zero to the engine
ZERO = 2.0 ** -14

# an exact angle within four units of the angle word (2^16 a turn) of a quantizer step may go to either side
EDGE = 2 * math.pi * 4 / 65536


class Stream:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.np = np.random.default_rng(seed)
        self.inputs = []
        self.header_level = 0
        self.data_level = 0
        self.nt = 8
        self.kinds = {}

    @property
    def now(self):
        return len(self.inputs)

    def idle(self, count, noise=0.0):
        for _ in range(count):
            if noise and self.rng.random() < noise:
                self.header_level = self.rng.getrandbits(1)
                self.data_level = self.rng.getrandbits(128)
            self.inputs.append((1, 0, self.header_level, self.data_level))

    def until(self, cycle, noise=0.0):
        assert cycle >= self.now, (cycle, self.now)
        self.idle(cycle - self.now, noise)

    def reset(self, count, noise=0.0):
        # beats offered during reset must be ignored
        assert count >= 2
        for _ in range(count):
            valid = 0
            if noise and self.rng.random() < noise:
                valid = 1
                self.header_level = self.rng.getrandbits(1)
                self.data_level = self.rng.getrandbits(128)
            self.inputs.append((0, valid, self.header_level, self.data_level))
        self.nt = 8

    def held(self, valid, data):
        # one cycle of reset with a beat that must be ignored
        self.header_level = 0
        self.data_level = data
        self.inputs.append((0, int(valid), 0, data))
        self.nt = 8

    def beat(self, data, header=0):
        self.header_level = header
        self.data_level = data
        self.inputs.append((1, 1, header, data))

    def header(self, nt, nc, codebook, tag=None, reserved=0):
        if tag is None:
            tag = self.rng.getrandbits(8)
        self.beat(encode_header(nt, nc, codebook, tag, reserved), 1)
        self.nt = nt

    def raw_header(self, value):
        self.beat(value, 1)

    def group(self, beats, offsets=None):
        if offsets is None:
            offsets = list(range(len(beats)))
        start = self.now
        for offset, data in zip(offsets, beats):
            self.until(start + offset)
            self.beat(data)

    def spread(self, last=None):
        if last is None:
            last = self.rng.randrange(7, WINDOW)
        return [0] + sorted(self.rng.sample(range(1, last), 6)) + [last]

    def garbage(self):
        return self.rng.getrandbits(128)

    def beats(self, channel, nt=None, kind="rayleigh", padding=None):
        """channel: 4 x nt integer complex array; beats past nt carry random data unless padding is given.
        kind names the channel for the accuracy check."""
        nt = self.nt if nt is None else nt
        out = []
        for k in range(8):
            if k < nt:
                out.append(pack_beat([(int(channel[r][k].real), int(channel[r][k].imag)) for r in range(4)]))
            else:
                out.append(self.garbage() if padding is None else padding)
        self.kinds[tuple(out[:nt])] = kind
        return out

    def rayleigh(self, nt=None, peak=None):
        nt = self.nt if nt is None else nt
        h = self.np.standard_normal((4, nt)) + 1j * self.np.standard_normal((4, nt))
        if peak is None:
            peak = 2 ** self.rng.uniform(6, 15)
        return quantize(h, peak)


def quantize(h, peak):
    largest = max(np.abs(h.real).max(), np.abs(h.imag).max())
    if largest > 0:
        h = h * (peak / largest)
    re = np.clip(np.round(h.real), -32768, 32767)
    im = np.clip(np.round(h.imag), -32768, 32767)
    return re + 1j * im


def unitary_columns(rng, rows, columns):
    a = rng.standard_normal((rows, columns)) + 1j * rng.standard_normal((rows, columns))
    q, _ = np.linalg.qr(a)
    return q[:, :columns]


def givens_v(nt, phi, psi):
    """V of the compressed beamforming report from angles phi[(l, i)] and psi[(l, i)], 1-based,
    for every column i = 1 to nt - 1, so the result is an nt x nt unitary matrix."""
    v = np.eye(nt, dtype=complex)
    for i in range(1, nt):
        d = np.ones(nt, dtype=complex)
        for l in range(i, nt):
            d[l - 1] = np.exp(1j * phi[(l, i)])
        factor = np.diag(d)
        for l in range(i + 1, nt + 1):
            g = np.eye(nt, dtype=complex)
            c, s = math.cos(psi[(l, i)]), math.sin(psi[(l, i)])
            g[i - 1, i - 1] = c
            g[l - 1, l - 1] = c
            g[i - 1, l - 1] = s
            g[l - 1, i - 1] = -s
            factor = factor @ g.T
        v = v @ factor
    return v


def channel_from_v(stream, v, sigma, peak):
    rank = len(sigma)
    u = unitary_columns(stream.np, 4, rank)
    h = u @ np.diag(sigma) @ v[:, :rank].conj().T
    return quantize(h, peak)


# accuracy against a double-precision SVD

def report_bursts(outputs):
    """The eight beats of every report that ends with out_last, in order."""
    return [[outputs[c][3] for c in range(cycle - 7, cycle + 1)]
            for cycle, (valid, last, _, _) in enumerate(outputs) if valid and last]


def group_data(inputs, first):
    """The eight data beats of the complete group whose first beat is at cycle first."""
    data = []
    for _, valid, header, value in inputs[first:first + WINDOW]:
        if valid and not header:
            data.append(value)
    return data[:8]


def column_errors(estimate, sigma, v):
    """RMS distance of each column from the right singular vectors that share its singular value. It does not
    depend on the column's phase, which the standard ties to a last entry that may be zero."""
    errors = []
    for k in range(estimate.shape[1]):
        basis = v[:, np.abs(sigma - sigma[k]) <= CLUSTER * sigma[0]]
        column = estimate[:, k]
        errors.append(np.linalg.norm(column - basis @ (basis.conj().T @ column)) / math.sqrt(len(column)))
    return np.array(errors)


def exact_angles(v, got, codebook):
    """Phi and psi of the standard for the columns v, as reference.givens_angles, except for the angles that v
    leaves free (the phi of a zero entry, the psi of a zero pair and the phase of a column whose last entry is
    zero). Those take the index that the engine reported, at the lower end of its step, so that they count with
    the largest quantization error, and the later angles follow from them. Each column takes its phase from its
    last entry as the earlier columns leave it, since that entry may be zero in V and not there."""
    bpsi, bphi = CODEBOOKS[codebook]
    phi_step, psi_step = 2 * math.pi / (1 << bphi), math.pi / 2 / (1 << bpsi)
    n, nc = v.shape
    result = []
    for i, (got_phi, got_psi) in enumerate(got):
        entries = v[i:n - 1, i]
        zero = np.abs(entries) < ZERO
        if abs(v[n - 1, i]) >= ZERO:
            v[:, i] *= np.exp(-1j * np.angle(v[n - 1, i]))
        elif not zero.all():
            first = np.argmax(~zero)
            v[:, i] *= np.exp(1j * (got_phi[first] * phi_step - np.angle(entries[first])))
        phis = np.where(zero, got_phi * phi_step, np.angle(entries))
        v[i:n - 1, :] *= np.exp(-1j * phis)[:, None]
        psis = []
        for k, l in enumerate(range(i + 1, n)):
            pair = v[i, i].real, v[l, i].real
            psi = math.atan2(pair[1], pair[0]) if math.hypot(*pair) >= ZERO else got_psi[k] * psi_step
            psis.append(psi)
            c, s = math.cos(psi), math.sin(psi)
            top, row = v[i, :].copy(), v[l, :].copy()
            v[i, :] = c * top + s * row
            v[l, :] = -s * top + c * row
        result.append((phis, np.array(psis)))
    return result


def matched(v, sigma, estimate):
    """v with the right singular vectors of each repeated singular value in the order of the reported columns
    nearest to them, since the engine may choose and order those freely."""
    v = v.copy()
    for k in range(estimate.shape[1]):
        candidates = [j for j in range(k, v.shape[1]) if abs(sigma[j] - sigma[k]) <= CLUSTER * sigma[0]]
        nearest = max(candidates, key=lambda j: abs(np.vdot(v[:, j], estimate[:, k])))
        v[:, [k, nearest]] = v[:, [nearest, k]]
    return v


def accuracy(stream, outputs, reports, pooled, bad=False):
    """Holds every report to the limits of the model's checks against a double-precision SVD of its channel. The
    singular values are checked in each report. The columns of a directed channel are checked one by one here, and
    those of Rayleigh channels go to pooled, to be checked together for each codebook. A report flagged as not
    converged is exempt, since its sweeps stopped early. bad: swap two rows of every V, which must fail.
    Returns the counts by kind of check and the failures."""
    failures = []
    counts = {"directed": 0, "Rayleigh": 0, "not converged": 0}
    for first, beats in zip(reports, report_bursts(outputs)):
        header = beats[0]
        nt, nc, codebook = header >> 20 & 0xF, header >> 24 & 0x7, header >> 27 & 0x3
        if header >> 33 & 1:
            counts["not converged"] += 1
            continue
        data = group_data(stream.inputs, first)[:nt]
        kind = stream.kinds.get(tuple(data), "rayleigh")
        h = np.array([[complex(*unpack_beat(value)[r]) for value in data] for r in range(4)])
        _, sigma, vh = np.linalg.svd(h, full_matrices=True)
        sigma = np.concatenate([sigma, np.zeros(nt - len(sigma))])
        v = vh.conj().T
        if bad:
            v = v[[1, 0] + list(range(2, nt))]
        got = [(np.array(phi), np.array(psi)) for phi, psi in api.decode_angles(beats, nt, nc, codebook)]
        estimate = reference.reconstruct(got, nt, nc, codebook)
        errors = column_errors(estimate, sigma, v)
        exact = exact_angles(matched(v, sigma, estimate)[:, :nc], got, codebook)
        wanted = reference.indices(exact, codebook)

        # singular values on the normalized channel's scale, H times 2^(e - 3)
        scale = 2.0 ** ((header >> 29 & 0xF) - 3)
        reported = np.array([beats[1] >> (16 * i) & 0xFFFF for i in range(min(4, nt))])
        sigma_error = np.max(np.abs(reported - sigma[:len(reported)] * scale)) / max(sigma[0] * scale, 1)
        if sigma_error > SIGMA_TOLERANCE:
            failures.append(f"{kind}, Nt {nt} Nc {nc} codebook {codebook}, first beat at {first}: singular values "
                            f"{reported.tolist()} against {np.round(sigma[:len(reported)] * scale, 1).tolist()}")

        if kind == "rayleigh":
            counts["Rayleigh"] += 1
            off, total, error_list, ideal_list = pooled[codebook]
            steps = 1 << CODEBOOKS[codebook][1]
            for (got_phi, got_psi), (want_phi, want_psi) in zip(got, wanted):
                distance = np.abs(got_phi - want_phi)
                distance = np.concatenate([np.minimum(distance, steps - distance), np.abs(got_psi - want_psi)])
                off.append(int(np.sum(distance > 1)))
                total.append(len(got_phi) + len(got_psi))
            error_list.extend(errors)
            ideal_list.extend(column_errors(reference.reconstruct(wanted, nt, nc, codebook), sigma, v))
            continue

        # an exact angle on a quantizer step may be quantized to either side, so the limit takes the side that
        # the engine reported there
        below = reference.indices([(phi - EDGE, psi - EDGE) for phi, psi in exact], codebook)
        above = reference.indices([(phi + EDGE, psi + EDGE) for phi, psi in exact], codebook)
        sided = [tuple(np.where((engine == low) | (engine == high), engine, own)
                       for engine, low, high, own in zip(*column))
                 for column in zip(got, below, above, wanted)]
        ideal = column_errors(reference.reconstruct(sided, nt, nc, codebook), sigma, v)

        counts["directed"] += 1
        limit = LIMIT_RMS_RATIO * ideal + LIMIT_RMS_FLOOR
        if np.any(errors > limit):
            failures.append(f"{kind}, Nt {nt} Nc {nc} codebook {codebook}, first beat at {first}: column errors "
                            f"{np.round(errors, 4).tolist()} against {np.round(limit, 4).tolist()}")

    return counts, failures


def pooled_accuracy(pooled):
    """The RMS column error of the bench's Rayleigh channels against that of quantizing the exact V, for each
    codebook. The share of indices more than a step off is printed only, since it needs the sample of the model's
    own check to be judged."""
    failures = 0
    for codebook, (off, total, error_list, ideal_list) in pooled.items():
        if not error_list:
            continue
        share = sum(off) / max(sum(total), 1)
        rms = math.sqrt(np.mean(np.square(error_list)))
        rms_ideal = math.sqrt(np.mean(np.square(ideal_list)))
        fail = rms > LIMIT_RMS_RATIO * rms_ideal + LIMIT_RMS_FLOOR
        failures += fail
        print(f"Rayleigh channels at codebook {codebook}: {len(error_list)} columns, {share:.4f} of the indices more"
              f" than one step off, RMS column error {rms:.4f} against {rms_ideal:.4f} from the quantizer alone"
              + ("  FAIL" if fail else ""))
    return failures


def write(name, stream, pooled, sustained=False, bad=False):
    outputs, reports = protocol.run(stream.inputs)
    cycles = len(stream.inputs)
    if not bad:
        check = next(c for c in range(1, cycles) if not stream.inputs[c][0] and not stream.inputs[c - 1][0])
        with open(os.path.join(CASES, name + ".stim"), "w") as stim:
            stim.write(f"{NOTICE}\ncycles {cycles}\n")
            previous = None
            for cycle, values in enumerate(stream.inputs):
                if values != previous:
                    rst_n, valid, header, data = values
                    stim.write(f"{cycle} {rst_n} {valid} {header} {data:032x}\n")
                    previous = values
        with open(os.path.join(CASES, name + ".exp"), "w") as exp:
            exp.write(f"{NOTICE}\ncycles {cycles} check {check} sustained {int(sustained)}\n")
            for first in reports:
                exp.write(f"report {first}\n")
            for cycle, (valid, last, drop, data) in enumerate(outputs):
                if cycle >= check and (valid or last or drop or data):
                    exp.write(f"{cycle} {valid} {last} {drop} {data:016x}\n")
    drops = sum(o[2] for o in outputs)
    counts, failures = accuracy(stream, outputs, reports, pooled, bad)
    print(f"{name}: {cycles} cycles, {len(reports)} reports, {drops} drops; against a double-precision SVD "
          + ", ".join(f"{count} {kind}" for kind, count in counts.items())
          + f", {len(failures)} failures")
    for failure in failures:
        print(f"  {failure}  FAIL")
    return len(failures)


def all_configs():
    return [(nt, nc, cb) for nt in range(2, 9) for nc in range(1, min(4, nt) + 1) for cb in range(4)]


def begin(stream):
    stream.reset(4)
    stream.idle(6)


def finish(stream, last_first):
    stream.until(max(stream.now, last_first + api.LATENCY + 16))


# sustained traffic at the minimum spacing over every configuration

def workload(stream):
    begin(stream)
    configs = all_configs()
    stream.rng.shuffle(configs)
    first = stream.now + 220
    for nt, nc, cb in configs:
        stream.until(first - stream.rng.randrange(1, 200))
        stream.header(nt, nc, cb)
        stream.until(first)
        offsets = None if stream.rng.random() < 0.8 else stream.spread()
        stream.group(stream.beats(stream.rayleigh()), offsets)
        first += SPACING
    finish(stream, first - SPACING)


# directed angles at the quantizer edges

def angles(stream):
    begin(stream)
    shapes = [(8, 4), (8, 4), (4, 3), (3, 2), (8, 4), (2, 1)]
    first = stream.now + 20
    for cb, (bpsi, bphi) in enumerate(CODEBOOKS):
        near = 2 * math.pi * 16 / 65536
        for case in range(4):
            nt, nc = shapes[(cb + case) % len(shapes)] if case else (8, 4)
            phi, psi = {}, {}
            for i in range(1, nt):
                for l in range(i, nt):
                    if case == 0:
                        phi[(l, i)] = near
                    elif case == 1:
                        phi[(l, i)] = 2 * math.pi - near
                    else:
                        phi[(l, i)] = near if (l + i + case) % 2 else 2 * math.pi - near
                for l in range(i + 1, nt + 1):
                    if case == 0:
                        psi[(l, i)] = 0.0
                    elif case == 1:
                        psi[(l, i)] = math.pi / 4
                    elif case == 2:
                        psi[(l, i)] = math.pi / 2
                    else:
                        psi[(l, i)] = [0.0, math.pi / 4, math.pi / 2][(l + 2 * i) % 3]
            v = givens_v(nt, phi, psi)
            sigma = [1.0, 0.72, 0.47, 0.25][: min(4, nt)]
            stream.until(first - 5)
            stream.header(nt, nc, cb)
            stream.until(first)
            stream.group(stream.beats(channel_from_v(stream, v, sigma, 24000), kind="quantizer edge"))
            first += SPACING
    finish(stream, first - SPACING)


# too-soon groups, windows, drops, headers, sequence numbers

def protocol_run(stream):
    begin(stream)
    rng = stream.rng

    # too soon at 8, 30 and 63 after an accepted group
    for offset in (8, 30, 63):
        base = stream.now + 3
        stream.until(base)
        stream.group(stream.beats(stream.rayleigh()))
        stream.until(base + offset)
        stream.group(stream.beats(stream.rayleigh()))
        stream.until(base + SPACING)

    # 639 is rejected, the group right after it is accepted
    base = stream.now
    stream.group(stream.beats(stream.rayleigh()))
    stream.until(base + SPACING - 1)
    stream.group(stream.beats(stream.rayleigh()))
    stream.group(stream.beats(stream.rayleigh()))

    # eighth beat at offset 31
    base = stream.now + SPACING
    stream.until(base)
    stream.group(stream.beats(stream.rayleigh()), [0, 1, 2, 3, 4, 5, 6, 31])
    base += SPACING
    stream.until(base)
    stream.group(stream.beats(stream.rayleigh()), [0, 4, 8, 12, 16, 20, 24, 31])
    base += SPACING
    stream.until(base)

    # header inside an accepted group, the rest opens an accepted group that times out
    stream.group(stream.beats(stream.rayleigh())[:3])
    stream.header(4, 2, 1)
    stream.group(stream.beats(stream.rayleigh())[3:])
    stream.until(stream.now + 40)

    # incomplete by window end, then a full group at the next cycle
    stream.group(stream.beats(stream.rayleigh())[:5], [0, 3, 9, 20, 31])
    stream.idle(1)
    stream.group(stream.beats(stream.rayleigh()))
    reference = stream.now - 8

    # a rejected group closed by its window gives one pulse only
    stream.until(reference + 100)
    stream.group(stream.beats(stream.rayleigh())[:7], [0, 1, 2, 3, 4, 5, 6])
    stream.until(reference + 100 + WINDOW)
    stream.group(stream.beats(stream.rayleigh()), [0, 1, 2, 3, 4, 5, 6, 7])

    # header in a rejected group
    stream.until(reference + 200)
    stream.group(stream.beats(stream.rayleigh())[:4])
    stream.header(3, 3, 2)

    # header at F + 32 of an accepted group, which has closed there already
    stream.until(reference + SPACING)
    stream.group(stream.beats(stream.rayleigh())[:2])
    stream.until(reference + SPACING + WINDOW)
    stream.header(8, 4, 3)

    # header right after an eighth beat
    stream.until(reference + SPACING + 100)
    stream.group(stream.beats(stream.rayleigh()))
    stream.header(5, 3, 0)
    reference = stream.now - 9

    # each illegal field, reserved bits ignored, illegal header inside a group
    stream.until(reference + 100)
    for value in [encode_header(0, 1, 0), encode_header(1, 1, 0), encode_header(9, 1, 0),
                  encode_header(15, 4, 3), encode_header(8, 0, 0), encode_header(2, 3, 0),
                  encode_header(3, 4, 1), encode_header(8, 5, 2), encode_header(8, 7, 3),
                  encode_header(4, 2, 4), encode_header(6, 1, 7)]:
        stream.raw_header(value | rng.getrandbits(8) << 16)
        stream.idle(rng.randrange(0, 3))
    stream.header(6, 2, 1, reserved=0xFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FF00_F880)
    stream.group(stream.beats(stream.rayleigh())[:3])
    stream.raw_header(encode_header(7, 5, 1))
    stream.until(reference + SPACING)
    stream.group(stream.beats(stream.rayleigh()))
    reference += SPACING

    # count saturates at 15
    stream.until(reference + 60)
    for _ in range(20):
        stream.raw_header(encode_header(rng.choice([0, 1, 9, 12]), rng.randrange(8), rng.randrange(8)))
    stream.idle(3, noise=0.5)
    stream.header(7, 4, 2)
    stream.until(reference + SPACING)
    stream.group(stream.beats(stream.rayleigh()), stream.spread())
    reference += SPACING

    # sequence numbers wrap: one-beat groups closed by headers
    stream.until(reference + 40)
    for index in range(4100):
        stream.beat(stream.garbage())
        if index % 97 == 0:
            stream.raw_header(encode_header(1, 1, 1))
        else:
            stream.header(8, 4, 3, tag=index & 0xFF)
    stream.until(stream.now + SPACING)
    stream.group(stream.beats(stream.rayleigh()))
    last = stream.now - 8
    stream.until(last + SPACING)
    stream.header(2, 2, 0)
    stream.group(stream.beats(stream.rayleigh()))
    finish(stream, last + SPACING)


# reset alone, in traffic, in bursts, at release

def reset_run(stream):
    begin(stream)
    rng = stream.rng
    latency = protocol.api.LATENCY

    # reset alone, then a beat in the first cycle after it
    stream.idle(20)
    stream.reset(2)
    stream.group(stream.beats(stream.rayleigh()))

    # reset restores the spacing reference, the configuration and the illegal count
    stream.idle(300)
    stream.header(3, 2, 1)
    stream.raw_header(encode_header(9, 1, 0))
    stream.group(stream.beats(stream.rayleigh()))
    stream.raw_header(encode_header(4, 0, 0))
    stream.idle(100)
    stream.reset(2)
    stream.group(stream.beats(stream.rayleigh()))

    # long reset in mid-traffic
    stream.idle(300)
    stream.reset(9)
    first = stream.now
    stream.group(stream.beats(stream.rayleigh()))

    # reset at each beat of an output burst
    for position in range(8):
        stream.until(first + SPACING - 3)
        stream.header(rng.randrange(2, 9), 1, rng.randrange(4))
        stream.until(first + SPACING)
        stream.group(stream.beats(stream.rayleigh()))
        stream.until(first + latency - 8 + position)
        stream.reset(2 + position % 3, noise=0.3)
        first = stream.now
        stream.group(stream.beats(stream.rayleigh()))

    # reset inside a window, and while a drop pulse is pending
    stream.until(first + SPACING)
    stream.group(stream.beats(stream.rayleigh())[:4])
    stream.reset(2)
    stream.group(stream.beats(stream.rayleigh())[4:])
    stream.until(stream.now + 60)
    first = stream.now
    stream.group(stream.beats(stream.rayleigh()))
    stream.until(first + 40)
    stream.beat(stream.garbage())
    stream.reset(2)
    stream.until(stream.now + 100)

    # release at each beat of a group in traffic at the minimum spacing
    first = stream.now + 20
    for position in range(8):
        low = 2 if position % 2 else 3
        release = first + position
        beats = stream.beats(stream.rayleigh(nt=8), nt=8)
        stream.until(min(first, release - low))
        while stream.now < first + 8:
            k = stream.now - first
            if release - low <= stream.now < release:
                stream.held(k >= 0, beats[k] if k >= 0 else stream.data_level)
            elif k >= 0:
                stream.beat(beats[k])
            else:
                stream.idle(1)
        for _ in range(3):
            first += SPACING
            stream.until(first)
            stream.group(stream.beats(stream.rayleigh()))
        first += SPACING

    # two-cycle resets at random points of traffic
    for _ in range(6):
        first = stream.now + rng.randrange(5, 40)
        stream.until(first)
        stream.group(stream.beats(stream.rayleigh()), stream.spread() if rng.random() < 0.5 else None)
        stream.until(first + rng.randrange(20, latency + 8))
        stream.reset(2, noise=0.5)
        if rng.random() < 0.5:
            stream.group(stream.beats(stream.rayleigh()))
            stream.until(stream.now + latency + 10)
    finish(stream, stream.now)


# special channels

def unconverged(stream, nt):
    """A Rayleigh channel that the sweep sequencer leaves unconverged when its budget ends."""
    config = dict(nt=nt, nc=1, codebook=0, tag=0)
    for _ in range(20):
        batch = [stream.rayleigh(nt, 20000) for _ in range(500)]
        samples = [[[(int(c[r][k].real), int(c[r][k].imag)) if k < nt else (0, 0) for r in range(4)]
                    for k in range(8)] for c in batch]
        reports = api.report_beats_batch(samples, [config] * len(batch), [0] * len(batch), [0] * len(batch))
        for channel, report in zip(batch, reports):
            if report[0] >> 33 & 1:
                return channel
    sys.exit(f"no unconverged channel found at Nt {nt}")


def channels(stream):
    begin(stream)
    rng = stream.rng
    first = stream.now + 20
    cases = []

    # saturated and full-scale channels (design review DR10)
    full = np.full((4, 8), -32768 - 32768j)
    cases.append(("all components -32768", 8, 4, 3, full))
    cases.append(("all components -32768", 4, 2, 1, full[:, :4]))
    cases.append(("all components 32767", 8, 4, 0, np.full((4, 8), 32767 + 32767j)))
    signs = np.array([[1 if (r + k) % 2 else -1 for k in range(8)] for r in range(4)])
    cases.append(("alternating full scale", 8, 3, 2, signs * 32767 + 1j * np.clip(signs * -32768, -32768, 32767)))
    random_signs = stream.np.choice([-32768, 32767], (4, 8)) + 1j * stream.np.choice([-32768, 32767], (4, 8))
    cases.append(("full scale, random signs", 8, 4, 3, random_signs))

    # zero and nearly zero channels
    cases.append(("zero channel", 8, 4, 3, np.zeros((4, 8))))
    cases.append(("zero channel", 3, 2, 1, np.zeros((4, 3))))
    one = np.zeros((4, 8), dtype=complex)
    one[2, 5] = -1
    cases.append(("single component -1", 8, 2, 2, one))
    tiny = np.zeros((4, 6), dtype=complex)
    tiny[0, 0] = 1 + 1j
    tiny[3, 5] = -1j
    cases.append(("two unit components", 6, 4, 1, tiny))

    # rank 1, rank 2 and a zero first row, whose reflector is all zero and leaves d1 = 0 for the sweeps
    u = stream.np.standard_normal(4) + 1j * stream.np.standard_normal(4)
    for nt, nc, cb in [(2, 2, 3), (8, 4, 3), (5, 1, 0)]:
        w = stream.np.standard_normal(nt) + 1j * stream.np.standard_normal(nt)
        cases.append(("rank 1", nt, nc, cb, quantize(np.outer(u, w.conj()), 30000)))
    v = unitary_columns(stream.np, 3, 3)
    cases.append(("rank 2", 3, 3, 2, channel_from_v(stream, v, [1.0, 0.4], 20000)))
    cases.append(("nearly rank 2", 3, 2, 0, channel_from_v(stream, v, [1.0, 1e-3], 20000)))
    first_row = stream.rayleigh(5, 20000)
    first_row[0, :] = 0
    cases.append(("zero first row", 5, 4, 3, first_row))

    # equal singular values
    eye = np.zeros((4, 8), dtype=complex)
    for r in range(4):
        eye[r, r] = 16384
    cases.append(("equal singular values", 8, 4, 3, eye))
    cases.append(("equal singular values", 4, 4, 2,
                  channel_from_v(stream, unitary_columns(stream.np, 4, 4), [1.0] * 4, 25000)))
    cases.append(("equal singular values", 2, 2, 1,
                  channel_from_v(stream, unitary_columns(stream.np, 2, 2), [1.0] * 2, 25000)))

    # a column of V that starts with zero, at every codebook
    v1 = np.array([0.0, 0.6, 0.8])
    v2 = np.array([-0.6, -0.64, 0.48])
    v = np.stack([v1, v2, np.cross(v1, v2)], axis=1).astype(complex)
    for cb in range(4):
        cases.append(("column of V starting with zero", 3, 2, cb, channel_from_v(stream, v, [0.8, 0.4, 0.1], 30000)))
    # one whose first entry of v1 rounds to zero in Q14
    cases.append(("column of V starting with zero", 3, 2, 1, np.array([
        [9705 + 7172j, -4131 - 5381j, -30000 - 26841j],
        [-3986 + 5571j, 10989 - 16464j, 16514 - 18949j],
        [-2185 - 5843j, -11311 - 21839j, -17619 - 8805j],
        [12036 + 8025j, 24972 + 19686j, 9812 + 18630j]])))

    # zero and small entries of V, whose phases and rotations the engine replays on the later columns
    block = np.zeros((4, 4), dtype=complex)
    block[:2, :2] = [[12000, 12000], [9000, -9000]]
    block[2:, 2:] = [[5000, 5000], [2500, -2500]]
    cases.append(("block-diagonal V", 4, 4, 3, block))
    pair = np.zeros((4, 7), dtype=complex)
    pair[0, :3] = [-300 + 301j, -66 - 5j, 17 + 110j]
    pair[1:, 3:] = [[-158 - 29j, -199 - 405j, -141 - 53j, 362 - 133j],
                    [291 - 255j, -218 + 20j, -93 + 22j, 449 - 299j],
                    [-51 - 239j, -170 + 267j, -77 - 112j, -106 - 4j]]
    cases.append(("nearly zero pair", 7, 4, 3, pair))
    rows = ["--+++++-", "-+-+-+--", "+-++----", "+---+-+-"]
    real = np.array([[32767 if sign == "+" else -32768 for sign in row] for row in rows], dtype=complex)
    cases.append(("full-scale real", 8, 4, 3, real))

    # an absent stream, a zero row of V
    q = unitary_columns(stream.np, 3, 3)
    v = np.zeros((4, 4), dtype=complex)
    v[[0, 2, 3], :3] = q
    v[1, 3] = 1.0
    for cb in range(4):
        cases.append(("absent stream 2", 4, 3, cb, channel_from_v(stream, v, [0.9, 0.5, 0.3], 30000)))

    # psi near zero
    v = np.linalg.qr(np.array([[1, 0.002, 0.3], [0.002, 1, 0.2], [0.001, 0.3, 1]], dtype=complex))[0]
    for cb in range(4):
        cases.append(("psi near zero", 3, 1, cb, channel_from_v(stream, v, [0.8, 0.4, 0.1], 30000)))

    # rows e1, e2, e3 and e1 + e4, whose 4x4 reduction swaps columns 2 and 4 (design review RV2)
    swap = np.array([[1, 0, 0, 0], [0, 1, 0, 0], [0, 0, 1, 0], [1, 0, 0, 1]], dtype=complex) * 16000
    for nc, cb in [(1, 0), (1, 1), (1, 2), (1, 3), (4, 3)]:
        cases.append(("rows e1, e2, e3, e1 + e4", 4, nc, cb, swap))

    # clustered singular values (RV3), a nearly diagonal channel whose pairs are nearly converged (RV4),
    # and one that is diagonal already
    cases.append(("singular values 1, 0.9, 0.1", 3, 3, 3,
                  channel_from_v(stream, unitary_columns(stream.np, 3, 3), [1.0, 0.9, 0.1], 28000)))
    cases.append(("singular values 1, 0.9, 0.1", 8, 3, 1,
                  channel_from_v(stream, unitary_columns(stream.np, 8, 8), [1.0, 0.9, 0.1], 28000)))
    near = np.zeros((4, 6), dtype=complex)
    for r, value in enumerate([12000, -9000j, 5000, 2500 + 2500j]):
        near[r, r] = value
    near += stream.np.integers(-6, 7, (4, 6)) + 1j * stream.np.integers(-6, 7, (4, 6))
    cases.append(("nearly diagonal", 6, 4, 3, near))
    coupled = np.diag([12000, 9000, 5000, 2500]).astype(complex)
    coupled[2, 0] = 6 + 3j
    cases.append(("diagonal with 6 + 3j at row 3, column 1", 4, 4, 3, coupled))
    diagonal = np.diag([9000, -4000j, 7000, 300]).astype(complex)
    cases.append(("diagonal", 4, 4, 2, diagonal))

    # sweeps that do not converge within the budget: reported with the status bit, at the same latency
    for nt, nc, cb in [(5, 2, 1), (6, 4, 3), (7, 1, 2), (8, 4, 0)]:
        cases.append(("not converged", nt, nc, cb, unconverged(stream, nt)))

    # the same channel with random data and with zeros beyond Nt
    beyond = stream.rayleigh(5, 25000)
    cases.append(("random data beyond Nt", 5, 4, 3, beyond))
    cases.append(("zeros beyond Nt", 5, 4, 3, beyond))

    # small and large random channels for every nt
    for nt in range(2, 9):
        cases.append(("rayleigh", nt, rng.randrange(1, min(4, nt) + 1), rng.randrange(4),
                      stream.rayleigh(nt, rng.choice([3, 40, 32000]))))

    for name, nt, nc, cb, channel in cases:
        stream.until(first - rng.randrange(1, 30))
        stream.header(nt, nc, cb)
        stream.until(first)
        padding = 0 if name == "zeros beyond Nt" else None
        stream.group(stream.beats(channel, nt, kind=name, padding=padding))
        first += SPACING
    finish(stream, first - SPACING)


# random mix of traffic, errors and resets

def random_run(stream):
    begin(stream)
    rng = stream.rng
    end = 40000
    while stream.now < end:
        choice = rng.random()
        if choice < 0.08:
            stream.reset(rng.randrange(2, 6), noise=0.3)
        elif choice < 0.2:
            nt = rng.randrange(2, 9)
            stream.header(nt, rng.randrange(1, min(4, nt) + 1), rng.randrange(4))
        elif choice < 0.25:
            stream.raw_header(rng.getrandbits(128))
        elif choice < 0.35:
            count = rng.randrange(1, 8)
            stream.group(stream.beats(stream.rayleigh())[:count], sorted(rng.sample(range(WINDOW + 8), count)))
        else:
            offsets = None if rng.random() < 0.6 else stream.spread()
            stream.group(stream.beats(stream.rayleigh()), offsets)
        stream.idle(rng.choice([0, 1, 5, 30, 200, SPACING // 2, SPACING - 40, SPACING]), noise=0.05)
    finish(stream, stream.now)


RUNS = {
    "workload": (workload, True),
    "angles": (angles, False),
    "protocol": (protocol_run, False),
    "reset": (reset_run, False),
    "channels": (channels, False),
    "random": (random_run, False),
}


def main():
    parser = argparse.ArgumentParser(description="write the bench's stimulus and expectation files")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--seed", type=int, default=2718)
    parser.add_argument("--bad-input", action="store_true",
                        help="check against V with two rows swapped and write no file; the accuracy check must fail")
    args = parser.parse_args()
    os.makedirs(CASES, exist_ok=True)
    failures = 0
    pooled = {codebook: ([], [], [], []) for codebook in range(4)}
    for index, name in enumerate(RUNS):
        if name in args.runs:
            build, sustained = RUNS[name]
            stream = Stream(args.seed * 100 + index)
            build(stream)
            failures += write(name, stream, pooled, sustained, args.bad_input)
    failures += pooled_accuracy(pooled)
    print("gen_cases: " + ("pass" if failures == 0 else f"FAIL ({failures} accuracy failures)"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
