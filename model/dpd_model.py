import re
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "tenino_dpd_pkg.sv"

LAMBDA_RESET = 0x7EB852
GNORM_RESET = 0x100000
WINDOW = 512
LATENCY = 9

# clamp events by quantity, read by the tests and the generator
saturations = Counter()


def read_taps(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no TAPS localparam in {path}")
    taps = int(match.group(1))
    if not 1 <= taps <= 3:
        raise ValueError(f"TAPS = {taps} is outside 1..3")
    return taps


def sizes(taps):
    k = 3 * taps
    nw = k * (k + 1) // 2
    nu = 256 if taps <= 2 else 255
    return k, nw, nu


# arithmetic

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def rnd0(value, shift):
    half = 1 << (shift - 1)
    if value < 0:
        return -((-value + half) >> shift)
    return (value + half) >> shift


def sat(value, bits, label):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        saturations[label] += 1
        return high
    if value < low:
        saturations[label] += 1
        return low
    return value


def div(n, d):
    return min((1 << 23) - 1, (1 << n) // d)


# drive path

def zero_if_invalid(i, q, valid):
    if valid:
        return i, q
    return 0, 0


def table_coordinate(i, q):
    p = i * i + q * q
    u = p >> 14
    if u > 65535:
        saturations["u"] += 1
        return 65535
    return u


def reset_word(tap):
    if tap == 0:
        return (0x4000, 0, 0, 0)
    return (0, 0, 0, 0)


def interpolate(word, frac):
    entry_i, entry_q, slope_i, slope_q = word
    return entry_i * 256 + slope_i * frac, entry_q * 256 + slope_q * frac


def tap_product(x, g):
    return x[0] * g[0] - x[1] * g[1], x[0] * g[1] + x[1] * g[0]


def round_output(acc):
    return sat(rnd0(acc[0], 22), 16, "out"), sat(rnd0(acc[1], 22), 16, "out")


def drive_sample(history, tables, loaded):
    acc_i = 0
    acc_q = 0
    for tap, (x, u) in enumerate(history):
        if x == (0, 0):
            continue
        index = u >> 8
        frac = u & 0xFF
        word = tables[tap][index] if loaded[tap] else reset_word(tap)
        g = interpolate(word, frac)
        product = tap_product(x, g)
        acc_i += product[0]
        acc_q += product[1]
    return round_output((acc_i, acc_q))


def drive_segment(samples, tables, loaded, taps):
    history = [((0, 0), 0)] * taps
    outputs = []
    for i, q, valid, gate in samples:
        x = zero_if_invalid(i, q, valid)
        u = table_coordinate(*x)
        history = [(x, u)] + history[:-1]
        out_i, out_q = drive_sample(history, tables, loaded)
        outputs.append((out_i, out_q, valid, gate))
    return outputs


# capture

def capture(feedback, outputs, capstrt, fbdelay):
    start = next((t for t, out in enumerate(outputs) if out[3]), None)
    if start is None:
        return None
    drive_lines = range(start + capstrt, start + capstrt + WINDOW)
    # feedback sample c is on the pins before the edge that loads output c
    feedback_lines = [start + capstrt + fbdelay + a + LATENCY for a in range(WINDOW)]
    if drive_lines[-1] >= len(outputs) or feedback_lines[-1] >= len(feedback):
        raise ValueError("capture window runs past the end of the segment")
    drive = [outputs[t][:2] for t in drive_lines]
    forward = [feedback[t][0:2] for t in feedback_lines]
    reflected = [feedback[t][2:4] for t in feedback_lines]
    short = not all(outputs[t][3] for t in drive_lines)
    gap = not all(feedback[t][4] for t in feedback_lines)
    return {
        "start": start,
        "drive": drive,
        "forward": forward,
        "reflected": reflected,
        "short": short,
        "gap": gap,
        "good": not short and not gap,
    }


# fit

def word_index(i, j, k):
    return i * k - i * (i - 1) // 2 + (j - i)


def identity_matrix(k):
    words = [(0, 0)] * (k * (k + 1) // 2)
    for i in range(k):
        words[word_index(i, i, k)] = (1 << 24, 0)
    return words


def fit_start(lam):
    linv = div(45, lam)
    ell = linv - (1 << 22)
    return linv, ell


def matrix_operand(pmat, i, j, k):
    # shift the stored word, then conjugate
    if i <= j:
        p_i, p_q = pmat[word_index(i, j, k)]
        return p_i >> 8, p_q >> 8
    p_i, p_q = pmat[word_index(j, i, k)]
    return p_i >> 8, -(p_q >> 8)


def basis(forward, n, gnorm, taps):
    u = []
    for tap in range(taps):
        f_i, f_q = forward[n - tap]
        y_i = sat(rnd(gnorm * f_i, 13), 24, "y")
        y_q = sat(rnd(gnorm * f_q, 13), 24, "y")
        a = sat(rnd(y_i * y_i + y_q * y_q, 24), 24, "a")
        u3_i = sat(rnd(y_i * a, 20), 24, "u3")
        u3_q = sat(rnd(y_q * a, 20), 24, "u3")
        a2 = sat(rnd(a * a, 20), 24, "a2")
        u5_i = sat(rnd(y_i * a2, 20), 24, "u5")
        u5_q = sat(rnd(y_q * a2, 20), 24, "u5")
        u += [(y_i, y_q), (u3_i, u3_q), (u5_i, u5_q)]
    return u


def target(drive, n):
    return drive[n][0] << 7, drive[n][1] << 7


def gain_vector(pmat, u, k):
    pi = []
    for i in range(k):
        acc_i = 0
        acc_q = 0
        for j in range(k):
            po_i, po_q = matrix_operand(pmat, i, j, k)
            acc_i += po_i * u[j][0] - po_q * u[j][1]
            acc_q += po_i * u[j][1] + po_q * u[j][0]
        pi.append((sat(rnd(acc_i, 20), 24, "pi"), sat(rnd(acc_q, 20), 24, "pi")))
    return pi


def denominator(lam, u, pi):
    acc = lam << 17
    for u_j, pi_j in zip(u, pi):
        acc += u_j[0] * pi_j[0] + u_j[1] * pi_j[1]
    den = sat(rnd(acc, 22), 24, "den")
    r = div(40, max(den, 1))
    return den, r


def prediction_error(d, w, u):
    acc_i = d[0] << 20
    acc_q = d[1] << 20
    for w_j, u_j in zip(w, u):
        acc_i -= w_j[0] * u_j[0] + w_j[1] * u_j[1]
        acc_q -= w_j[0] * u_j[1] - w_j[1] * u_j[0]
    return sat(rnd(acc_i, 20), 24, "e"), sat(rnd(acc_q, 20), 24, "e")


def scale_factors(linv, r, e):
    q = sat(rnd(linv * r, 22), 24, "q")
    e_conj = (sat(rnd(r * e[0], 22), 24, "e'"), sat(rnd(-(r * e[1]), 22), 24, "e'"))
    return q, e_conj


def gain_h(q, pi):
    return [(sat(rnd(q * p[0], 20), 24, "h"), sat(rnd(q * p[1], 20), 24, "h")) for p in pi]


def coefficient_update(w, pi, e_conj):
    updated = []
    for w_j, pi_j in zip(w, pi):
        acc_i = (w_j[0] << 20) + pi_j[0] * e_conj[0] - pi_j[1] * e_conj[1]
        acc_q = (w_j[1] << 20) + pi_j[0] * e_conj[1] + pi_j[1] * e_conj[0]
        updated.append((sat(rnd(acc_i, 20), 24, "w"), sat(rnd(acc_q, 20), 24, "w")))
    return updated


def matrix_update(pmat, ell, h, pi, k):
    updated = list(pmat)
    for i in range(k):
        for j in range(i, k):
            word = word_index(i, j, k)
            p_i, p_q = pmat[word]
            po_i = p_i >> 8
            po_q = p_q >> 8
            acc_i = (p_i << 14) + ell * po_i - (h[i][0] * pi[j][0] + h[i][1] * pi[j][1])
            new_i = sat(rnd(acc_i, 14), 32, "P")
            if i == j:
                updated[word] = (new_i, 0)
                continue
            acc_q = (p_q << 14) + ell * po_q - (h[i][1] * pi[j][0] - h[i][0] * pi[j][1])
            updated[word] = (new_i, sat(rnd(acc_q, 14), 32, "P"))
    return updated


def update_points(taps):
    _, _, nu = sizes(taps)
    return [taps - 1 + 2 * k for k in range(nu)]


def rls_update(state, u, d):
    k = state["k"]
    pi = gain_vector(state["pmat"], u, k)
    den, r = denominator(state["lam"], u, pi)
    e = prediction_error(d, state["w"], u)
    q, e_conj = scale_factors(state["linv"], r, e)
    h = gain_h(q, pi)
    state["w"] = coefficient_update(state["w"], pi, e_conj)
    state["pmat"] = matrix_update(state["pmat"], state["ell"], h, pi, k)
    return {"pi": pi, "den": den, "r": r, "e": e, "q": q, "e_conj": e_conj, "h": h}


def new_fit_state(w, lam, taps):
    k, _, _ = sizes(taps)
    linv, ell = fit_start(lam)
    return {"k": k, "w": list(w), "pmat": identity_matrix(k), "lam": lam, "linv": linv, "ell": ell}


def fit(captured, w, lam, gnorm, taps):
    state = new_fit_state(w, lam, taps)
    for n in update_points(taps):
        u = basis(captured["forward"], n, gnorm, taps)
        d = target(captured["drive"], n)
        rls_update(state, u, d)
    return state["w"], state["pmat"]


# refill

def refill_points(w, tap):
    c0, c1, c2 = w[3 * tap], w[3 * tap + 1], w[3 * tap + 2]
    points = []
    for i in range(257):
        ri = i << 14
        ri2 = (i * i) << 6
        sum_i = (c0[0] << 22) + c1[0] * ri + c2[0] * ri2
        sum_q = (c0[1] << 22) + c1[1] * ri + c2[1] * ri2
        points.append((sat(rnd(sum_i, 28), 16, "p"), sat(rnd(-sum_q, 28), 16, "p")))
    return points


def refill_table(w, tap):
    points = refill_points(w, tap)
    table = []
    for i in range(256):
        entry = points[i]
        slope_i = sat(points[i + 1][0] - entry[0], 16, "S")
        slope_q = sat(points[i + 1][1] - entry[1], 16, "S")
        table.append((entry[0], entry[1], slope_i, slope_q))
    return table


def refill(w, taps):
    return [refill_table(w, tap) for tap in range(taps)]


# cycle budget

# one multiplier, four real products to a complex one; on the diagonal of P only the I line is formed
def update_cycles(taps):
    k = 3 * taps
    basis_cycles = 9 * taps
    gain = 4 * k * k
    denominator_cycles = 2 * k
    error = 4 * k
    scale = 3
    h = 2 * k
    coefficients = 4 * k
    matrix = 6 * (k * (k - 1) // 2) + 3 * k
    return basis_cycles + gain + denominator_cycles + error + scale + h + coefficients + matrix


def refill_cycles(taps):
    return 4 * 257 * taps


def fit_cycles(taps):
    _, _, nu = sizes(taps)
    return nu * update_cycles(taps) + refill_cycles(taps)


# block state between segments

def reset_coefficients(taps):
    k, _, _ = sizes(taps)
    return [(1 << 20, 0)] + [(0, 0)] * (k - 1)


class Dpd:
    def __init__(self, taps=None):
        self.taps = read_taps() if taps is None else taps
        self.k, self.nw, self.nu = sizes(self.taps)
        self.lam = LAMBDA_RESET
        self.gnorm = GNORM_RESET
        self.capstrt = 0
        self.fbdelay = 0
        self.w = reset_coefficients(self.taps)
        self.tables = [[None] * 256 for _ in range(self.taps)]
        self.loaded = [False] * self.taps
        self.pmat = None
        self.captured = None

    def run(self, samples):
        return drive_segment(samples, self.tables, self.loaded, self.taps)

    def capture(self, feedback, outputs):
        self.captured = capture(feedback, outputs, self.capstrt, self.fbdelay)
        return self.captured

    def refill(self):
        self.tables = refill(self.w, self.taps)
        self.loaded = [True] * self.taps

    def fit(self):
        if self.captured is None or not self.captured["good"]:
            raise ValueError("fit needs a good capture")
        self.w, self.pmat = fit(self.captured, self.w, self.lam, self.gnorm, self.taps)
        self.refill()
