import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_mbist_cases as gen
import mbist_model as mm


def fault_example(memory, kind):
    depth = mm.DEPTHS[memory]
    if kind == "af":
        return mm.Fault(memory, kind, 5, 0, depth - 3)
    if kind == "cf_word":
        return mm.Fault(memory, kind, depth - 2, 7, 4)
    return mm.Fault(memory, kind, depth // 2 + 1, 6)


# sequence and timing

def test_cycle_count():
    assert mm.OPERATIONS == len(mm.SEQUENCE) == 10240
    assert mm.operation_edge(0) == 5
    assert mm.LAST_OPERATION_EDGE == 10244
    assert mm.ENABLE_FALL_EDGE == 10247
    assert mm.DONE_EDGE == 10248


def test_sequence_order():
    per_background = [op for op in mm.SEQUENCE if op.background == mm.CHECKERBOARD]
    assert len(per_background) == 5120
    assert mm.SEQUENCE[0] == mm.Operation(0, 0, 0, 0, True, 0)
    assert mm.SEQUENCE[-1] == mm.Operation(10239, 1, 5, 511, False, 0)
    m3 = [op for op in per_background if op.element == 3]
    assert [op.address for op in m3[:4]] == [511, 511, 510, 510]
    assert [(op.write, op.data) for op in m3[:2]] == [(False, 0), (True, 1)]
    m1 = [op for op in per_background if op.element == 1]
    assert [op.address for op in m1[:4]] == [0, 0, 1, 1]
    assert [op.index for op in mm.SEQUENCE] == list(range(10240))


def test_patterns():
    assert mm.pattern(mm.CHECKERBOARD, 0, 0, 32) == 0xAAAAAAAA
    assert mm.pattern(mm.CHECKERBOARD, 1, 0, 32) == 0x55555555
    assert mm.pattern(mm.CHECKERBOARD, 6, 1, 64) == 0x5555555555555555
    assert mm.pattern(mm.SOLID, 9, 0, 64) == 0
    assert mm.pattern(mm.SOLID, 9, 1, 32) == 0xFFFFFFFF
    for a in range(4):
        word = mm.pattern(mm.CHECKERBOARD, a, 0, 64)
        assert all((word >> i) & 1 == (i + a) % 2 for i in range(64))


def test_expected_reads():
    for memory, depth in enumerate(mm.DEPTHS):
        reads = mm.expected_reads(memory)
        assert len(reads) == 10 * depth
        assert reads[0] == (mm.operation_edge(512), 0, mm.pattern(0, 0, 0, mm.WIDTHS[memory]))
        assert reads[-1][0] == mm.operation_edge(10240 - 512 + depth - 1)


# healthy memories

def test_healthy_pass():
    result = mm.run()
    assert result.passed
    assert result.status == mm.DONE | mm.PASS == 0x6
    assert result.failure == 0
    assert result.record is None


def test_contents_zero_at_end():
    result = mm.run(contents={m: [0x5A5A] * mm.DEPTHS[m] for m in range(mm.MEMORIES)})
    for memory in range(mm.MEMORIES):
        assert result.contents[memory] == [0] * mm.DEPTHS[memory]


# single faults

@pytest.mark.parametrize("memory", range(mm.MEMORIES))
@pytest.mark.parametrize("kind", mm.KINDS)
def test_each_fault_caught(memory, kind):
    fault = fault_example(memory, kind)
    result = mm.run([fault])
    assert not result.passed
    assert result.fail == 1 << memory
    assert result.status == mm.DONE | (1 << (8 + memory))
    assert result.record.memory == memory
    assert result.failure >> 13 == 8 | memory
    assert result.record_edge < mm.DONE_EDGE
    first = result.failures[memory][0]
    assert result.record_edge == mm.operation_edge(first.index) + mm.flag_delay(memory)
    assert mm.single(fault).failure == result.failure


@pytest.mark.parametrize("fault, record", [
    # "0" at address 0 has bit 0 low and bit 1 high
    (mm.Fault(0, "sa1", 0, 0), (0, 0, 1, 0)),
    (mm.Fault(0, "sa0", 0, 1), (0, 0, 1, 0)),
    (mm.Fault(0, "sa0", 0, 0), (0, 0, 2, 0)),
    (mm.Fault(0, "tf_rise", 0, 0), (0, 0, 2, 0)),
    # the blocked fall is seen by M3, which reaches address 0 last
    (mm.Fault(0, "tf_fall", 0, 0), (0, 0, 3, 0)),
    (mm.Fault(3, "cf_word", 10, 0, 20), (3, 20, 1, 0)),
    (mm.Fault(3, "cf_word", 20, 0, 10), (3, 10, 2, 0)),
    (mm.Fault(5, "cf_bit", 2, 0), (5, 2, 2, 0)),
    (mm.Fault(1, "af", 4, 0, 6), (1, 6, 1, 0)),
])
def test_first_failure(fault, record):
    result = mm.run([fault])
    assert result.record == mm.Record(*record)
    assert result.failure == record[1] | record[2] << 9 | record[3] << 12 | record[0] << 13 | mm.VALID


def test_tf_needs_a_transition():
    memory = mm.Memory(0, [mm.Fault(0, "tf_rise", 3, 2)])
    memory.write(3, 0b100)
    assert memory.read(3) == 0
    memory.write(3, 0b011)
    assert memory.read(3) == 0b011
    memory = mm.Memory(0, [mm.Fault(0, "tf_fall", 3, 2)], [0] * 3 + [0b100] + [0] * 508)
    memory.write(3, 0)
    assert memory.read(3) == 0b100


def test_stuck_at_from_injection():
    memory = mm.Memory(4, [mm.Fault(4, "sa1", 9, 63)])
    assert memory.read(9) == 1 << 63
    memory.write(9, 0)
    assert memory.read(9) == 1 << 63


def test_alias_writes_both():
    memory = mm.Memory(2, [mm.Fault(2, "af", 7, 0, 300)])
    memory.write(300, 0x1234)
    assert memory.read(7) == 0x1234
    memory.write(7, 0x55)
    assert memory.read(300) == 0x55


def test_couplings_invert_after_write():
    memory = mm.Memory(3, [mm.Fault(3, "cf_word", 1, 4, 2)], [0, 0, 0xFF] + [0] * 253)
    memory.write(1, 0x10)
    assert memory.read(2) == 0xEF
    memory.write(1, 0x10)
    assert memory.read(2) == 0xEF
    memory = mm.Memory(5, [mm.Fault(5, "cf_bit", 0, 62)])
    memory.write(0, 0xFFFF_FFFF_FFFF_FFFF)
    assert memory.read(0) == 0x7FFF_FFFF_FFFF_FFFF


def test_idempotent_coupling_clears_victim():
    memory = mm.Memory(3, [mm.Fault(3, "cf_id", 1, 4, 2)], [0, 0, 0xFF] + [0] * 253)
    memory.write(1, 0x10)
    assert memory.read(2) == 0xEF
    memory.write(2, 0xFF)
    memory.write(1, 0x10)
    assert memory.read(2) == 0xFF
    memory.write(1, 0)
    memory.write(1, 0x10)
    assert memory.read(2) == 0xEF


@pytest.mark.parametrize("fault, record", [
    # bit 0 of word 3 rises in M2 and M4, and only M4 writes word 9 before word 3
    (mm.Fault(0, "cf_id", 3, 0, 9), (0, 9, 5, 0)),
    (mm.Fault(0, "cf_id", 9, 0, 3), (0, 3, 1, 0)),
    (mm.Fault(0, "cf_id", 3, 1, 9), (0, 9, 4, 0)),
    (mm.Fault(0, "cf_id", 3, 0, 8), (0, 8, 2, 0)),
])
def test_idempotent_coupling_caught(fault, record):
    assert fault.code == 7
    assert mm.single(fault).record == mm.Record(*record)


def test_single_faults_miss_m5():
    # the pairs need a fault read first in M5, which no kind of the single faults gives
    for kind in mm.KINDS:
        for address in range(64):
            partners = [p for p in range(64) if p != address] if kind in mm.PARTNERED else [0]
            for partner in partners:
                for bit in (0, 1):
                    record = mm.single(mm.Fault(5, kind, address, bit, partner)).record
                    assert record.element < 5, (kind, address, partner, bit)


def test_fault_limits():
    with pytest.raises(ValueError):
        mm.Fault(5, "sa0", 64, 0)
    with pytest.raises(ValueError):
        mm.Fault(0, "sa1", 0, 32)
    with pytest.raises(ValueError):
        mm.Fault(3, "cf_bit", 0, 63)
    with pytest.raises(ValueError):
        mm.Fault(1, "af", 4, 0, 4)
    with pytest.raises(ValueError):
        mm.Fault(5, "cf_id", 4, 0, 64)
    with pytest.raises(ValueError):
        mm.Fault(5, "cf_state", 4, 0, 9)


def test_uncaught_fault_passes():
    # two couplings from below onto one victim cell cancel in every up element, so March C- misses them
    faults = [mm.Fault(5, "cf_word", 3, 4, 40), mm.Fault(5, "cf_word", 7, 4, 40)]
    result = mm.run(faults)
    assert result.passed
    assert result.status == 0x6
    assert result.failure == 0
    assert result.failures[5] == []


# several failing memories

def test_lower_index_wins_a_tie():
    faults = [mm.Fault(2, "sa1", 0, 0), mm.Fault(1, "sa1", 0, 0)]
    result = mm.run(faults)
    assert result.fail == 0b000110
    assert result.record.memory == 1
    faults = [mm.Fault(4, "sa0", 30, 5), mm.Fault(3, "sa0", 30, 5)]
    assert mm.run(faults).record.memory == 3


def test_table_flag_arrives_first():
    # the same read fails in a buffer and a table, and the table's flag is one edge earlier
    faults = [mm.Fault(0, "sa1", 0, 0), mm.Fault(4, "sa1", 0, 0)]
    result = mm.run(faults)
    assert result.fail == 0b010001
    assert result.record.memory == 4
    assert result.record_edge == mm.operation_edge(512) + 2


# committed cases

def test_cases_file_current():
    lines = [line for line in gen.CASES.read_text().splitlines() if not line.startswith("//")]
    assert lines == [gen.case_line(fault) for fault in gen.cases()]


def test_two_tap_cases_reproduce(tmp_path):
    path, _ = gen.write(2, tmp_path)
    assert path.read_bytes() == gen.CASES.read_bytes()


def test_cases_cover_the_set():
    faults = gen.cases()
    for memory in range(mm.MEMORIES):
        own = [fault for fault in faults if fault.memory == memory]
        assert {fault.kind for fault in own} == set(mm.KINDS)
        addresses = {fault.address for fault in own}
        assert 0 in addresses and mm.DEPTHS[memory] - 1 in addresses
        aliases = [fault for fault in own if fault.kind == "af"]
        assert any(f.partner > f.address for f in aliases) and any(f.partner < f.address for f in aliases)
        couplings = [fault for fault in own if fault.kind == "cf_word"]
        assert any(f.partner > f.address for f in couplings) and any(f.partner < f.address for f in couplings)


# capture flags across a self-test

@pytest.mark.parametrize("release, kept", [("1.2", True), ("1.3", False)])
def test_good_capture_across_start(release, kept):
    flags = mm.capture_flags_after_start(mm.CAP_GOOD, release)
    assert bool(flags & mm.CAP_GOOD) == kept
    assert mm.fit_accepted(flags) == kept


@pytest.mark.parametrize("release", mm.RELEASES)
@pytest.mark.parametrize("before", [mm.CAP_SHORT, mm.CAP_FB_GAP, mm.CAP_SHORT | mm.CAP_FB_GAP, 0])
def test_short_and_gap_kept(release, before):
    flags = mm.capture_flags_after_start(before, release)
    assert flags == before
    assert not mm.fit_accepted(flags)


def test_release_13_reads_as_after_reset():
    assert mm.RELEASE == "1.3"
    assert mm.capture_flags_after_start(mm.CAP_GOOD) == 0


def test_unknown_release():
    with pytest.raises(ValueError):
        mm.capture_flags_after_start(mm.CAP_GOOD, "1.1")
