import cmath
import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dpd_model as dm
import gen_cases as gen
from klystron import Klystron


def constant_table(word):
    return [word] * 256


def drive_one(x, word, taps=1):
    tables = [constant_table(word)] + [constant_table((0, 0, 0, 0))] * (taps - 1)
    samples = [(x[0], x[1], 1, 1)]
    return dm.drive_segment(samples, tables, [True] * taps, taps)[0][:2]


def to_complex(pair, bits):
    return complex(pair[0], pair[1]) / (1 << bits)


def full_matrix(pmat, k):
    p = np.zeros((k, k), complex)
    for i in range(k):
        for j in range(i, k):
            value = to_complex(pmat[dm.word_index(i, j, k)], 24)
            p[i, j] = value
            p[j, i] = value.conjugate()
    return p


@pytest.fixture(scope="module")
def workload():
    dm.saturations.clear()
    dpd, pulses = gen.run_workload(dm.read_taps())
    seen = dict(dm.saturations)
    return dpd, pulses, seen


# update points

@pytest.mark.parametrize("taps, updates", [(1, 256), (2, 256), (3, 255)])
def test_update_points_inside_window(taps, updates):
    points = dm.update_points(taps)
    assert len(points) == updates == dm.sizes(taps)[2]
    for n in points:
        for tap in range(taps):
            assert 0 <= n - tap <= 511


def test_matrix_word_order():
    k = 6
    words = [dm.word_index(i, j, k) for i in range(k) for j in range(i, k)]
    assert words == list(range(21))


# fit against floating point rls

def float_rls(us, ds, w, lam):
    k = len(w)
    w = np.array(w, complex)
    p = np.eye(k, dtype=complex)
    history = []
    for u, d in zip(us, ds):
        u = np.array(u, complex)
        pu = p @ u
        gain = pu / (lam + np.vdot(u, pu).real)
        e = d - np.vdot(w, u)
        w = w + gain * np.conj(e)
        p = (p - np.outer(gain, np.conj(u)) @ p) / lam
        p = (p + p.conj().T) / 2
        history.append((w.copy(), p.copy()))
    return history


def fixed_run(captured, dpd):
    state = dm.new_fit_state(dm.reset_coefficients(dpd.taps), dpd.lam, dpd.taps)
    us = []
    ds = []
    history = []
    for n in dm.update_points(dpd.taps):
        u = dm.basis(captured["forward"], n, dpd.gnorm, dpd.taps)
        d = dm.target(captured["drive"], n)
        dm.rls_update(state, u, d)
        us.append([to_complex(value, 22) for value in u])
        ds.append(to_complex(d, 22))
        history.append((list(state["w"]), list(state["pmat"])))
    return us, ds, history


def test_fit_matches_float_rls(workload):
    dpd, pulses, _ = workload
    captured = dm.capture(pulses[0]["pins"], pulses[0]["outputs"], dpd.capstrt, dpd.fbdelay)
    assert captured["good"]
    us, ds, history = fixed_run(captured, dpd)
    k = dpd.k
    reference = float_rls(us, ds, [1.0] + [0.0] * (k - 1), dpd.lam / (1 << 23))

    # one update: P within a quarter of the operand LSB (2^-16)
    first = full_matrix(history[0][1], k)
    assert np.max(np.abs(first - reference[0][1])) < 4e-6

    # whole fit: w within 1e-4 and P within 1e-2 of entries near 40
    final = np.array([to_complex(c, 20) for c in history[-1][0]])
    assert np.max(np.abs(final - reference[-1][0])) < 1e-4
    assert np.max(np.abs(full_matrix(history[-1][1], k) - reference[-1][1])) < 1e-2


def test_scalar_update():
    state = dm.new_fit_state(dm.reset_coefficients(1), dm.LAMBDA_RESET, 1)
    u = [(1 << 22, 0), (0, 0), (0, 0)]
    dm.rls_update(state, u, (1 << 22, 0))
    p00 = state["pmat"][0][0] / (1 << 24)
    assert abs(p00 - 0.5025125) < 2e-5
    lam = dm.LAMBDA_RESET / (1 << 23)
    assert abs(p00 - 1 / (1 + lam)) < 2e-5
    assert abs(state["pmat"][dm.word_index(1, 1, 3)][0] / (1 << 24) - 1 / lam) < 2e-5


def test_one_update_value():
    # hand result of the same scalar update with u = 0.5 + 0.5j
    state = dm.new_fit_state([(0, 0)] * 3, dm.LAMBDA_RESET, 1)
    u = [(1 << 21, 1 << 21), (0, 0), (0, 0)]
    info = dm.rls_update(state, u, (1 << 21, 0))
    assert info["pi"][0] == (1 << 17, 1 << 17)
    lam = dm.LAMBDA_RESET / (1 << 23)
    expected_w = (0.5 + 0.5j) / (lam + 0.5) * 0.5
    assert abs(to_complex(state["w"][0], 20) - expected_w) < 4e-6


# closed loop

def chain_gain(tables, klystron, gnorm, amplitude, phase):
    x = amplitude * cmath.exp(1j * phase)
    sample = (round(x.real * 32768), round(x.imag * 32768), 1, 1)
    taps = len(tables)
    outputs = dm.drive_segment([sample] * 8, tables, [True] * taps, taps)
    drive = [complex(o[0], o[1]) / 32768 for o in outputs]
    forward = klystron.forward(drive)[-1]
    return forward * gnorm / (1 << 20) / (complex(sample[0], sample[1]) / 32768)


@pytest.mark.parametrize("name, klystron", [
    ("linear", Klystron(gain=0.8, phase_deg=20.0, delay=12)),
    ("mild", Klystron(gain=0.8, phase_deg=20.0, compression=0.1, am_pm_deg=8.0, delay=12)),
    ("workload", gen.workload_klystron()),
])
def test_closed_loop_linearizes(name, klystron):
    dpd, pulses = gen.run_workload(dm.read_taps(), klystron)
    tables = pulses[-2]["fit"]["tables"]
    for amplitude in (0.4, 0.5, 0.6):
        for phase in (0.3, 2.0, -2.5):
            gain = chain_gain(tables, klystron, dpd.gnorm, amplitude, phase)
            assert abs(abs(gain) - 1) < 0.01, (name, amplitude, gain)
            assert abs(math.degrees(cmath.phase(gain))) < 1.0, (name, amplitude, gain)
    # at small signal the taps together must turn the phase back by 20 degrees
    small = sum(complex(table[0][0], table[0][1]) for table in tables)
    assert math.degrees(cmath.phase(small)) == pytest.approx(-20.0, abs=1.0)


def test_feedback_alignment():
    klystron = Klystron(gain=0.8, phase_deg=20.0, delay=12)
    dpd = dm.Dpd(dm.read_taps())
    dpd.capstrt = 100
    dpd.fbdelay = klystron.delay
    samples = gen.pulse_samples(5)
    outputs = dpd.run(samples)
    pins = klystron.feedback(outputs, gen.SEGMENT)
    captured = dpd.capture(pins, outputs)
    assert captured["start"] == gen.PULSE_START
    for a in range(0, 512, 37):
        drive = complex(*captured["drive"][a])
        forward = complex(*captured["forward"][a])
        assert abs(forward - klystron.gain * drive) < 2.0


def test_capture_lines():
    lines = 1536
    samples = [(0, 0, 1, 0)] * 30 + [(5, 5, 1, 1)] * 700 + [(0, 0, 1, 0)] * (lines - 730)
    outputs = dm.drive_segment(samples, [[None] * 256], [False], 1)
    feedback = [(s, -s, 2 * s, 0, 1) for s in range(lines)]
    captured = dm.capture(feedback, outputs, 20, 7)
    assert captured["good"]
    assert captured["drive"][0] == (5, 5)
    # feedback sample c sits on the pins before the edge that makes output c, 9 lines on
    assert captured["forward"][0] == (30 + 20 + 7 + 9, -(30 + 20 + 7 + 9))
    assert captured["reflected"][511][0] == 2 * (30 + 20 + 7 + 9 + 511)
    short = dm.capture(feedback, outputs, 200, 0)
    assert short["short"] and not short["good"]


# drive path arithmetic

def test_small_slope_example():
    x = (0x8094 - 0x10000, 0)
    u = dm.table_coordinate(*x)
    assert u == 0xFDB1
    assert u & 0xFF == 177
    word = (0x2000, 0, 0x0001, 0)
    out = drive_one(x, word)
    assert out[0] == -16311
    g = dm.interpolate(word, 177)
    rounded = dm.rnd(g[0], 8)
    assert dm.rnd0(x[0] * rounded, 14) == -16312


def test_output_rounding_ties():
    half = (0x2000, 0, 0, 0)
    assert drive_one((3, 0), half) == (2, 0)
    assert drive_one((-3, 0), half) == (-2, 0)
    assert drive_one((0, 5), half) == (0, 3)
    assert drive_one((0, -5), half) == (0, -3)
    assert drive_one((1, 0), half) == (1, 0)
    assert drive_one((-1, 0), half) == (-1, 0)
    # a quarter rounds down in both signs
    quarter = (0x1000, 0, 0, 0)
    assert drive_one((1, 0), quarter) == (0, 0)
    assert drive_one((-1, 0), quarter) == (0, 0)


def test_output_saturation():
    dm.saturations.clear()
    corner = (-32768, -32768)
    assert drive_one(corner, (0x4000, 0, 0, 0)) == corner
    assert dm.saturations["out"] == 0
    assert drive_one(corner, (0x5000, 0, 0, 0)) == corner
    assert drive_one(corner, (-0x4000, 0, 0, 0)) == (32767, 32767)
    assert drive_one((32767, 32767), (0x7FFF, 0x7FFF, 0, 0)) == (0, 32767)
    assert drive_one((32767, 0), (0x7FFF, 0, 0, 0)) == (32767, 0)
    assert dm.saturations["out"] >= 5


def test_drive_case_has_ties_in_both_signs():
    taps = dm.read_taps()
    tables = dm.refill(gen.drive_coefficients(taps), taps)
    ties = gen.tie_vectors(tables)
    assert any(i > 0 for i in ties) and any(i < 0 for i in ties)
    for i in ties:
        u = dm.table_coordinate(i, 0)
        word = tables[0][u >> 8]
        acc = i * dm.interpolate(word, u & 0xFF)[0]
        away = (abs(acc) + (1 << 21)) >> 22
        assert drive_one((i, 0), word)[0] == (away if acc > 0 else -away)


def test_coordinate_clamp():
    assert dm.table_coordinate(-32768, 0) == 65535
    assert dm.table_coordinate(23170, 23170) == 65533
    assert dm.table_coordinate(23171, 23171) == 65535
    assert dm.table_coordinate(0, 0) == 0


def test_reset_gains_are_identity():
    taps = dm.read_taps()
    samples = gen.pulse_samples(3)
    outputs = dm.drive_segment(samples, [[None] * 256] * taps, [False] * taps, taps)
    assert [o[:2] for o in outputs] == [s[:2] for s in samples]


def test_invalid_sample_is_zero_in_history():
    taps = 2
    tables = [constant_table((0x4000, 0, 0, 0)), constant_table((0x2000, 0, 0, 0))]
    samples = [(1000, 0, 1, 1), (3000, 0, 0, 1), (0, 0, 1, 0)]
    outputs = dm.drive_segment(samples, tables, [True, True], taps)
    assert [o[:2] for o in outputs] == [(1000, 0), (500, 0), (0, 0)]


def test_refill_conjugates():
    w = [(1 << 20, 1 << 18), (0, 0), (0, 0)]
    table = dm.refill_table(w, 0)
    assert table[0] == (0x4000, -0x1000, 0, 0)
    assert all(word == table[0] for word in table)


def test_refill_slopes_follow_polynomial():
    w = [(0, 0), (1 << 20, 0), (0, 0)]
    points = dm.refill_points(w, 0)
    assert points[256] == (0x4000, 0)
    assert all(word[2] == 64 for word in dm.refill_table(w, 0))


# workload health

def test_workload_saturations(workload):
    _, _, seen = workload
    print("workload saturations:", seen or "none")
    assert seen == {}


def test_linearization_improves(workload):
    _, pulses, _ = workload
    figures = [gen.linearization_summary(p["errors"]) for p in pulses]
    for number, figure in enumerate(figures, 1):
        print(f"pulse{number}", figure)
    assert figures[1]["evm"] < 0.03
    assert figures[2]["evm"] < 0.01


TWO_TAP_FOLDERS = ("workload", "drive", "tail")


def test_two_tap_cases_reproduce(tmp_path):
    gen.generate(2, tmp_path)
    committed_root = dm.ROOT / "tests" / "cases"
    for folder in TWO_TAP_FOLDERS:
        written = sorted(p.name for p in (tmp_path / folder).iterdir())
        committed = sorted(p.name for p in (committed_root / folder).iterdir())
        assert written == committed, folder
        for name in written:
            assert (tmp_path / folder / name).read_bytes() == (committed_root / folder / name).read_bytes(), \
                f"{folder}/{name}"


@pytest.mark.parametrize("taps, root", [(2, ""), (3, "t3")])
def test_case_formats(taps, root):
    k, nw, _ = dm.sizes(taps)
    base = dm.ROOT / "tests" / "cases" / root
    widths = {"stim": 25, "expect": 9, "coef": 12, "table": 16, "pmat": 16, "regs": 8, "coef_in": 12}
    counts = {"stim": 1536, "expect": 1536, "coef": k, "table": 256 * taps, "pmat": nw,
              "regs": 4, "coef_in": k}
    paths = [path for folder in TWO_TAP_FOLDERS for path in (base / folder).glob("*.hex")]
    assert len(paths) == 23
    for path in paths:
        lines = path.read_text().splitlines()
        assert lines[0] == gen.header(taps)
        kind = "coef_in" if path.stem == "coef_in" else path.stem.split("_")[-1]
        assert len(lines) - 1 == counts[kind], path
        assert all(len(line) == widths[kind] for line in lines[1:]), path
