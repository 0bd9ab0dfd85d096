#!/usr/bin/env python3
"""Bit-exact model of the crinum-slc coefficient solver (the specification, section Solver)."""

import cmath
import random
import sys

AUX = 4
SCIENCE = 8
COV_WORDS = 42

WORD_BITS = 24
NORM_TOP = 22
U_FRACTION = 16
COEF_GUARD = 8
RECIP_NUMERATOR = (1 << 45) - 1
THRESHOLD_MAX = (1 << 23) - 1

# Covariance words 0..9 hold R(i, j) for i <= j in this order
R_WORDS = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]
R_INDEX = {pair: word for word, pair in enumerate(R_WORDS)}


def p_word(aux, science):
    return 10 + 8 * aux + science


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


class Saturator:
    """Clamps to a signed width and remembers whether any value clipped."""

    def __init__(self):
        self.clipped = False

    def __call__(self, value, width):
        high = (1 << (width - 1)) - 1
        low = -(1 << (width - 1))
        if value > high:
            self.clipped = True
            return high
        if value < low:
            self.clipped = True
            return low
        return value


def used_components(words):
    """The 80 components that the solver reads: the imaginary parts of the diagonal are ignored."""
    values = []
    for word, (re, im) in enumerate(words):
        values.append(re)
        if word >= len(R_WORDS) or R_WORDS[word][0] != R_WORDS[word][1]:
            values.append(im)
    return values


def block_exponent(words):
    merged = 0
    for value in used_components(words):
        merged |= value if value >= 0 else ~value
    return merged.bit_length() - NORM_TOP


def normalise(value, exponent):
    if exponent <= 0:
        return value << -exponent
    return round_shift(value, exponent)


def floor_threshold(floor, exponent):
    if exponent > 0:
        return floor >> exponent
    return min(floor << -exponent, THRESHOLD_MAX)


def reciprocal(pivot):
    """Mantissa and left shift of 1/pivot for a pivot in 1 .. 2^23 - 1.

    1/pivot = mantissa * 2^(shift - 45), mantissa in 2^22 .. 2^23 - 1.
    """
    shift = WORD_BITS - 1 - pivot.bit_length()
    divisor = pivot << shift
    return RECIP_NUMERATOR // divisor, shift


def reciprocal_steps(pivot):
    """The same quotient, one bit an iteration, as the hardware forms it."""
    shift = WORD_BITS - 1 - pivot.bit_length()
    divisor = pivot << shift
    remainder = (1 << 22) - 1
    quotient = 0
    for _ in range(23):
        remainder = 2 * remainder + 1
        bit = remainder >= divisor
        if bit:
            remainder -= divisor
        quotient = 2 * quotient + bit
    return quotient, shift


def conj_mul(u, x):
    """conj(u) * x for complex pairs of ints."""
    return (u[0] * x[0] + u[1] * x[1], u[0] * x[1] - u[1] * x[0])


def mul(u, x):
    return (u[0] * x[0] - u[1] * x[1], u[0] * x[1] + u[1] * x[0])


def solve_detail(words, floor, coef_shift):
    """Returns every intermediate of one channel's solve, for tests and the specification."""
    if len(words) != COV_WORDS:
        raise ValueError("a channel has 42 covariance words")
    if not 0 <= floor < (1 << 24):
        raise ValueError("floor must be 0 .. 2^24 - 1")
    if not 0 <= coef_shift <= 7:
        raise ValueError("coef_shift must be 0 .. 7")

    sat = Saturator()
    exponent = block_exponent(words)
    threshold = floor_threshold(floor, exponent)
    norm = [(normalise(re, exponent), normalise(im, exponent)) for re, im in words]

    # Factor R = U^H D U, row by row
    x = {}
    u = {}
    mantissa = [0] * AUX
    shift = [0] * AUX
    dropped = [False] * AUX
    for i in range(AUX):
        for j in range(i, AUX):
            init = norm[R_INDEX[(i, j)]]
            acc_re = init[0] << U_FRACTION
            acc_im = init[1] << U_FRACTION
            for k in range(i):
                term = conj_mul(u[(k, i)], x[(k, j)])
                acc_re -= term[0]
                acc_im -= term[1]
            value_re = sat(round_shift(acc_re, U_FRACTION), WORD_BITS)
            value_im = 0 if i == j else sat(round_shift(acc_im, U_FRACTION), WORD_BITS)
            x[(i, j)] = (value_re, value_im)

        pivot = x[(i, i)][0]
        if pivot <= threshold:
            dropped[i] = True
        else:
            mantissa[i], shift[i] = reciprocal(pivot)

        for j in range(i + 1, AUX):
            scale = 45 - U_FRACTION - shift[i]
            u[(i, j)] = tuple(sat(round_shift(part * mantissa[i], scale), WORD_BITS) for part in x[(i, j)])

    # Forward, scale and back substitution for every science beam
    coefs = []
    columns = []
    for s in range(SCIENCE):
        z = []
        for i in range(AUX):
            init = norm[p_word(i, s)]
            acc_re = init[0] << U_FRACTION
            acc_im = init[1] << U_FRACTION
            for k in range(i):
                term = conj_mul(u[(k, i)], z[k])
                acc_re -= term[0]
                acc_im -= term[1]
            z.append((sat(round_shift(acc_re, U_FRACTION), WORD_BITS),
                      sat(round_shift(acc_im, U_FRACTION), WORD_BITS)))

        w = []
        for i in range(AUX):
            scale = 24 + coef_shift - shift[i]
            w.append(tuple(sat(round_shift(part * mantissa[i], scale), WORD_BITS) for part in z[i]))

        c = [None] * AUX
        c[AUX - 1] = w[AUX - 1]
        for i in range(AUX - 2, -1, -1):
            acc_re = w[i][0] << U_FRACTION
            acc_im = w[i][1] << U_FRACTION
            for j in range(AUX - 1, i, -1):
                term = mul(u[(i, j)], c[j])
                acc_re -= term[0]
                acc_im -= term[1]
            c[i] = (sat(round_shift(acc_re, U_FRACTION), WORD_BITS),
                    sat(round_shift(acc_im, U_FRACTION), WORD_BITS))

        coefs.append([tuple(sat(round_shift(part, COEF_GUARD), 16) for part in c[a]) for a in range(AUX)])
        columns.append({"z": z, "w": w, "c": c})

    return {
        "exponent": exponent,
        "threshold": threshold,
        "norm": norm,
        "x": x,
        "u": u,
        "mantissa": mantissa,
        "shift": shift,
        "dropped": dropped,
        "columns": columns,
        "coefs": coefs,
        "singular": any(dropped),
        "saturated": sat.clipped,
    }


def solve_channel(words, floor, coef_shift):
    """words: 42 pairs (re, im) of signed 32-bit ints in covariance word order.
    Returns (coefs, singular, saturated): coefs[s][a] = (re, im), signed 16-bit ints."""
    detail = solve_detail(words, floor, coef_shift)
    return detail["coefs"], detail["singular"], detail["saturated"]


# Cycle model of the RTL schedule

READ_TO_WORD = 7          # request decided to word at the solver, with SLV_RD_LATENCY = 4
ISSUE_TO_READY = 6        # last term issued to result readable
RECIP_TO_READY = 26       # pivot written to reciprocal readable
DROP_TO_READY = 3         # the same for a dropped pivot

# Slots of the working registers, as the sequencer numbers them: the off-diagonal X of R and
# the u share one layout, the diagonal of R sits in slots 12 to 15
_OFF_DIAGONAL = {(0, 1): 0, (0, 2): 2, (0, 3): 4, (1, 2): 6, (1, 3): 8, (2, 3): 10}


def _x(pair, i, j, part):
    if pair:
        return ("x", 8 * j + 2 * i + part)
    if i == j:
        return ("x", 12 + i)
    return ("x", _OFF_DIAGONAL[(i, j)] + part)


def _u(i, j, part):
    return ("u", _OFF_DIAGONAL[(i, j)] + part)


def _forward_terms(pair, i, j, part):
    terms = [(None, _x(pair, i, j, part))]
    for k in range(i):
        terms.append((_u(k, i, 0), _x(pair, k, j, part)))
        terms.append((_u(k, i, 1), _x(pair, k, j, 1 - part)))
    return terms


def _back_terms(i, j, part):
    terms = [(None, _x(True, i, j, part))]
    for jj in range(AUX - 1, i, -1):
        terms.append((_u(i, jj, 0), _x(True, jj, j, part)))
        terms.append((_u(i, jj, 1), _x(True, jj, j, 1 - part)))
    return terms


def factor_jobs():
    """The factor list: (terms, destination, pivot row or None)."""
    jobs = []
    for i in range(AUX):
        jobs.append((_forward_terms(False, i, i, 0), _x(False, i, i, 0), i))
        if i:
            for j in range(i + 1, AUX):
                for part in (0, 1):
                    jobs.append((_forward_terms(False, i, j, part), _x(False, i, j, part), None))
        for j in range(i + 1, AUX):
            for part in (0, 1):
                jobs.append(([(("m", i), _x(False, i, j, part))], _u(i, j, part), None))
    return jobs


def pair_jobs():
    lanes = [(0, 0), (0, 1), (1, 0), (1, 1)]
    jobs = []
    for i in range(1, AUX):
        jobs += [(_forward_terms(True, i, col, part), _x(True, i, col, part), None) for col, part in lanes]
    for i in range(AUX - 1, -1, -1):
        jobs += [([(("m", i), _x(True, i, col, part))], _x(True, i, col, part), None) for col, part in lanes]
    for i in range(AUX - 2, -1, -1):
        jobs += [(_back_terms(i, col, part), _x(True, i, col, part), None) for col, part in lanes]
    return jobs


def _run(jobs, first_cycle, ready, dropped):
    """Issues the jobs in order from first_cycle; returns the cycle of the last issue."""
    cycle = first_cycle
    for terms, dest, pivot in jobs:
        for index, (a, b) in enumerate(terms):
            cycle = max(cycle, ready.get(a, 0), ready.get(b, 0))
            if index == 0:
                ready[dest] = float("inf")
            if index == len(terms) - 1:
                ready[dest] = cycle + ISSUE_TO_READY
                if pivot is not None:
                    written = cycle + ISSUE_TO_READY - 1
                    ready[("m", pivot)] = written + (DROP_TO_READY if dropped[pivot] else RECIP_TO_READY)
            cycle += 1
    return cycle - 1


def channel_cycles(dropped):
    """Cycles from a channel's first covariance request to the next channel's, for the
    dropped pivots of that channel. The last coefficient write is one cycle before the end."""
    factor_go = COV_WORDS + 9 + 10 + 7
    ready = {("m", row): float("inf") for row in range(AUX)}
    last = _run(factor_jobs(), factor_go + 1, ready, dropped)
    for _ in range(SCIENCE // 2):
        pair_go = last + 17
        last = _run(pair_jobs(), pair_go + 1, ready, dropped)
    return last + 8


def solve_cycles(channels_dropped):
    """SOLVE_CYCLES of a solve, from the dropped pivots of its 32 channels."""
    return sum(channel_cycles(dropped) for dropped in channels_dropped)


# Scenes: covariance words from 12-bit samples, as the covariance unit forms them

def covariance_words(aux_samples, science_samples):
    words = []
    for i, j in R_WORDS:
        re = sum(a[i].real * a[j].real + a[i].imag * a[j].imag for a in aux_samples)
        im = sum(a[i].imag * a[j].real - a[i].real * a[j].imag for a in aux_samples)
        words.append((int(re), int(im)))
    for a in range(AUX):
        for s in range(SCIENCE):
            re = sum(x[a].real * y[s].real + x[a].imag * y[s].imag for x, y in zip(aux_samples, science_samples))
            im = sum(x[a].imag * y[s].real - x[a].real * y[s].imag for x, y in zip(aux_samples, science_samples))
            words.append((int(re), int(im)))
    return words


def clip12(value):
    return max(-2048, min(2047, int(round(value))))


def sample12(value):
    return complex(clip12(value.real), clip12(value.imag))


def double_solve(words):
    """c_s = R^-1 P(:, s) in double precision, by elimination with row pivoting."""
    r = [[0j] * AUX for _ in range(AUX)]
    for (i, j), word in zip(R_WORDS, words):
        r[i][j] = complex(*word)
        r[j][i] = complex(word[0], -word[1])
    for i in range(AUX):
        r[i][i] = complex(r[i][i].real, 0)
    result = []
    for s in range(SCIENCE):
        m = [row[:] + [complex(*words[p_word(i, s)])] for i, row in enumerate(r)]
        for k in range(AUX):
            pivot = max(range(k, AUX), key=lambda row: abs(m[row][k]))
            m[k], m[pivot] = m[pivot], m[k]
            for row in range(k + 1, AUX):
                factor = m[row][k] / m[k][k]
                m[row] = [a - factor * b for a, b in zip(m[row], m[k])]
        c = [0j] * AUX
        for k in range(AUX - 1, -1, -1):
            c[k] = (m[k][AUX] - sum(m[k][j] * c[j] for j in range(k + 1, AUX))) / m[k][k]
        result.append(c)
    return result


def _random_scene(rng, amplitude, gains, noise):
    aux_samples = []
    science_samples = []
    for _ in range(64):
        aux = [sample12(complex(rng.gauss(0, amplitude), rng.gauss(0, amplitude))) for _ in range(AUX)]
        # y = sum conj(c) a + noise, so that c is the answer
        science = [sample12(sum(gains[s][a].conjugate() * aux[a] for a in range(AUX))
                            + complex(rng.gauss(0, noise), rng.gauss(0, noise))) for s in range(SCIENCE)]
        aux_samples.append(aux)
        science_samples.append(science)
    return aux_samples, science_samples


def _interferer_scene(rng):
    direction = [cmath.exp(1j * rng.uniform(0, 2 * cmath.pi)) * rng.uniform(0.5, 1.0) for _ in range(AUX + SCIENCE)]
    aux_samples = []
    science_samples = []
    for _ in range(64):
        jam = complex(rng.gauss(0, 1000), rng.gauss(0, 1000))
        aux_samples.append([sample12(jam * direction[a] + complex(rng.gauss(0, 10), rng.gauss(0, 10)))
                            for a in range(AUX)])
        science_samples.append([sample12(0.3 * jam * direction[AUX + s] + complex(rng.gauss(0, 10), rng.gauss(0, 10)))
                                for s in range(SCIENCE)])
    return aux_samples, science_samples


def _as_float(coefs, coef_shift):
    scale = 1 << (13 - coef_shift)
    return [[complex(*coefs[s][a]) / scale for a in range(AUX)] for s in range(SCIENCE)]


def _largest_error(exact, got, coef_shift):
    scale = 1 << (13 - coef_shift)
    return max(abs(got[s][a] - exact[s][a]) * scale for s in range(SCIENCE) for a in range(AUX))


def _residual_power(aux_samples, science_samples, coefs):
    total = 0.0
    for aux, science in zip(aux_samples, science_samples):
        for s in range(SCIENCE):
            total += abs(science[s] - sum(coefs[s][a].conjugate() * aux[a] for a in range(AUX))) ** 2
    return total


# Self-check

def self_check():
    rng = random.Random(20261223)
    failures = 0

    def report(name, ok, text):
        nonlocal failures
        failures += 0 if ok else 1
        print(f"{'ok  ' if ok else 'FAIL'} {name}: {text}")

    # Well-conditioned random scene against double precision
    gains = [[complex(rng.uniform(-1.5, 1.5), rng.uniform(-1.5, 1.5)) for _ in range(AUX)] for _ in range(SCIENCE)]
    words = covariance_words(*_random_scene(rng, 300.0, gains, 40.0))
    coefs, singular, saturated = solve_channel(words, 1, 0)
    error = _largest_error(double_solve(words), _as_float(coefs, 0), 0)
    report("well-conditioned", error < 2.0 and not singular and not saturated,
           f"largest error against double precision {error:.2f} LSB of 2^-13")

    # 40 dB interferer in every beam: what counts is the power left after cancellation
    aux_samples, science_samples = _interferer_scene(rng)
    words = covariance_words(aux_samples, science_samples)
    coefs, singular, saturated = solve_channel(words, 1, 0)
    exact = double_solve(words)
    fixed = _as_float(coefs, 0)
    before = _residual_power(aux_samples, science_samples, [[0j] * AUX] * SCIENCE)
    left_exact = _residual_power(aux_samples, science_samples, exact)
    left_fixed = _residual_power(aux_samples, science_samples, fixed)
    report("40 dB interferer", left_fixed < 1.05 * left_exact and not saturated,
           f"power left {left_fixed / before:.2e} of the input, double precision {left_exact / before:.2e}, "
           f"largest coefficient error {_largest_error(exact, fixed, 0):.1f} LSB")

    # All-zero channel: every pivot dropped, no division
    detail = solve_detail([(0, 0)] * COV_WORDS, 1, 0)
    all_zero = all(part == 0 for row in detail["coefs"] for coef in row for part in coef)
    report("all-zero", all_zero and detail["singular"] and all(detail["dropped"]) and not detail["saturated"],
           f"dropped {detail['dropped']}, coefficients all 0: {all_zero}")

    # Near-singular aux pair: aux 1 is aux 0 plus up to one LSB
    aux_samples = []
    science_samples = []
    for _ in range(64):
        a0 = sample12(complex(rng.gauss(0, 400), rng.gauss(0, 400)))
        a1 = a0 + complex(rng.choice([-1, 0, 1]), rng.choice([-1, 0, 1]))
        aux = [a0, a1] + [sample12(complex(rng.gauss(0, 200), rng.gauss(0, 200))) for _ in range(2)]
        science = [sample12(0.5 * a0 + 0.25 * aux[2] + complex(rng.gauss(0, 30), rng.gauss(0, 30)))
                   for _ in range(SCIENCE)]
        aux_samples.append(aux)
        science_samples.append(science)
    words = covariance_words(aux_samples, science_samples)
    for floor in (1, 64 * 64):
        detail = solve_detail(words, floor, 0)
        pivot = detail["x"][(1, 1)][0]
        consistent = detail["singular"] == any(detail["dropped"]) and detail["dropped"][1] == (pivot <= detail["threshold"])
        outcome = "dropped" if detail["dropped"][1] else "kept"
        report(f"near-singular, floor {floor}", consistent and (floor == 1 or detail["dropped"][1]),
               f"pivot 1 = {pivot} against threshold {detail['threshold']}, {outcome}, "
               f"c(0, 0) = {detail['coefs'][0][0]} (0.5 is 4096), saturated {detail['saturated']}")

    # Near-singular pair with a science beam on their difference: kept, bounded and flagged
    aux_samples = []
    science_samples = []
    for _ in range(64):
        a0 = sample12(complex(rng.gauss(0, 400), rng.gauss(0, 400)))
        difference = complex(rng.randint(-3, 3), rng.randint(-3, 3))
        aux = [a0, a0 + difference] + [sample12(complex(rng.gauss(0, 200), rng.gauss(0, 200))) for _ in range(2)]
        aux_samples.append(aux)
        science_samples.append([sample12(0.5 * a0 + 20 * difference) for _ in range(SCIENCE)])
    detail = solve_detail(covariance_words(aux_samples, science_samples), 1, 0)
    report("near-singular, science on the difference", not detail["dropped"][1] and detail["saturated"],
           f"pivot 1 = {detail['x'][(1, 1)][0]} kept, c(0, 0..1) = {detail['coefs'][0][0]}, "
           f"{detail['coefs'][0][1]} (exact -19.5 and 20), saturated {detail['saturated']}")

    # Science-dominated scene: aux 0 at 16 LSB, science 128 times larger
    aux_samples = []
    science_samples = []
    for _ in range(64):
        a0 = sample12(16 * cmath.exp(1j * rng.uniform(0, 2 * cmath.pi)))
        aux_samples.append([a0] + [sample12(complex(rng.gauss(0, 8), rng.gauss(0, 8))) for _ in range(3)])
        science_samples.append([sample12(128 * a0) for _ in range(SCIENCE)])
    words = covariance_words(aux_samples, science_samples)
    narrow = solve_detail(words, 1, 0)
    wide = solve_detail(words, 1, 7)
    report("science-dominated, COEF_SHIFT 0", narrow["saturated"] and narrow["coefs"][0][0][0] > 32000,
           f"c(0, 0) = {narrow['coefs'][0][0]}, saturated {narrow['saturated']}")
    report("science-dominated, COEF_SHIFT 7", not wide["saturated"],
           f"c(0, 0) = {wide['coefs'][0][0]} ({wide['coefs'][0][0][0] / 64:.2f} with 6 fraction bits)")

    # Reciprocal: closed form against the bit-serial form
    pivots = [1, 2, 3, 1 << 22, (1 << 23) - 1, 1234567] + [rng.randrange(1, 1 << 23) for _ in range(2000)]
    wrong = [pivot for pivot in pivots if reciprocal(pivot) != reciprocal_steps(pivot)]
    report("reciprocal", not wrong, f"bit-serial quotient against the closed form on {len(pivots)} pivots")

    full = channel_cycles([False] * AUX)
    print(f"schedule: {full} cycles a channel with every pivot kept, {32 * full} for 32 channels")
    return failures


if __name__ == "__main__":
    sys.exit(1 if self_check() else 0)
