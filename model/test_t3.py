import cmath
import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dpd_model as dm
import gen_cases as gen
import gen_mbist_cases as gen_mbist
import mbist_model as mm
from klystron import Klystron
from test_model import chain_gain, fixed_run, float_rls, full_matrix, to_complex

TAPS = 3
CASES = dm.ROOT / "tests" / "cases" / "t3"


@pytest.fixture(scope="module")
def workload():
    dm.saturations.clear()
    dpd, pulses = gen.run_workload(TAPS)
    seen = dict(dm.saturations)
    return dpd, pulses, seen


def read_words(path):
    return path.read_text().splitlines()[1:]


# sizes

def test_sizes():
    assert dm.sizes(TAPS) == (9, 45, 255)
    dpd = dm.Dpd(TAPS)
    assert (dpd.taps, dpd.k, dpd.nw, dpd.nu) == (3, 9, 45, 255)
    assert len(dpd.w) == 9 and len(dpd.tables) == 3
    words = [dm.word_index(i, j, 9) for i in range(9) for j in range(i, 9)]
    assert words == list(range(45))
    assert dm.update_points(TAPS)[0] == 2 and dm.update_points(TAPS)[-1] == 510


def test_klystron_second_memory():
    first = 0.1 * cmath.exp(-0.5j)
    second = 0.05 * cmath.exp(-1.0j)
    klystron = Klystron(gain=1.0, phase_deg=0.0, memory=first, memory2=second)
    wave = klystron.forward([0.25, 0, 0, 0])
    norm = 1 + first + second
    expected = [0.25 / norm, 0.25 * first / norm, 0.25 * second / norm, 0]
    assert all(abs(w - e) < 1e-12 for w, e in zip(wave, expected))
    assert Klystron().memory2 == 0
    assert gen.workload_klystron(2).memory2 == 0
    assert gen.workload_klystron(3).memory2 == gen.SECOND_MEMORY
    assert abs(gen.SECOND_MEMORY) < abs(gen.FIRST_MEMORY)


# fit at K = 9

def test_fit_matches_float_rls(workload):
    dpd, pulses, _ = workload
    captured = dm.capture(pulses[0]["pins"], pulses[0]["outputs"], dpd.capstrt, dpd.fbdelay)
    assert captured["good"]
    us, ds, history = fixed_run(captured, dpd)
    assert len(history) == 255
    reference = float_rls(us, ds, [1.0] + [0.0] * 8, dpd.lam / (1 << 23))
    assert np.max(np.abs(full_matrix(history[0][1], 9) - reference[0][1])) < 4e-6
    final = np.array([to_complex(c, 20) for c in history[-1][0]])
    assert np.max(np.abs(final - reference[-1][0])) < 1e-4
    assert np.max(np.abs(full_matrix(history[-1][1], 9) - reference[-1][1])) < 1e-2


def test_workload_saturations(workload):
    _, _, seen = workload
    assert seen == {}


def test_fit_words(workload):
    _, pulses, _ = workload
    for number in (1, 2):
        fitted = pulses[number - 1]["fit"]
        assert fitted["tables"] == dm.refill(fitted["w"], TAPS)
        assert len(fitted["pmat"]) == 45
        for i in range(9):
            assert fitted["pmat"][dm.word_index(i, i, 9)][1] == 0
        assert np.linalg.eigvalsh(full_matrix(fitted["pmat"], 9)).min() > 0
        assert read_words(CASES / "workload" / f"fit{number}_coef.hex") == gen.coef_lines(fitted["w"])
        assert read_words(CASES / "workload" / f"fit{number}_table.hex") == gen.table_lines(fitted["tables"])
        assert read_words(CASES / "workload" / f"fit{number}_pmat.hex") == gen.pmat_lines(fitted["pmat"])


def test_third_tap_is_used(workload):
    _, pulses, _ = workload
    w = pulses[-2]["fit"]["w"]
    assert max(abs(to_complex(c, 20)) for c in w[6:]) > 0.01


def test_fit_cycles():
    assert dm.update_cycles(2) == 345
    assert dm.fit_cycles(2) == 88_320 + 2_056
    assert dm.update_cycles(TAPS) == 705
    assert dm.refill_cycles(TAPS) == 3_084
    assert dm.fit_cycles(TAPS) == 182_859 <= 225_000


# linearization of the klystron with two samples of memory

def test_three_taps_linearize_better():
    klystron = gen.workload_klystron(TAPS)
    figures = {}
    for taps in (2, 3):
        _, pulses = gen.run_workload(taps, klystron)
        figures[taps] = [gen.linearization_summary(p["errors"]) for p in pulses]
        print(f"TAPS = {taps}", figures[taps][1:])
    assert figures[3][1]["evm"] < 0.03
    assert figures[3][2]["evm"] < 0.01
    assert figures[3][2]["evm"] < figures[2][2]["evm"]
    assert figures[3][2]["amplitude"] < figures[2][2]["amplitude"]


def test_closed_loop_linearizes(workload):
    dpd, pulses, _ = workload
    tables = pulses[-2]["fit"]["tables"]
    klystron = gen.workload_klystron(TAPS)
    for amplitude in (0.4, 0.5, 0.6):
        for phase in (0.3, 2.0, -2.5):
            gain = chain_gain(tables, klystron, dpd.gnorm, amplitude, phase)
            assert abs(abs(gain) - 1) < 0.01, (amplitude, gain)
            assert abs(math.degrees(cmath.phase(gain))) < 1.0, (amplitude, gain)


# committed cases

def test_cases_current(tmp_path):
    gen.generate(TAPS, tmp_path)
    for folder in ("workload", "drive", "tail"):
        written = sorted(p.name for p in (tmp_path / folder).iterdir())
        assert written == sorted(p.name for p in (CASES / folder).iterdir()), folder
        for name in written:
            assert (tmp_path / folder / name).read_bytes() == (CASES / folder / name).read_bytes(), \
                f"{folder}/{name}"


def test_drive_cases_reach_the_third_tap():
    coefficients = gen.drive_coefficients(TAPS)
    assert read_words(CASES / "drive" / "coef_in.hex") == gen.coef_lines(coefficients)
    tables = dm.refill(coefficients, TAPS)
    assert tables[2] != tables[1]
    # a lone sample followed by zeros is seen by every tap in turn
    samples = [(12000, -7000, 1, 1)] + [(0, 0, 1, 1)] * 3
    outputs = dm.drive_segment(samples, tables, [True] * TAPS, TAPS)
    alone = dm.drive_segment(samples, tables[:2] + [[(0, 0, 0, 0)] * 256], [True] * TAPS, TAPS)
    assert outputs[2][:2] != alone[2][:2]
    assert outputs[3][:2] == (0, 0)


# self-test at seven memories

def test_memory_count():
    assert mm.memory_count(2) == 6
    assert mm.memory_count(TAPS) == 7
    assert mm.MEMORIES == mm.memory_count(dm.read_taps())
    assert (mm.DEPTHS[6], mm.WIDTHS[6]) == (256, 64)
    assert mm.flag_delay(6) == mm.flag_delay(3) == mm.flag_delay(4) == 2
    assert mm.flag_delay(5) == 3
    with pytest.raises(ValueError):
        mm.memory_count(1)


def test_healthy_seven_memories():
    result = mm.run(taps=TAPS)
    assert result.passed
    assert result.status == 0x6
    assert result.failure == 0
    assert sorted(result.contents) == list(range(7))
    assert result.contents[6] == [0] * 256


def test_tap_2_needs_three_taps():
    fault = mm.Fault(6, "sa0", 0, 0)
    with pytest.raises(ValueError):
        mm.single(fault, taps=2)
    with pytest.raises(ValueError):
        mm.run(memories=[6], taps=2)


def test_stuck_at_0_in_tap_2():
    # bit 0 of word 0 is low in the checkerboard, so the first 1 goes in by M1 and r1 of M2 reads it
    result = mm.single(mm.Fault(6, "sa0", 0, 0), taps=TAPS)
    assert result.fail == 1 << 6
    assert result.status == 0x0000_4002
    assert result.record == mm.Record(6, 0, 2, 0)
    assert result.failure == 0x0001_C400
    assert result.record_edge == mm.operation_edge(1536) + 2 == 1543
    # the same fault in tap 0's table flags at the same edge, and in the matrix one edge later
    assert mm.single(mm.Fault(3, "sa0", 0, 0), taps=TAPS).record_edge == 1543
    matrix = mm.single(mm.Fault(5, "sa0", 0, 0), taps=TAPS)
    assert (matrix.failure, matrix.record_edge) == (0x0001_A400, 1544)


@pytest.mark.parametrize("kind", mm.KINDS)
def test_each_fault_caught_in_tap_2(kind):
    if kind == "af":
        fault = mm.Fault(6, kind, 5, 0, 253)
    elif kind == "cf_word":
        fault = mm.Fault(6, kind, 254, 7, 4)
    else:
        fault = mm.Fault(6, kind, 129, 6)
    result = mm.run([fault], taps=TAPS)
    assert result.fail == 1 << 6
    assert result.status == mm.DONE | 1 << 14
    assert result.failure >> 13 == 8 | 6
    first = result.failures[6][0]
    assert result.record_edge == mm.operation_edge(first.index) + 2
    assert mm.single(fault, taps=TAPS).failure == result.failure


def test_tap_2_flag_ahead_of_the_matrix():
    faults = [mm.Fault(5, "sa1", 0, 0), mm.Fault(6, "sa1", 0, 0)]
    result = mm.run(faults, taps=TAPS)
    assert result.fail == 0b110_0000
    assert result.status == 0x0000_6002
    assert result.record.memory == 6
    assert result.record_edge == mm.operation_edge(512) + 2


def test_tables_tie_to_the_lower_index():
    for other in (3, 4):
        faults = [mm.Fault(6, "sa0", 30, 5), mm.Fault(other, "sa0", 30, 5)]
        result = mm.run(faults, taps=TAPS)
        assert result.fail == 1 << 6 | 1 << other
        assert result.record.memory == other


def test_mbist_cases_current():
    path = gen_mbist.cases_file(CASES)
    lines = path.read_text().splitlines()
    assert lines[:3] == gen_mbist.header(TAPS)
    faults = gen_mbist.cases(taps=TAPS)
    assert lines[3:] == [gen_mbist.case_line(fault, TAPS) for fault in faults]
    # the first six memories draw as at two taps
    two = [line for line in gen_mbist.CASES.read_text().splitlines() if not line.startswith("//")]
    assert lines[3:3 + len(two)] == two
    own = [fault for fault in faults if fault.memory == 6]
    assert {fault.kind for fault in own} == set(mm.KINDS)
    assert {0, 255} <= {fault.address for fault in own}


# matrix and tap 2's table on the same edge

@pytest.fixture(scope="module")
def same_edge():
    matrix, table = gen_mbist.pair_cases(TAPS)[0]
    return matrix, table, [mm.single(fault, taps=TAPS) for fault in (matrix, table)]


def test_same_edge_pair_coincides(same_edge):
    matrix, table, alone = same_edge
    assert (matrix.memory, table.memory) == (5, 6)
    assert alone[0].record_edge == alone[1].record_edge == 4657
    # tap 2's read is the operation after the matrix's, both in M5 of the checkerboard
    first = [result.failures[fault.memory][0] for fault, result in zip((matrix, table), alone)]
    assert first[1].index == first[0].index + 1
    assert [(op.element, op.background, op.write) for op in first] == [(5, 0, False)] * 2
    assert (first[0].address, first[1].address) == (41, 42)


def test_same_edge_pair_records_the_matrix(same_edge):
    matrix, table, alone = same_edge
    result = mm.pair(matrix, table, taps=TAPS)
    assert result.fail == 1 << 5 | 1 << 6
    assert result.status == mm.DONE | 1 << 13 | 1 << 14 == 0x0000_6002
    assert result.record == alone[0].record == mm.Record(5, 41, 5, 0)
    assert result.failure == alone[0].failure == 0x0001_AA29
    assert result.record_edge == alone[0].record_edge
    assert mm.pair(table, matrix, taps=TAPS).failure == result.failure
    # tap 2's fault alone is recorded at its own read, the word after the matrix's
    assert alone[1].failure == 0x0001_CA2A


def test_pair_needs_two_memories():
    with pytest.raises(ValueError):
        mm.pair(mm.Fault(5, "sa0", 0, 0), mm.Fault(5, "sa1", 1, 0), taps=TAPS)
    with pytest.raises(ValueError):
        mm.pair(mm.Fault(5, "sa0", 0, 0), mm.Fault(6, "sa1", 1, 0), taps=2)


def test_pair_cases_current(tmp_path):
    path, lines = gen_mbist.write_pairs(TAPS, tmp_path)
    assert path.read_bytes() == gen_mbist.pairs_file(CASES).read_bytes()
    assert len(lines) == 1
    assert gen_mbist.pair_cases(2) == []
