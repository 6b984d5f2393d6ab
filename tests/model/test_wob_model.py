# ----------------------------------------------------------------------
# test_wob_model.py  Tests of the reference model and case files
# ----------------------------------------------------------------------

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import wob_cases as cases  # noqa: E402
import wob_model as model  # noqa: E402


# ======================================================================
# Hash and translation
# ======================================================================

def test_hash_of_one_follows_the_four_steps():
    # 1 -> 0x801 -> 0x801 -> 0x40881 -> 0x40883
    assert model.identity_hash(1) == 0x40883
    assert model.stream_of(1) == 0x03
    assert model.owner_of(1) == 0x811


def test_hash_is_bijective_on_a_sample():
    values = {model.identity_hash(identity) for identity in range(1 << 16)}
    assert len(values) == 1 << 16
    assert model.identity_hash(model.MASK37) <= model.MASK37


def test_sharing_pair_has_one_stream_and_two_owners():
    first, second = cases.sharing_pair(0x300)
    assert first != second
    assert model.stream_of(first) == model.stream_of(second)
    assert model.owner_of(first) != model.owner_of(second)


def test_payload_names_its_write():
    data = model.data_of(0x1234)
    assert data & 0xFFFFFFFF == 0x1234
    assert (data >> 32) & 0xFFFFFFFF == 0xFFFFEDCB
    assert data < 1 << 512
    assert model.be_of(7) & 1


# ======================================================================
# Reuse, owner tags, faults and the age limit
# ======================================================================

def single(*writes, latency=20, age_limit=model.AGE_LIMIT_RESET, faults=()):
    case = model.Case(latency=latency, age_limit=age_limit, fault_pages=set(faults))
    for time, identity, addr in writes:
        case.add_write(time, identity, addr)
    return model.run(case)


def test_writes_to_one_page_share_a_request():
    expected = single((0, 1, cases.address(5, 0)), (1, 1, cases.address(5, 1)), (300, 1, cases.address(5, 2)))
    assert expected.requests == 1
    assert [write.write_id for write in expected.streams[model.stream_of(1)]] == [1, 2, 3]


def test_second_identity_of_a_stream_requests_again():
    first, second = cases.sharing_pair(0x300)
    expected = single((0, first, cases.address(9, 0)), (100, second, cases.address(9, 1)),
                      (200, first, cases.address(9, 2)))
    assert expected.requests == 3
    stream = expected.streams[model.stream_of(first)]
    assert stream[0].addr != stream[1].addr


def test_faulting_page_is_dropped_and_requested_again():
    expected = single((0, 1, cases.address(5, 0)), (1, 1, cases.address(5, 1)), (200, 1, cases.address(5, 2)),
                      faults=[(1, 5)])
    assert expected.requests == 2
    assert expected.counters[model.REG_FAULT_DROPS] == 3
    assert expected.counters[model.REG_WRITES_OUT] == 0


def test_age_limit_counts_from_the_response():
    expected = single((0, 1, cases.address(5, 0)), (500, 1, cases.address(5, 1)),
                      (1000, 1, cases.address(5, 2)), (1500, 1, cases.address(5, 3)), age_limit=1024)
    assert expected.requests == 2


def test_age_limit_tolerance_is_ambiguous():
    with pytest.raises(model.Ambiguous):
        single((0, 1, cases.address(5, 0)), (1200, 1, cases.address(5, 1)), age_limit=1024)


def test_response_meeting_a_lookup_is_ambiguous_only_for_faults():
    single((0, 1, cases.address(5, 0)), (45, 1, cases.address(5, 1)))
    with pytest.raises(model.Ambiguous):
        single((0, 1, cases.address(5, 0)), (45, 1, cases.address(5, 1)), faults=[(1, 5)])


# ======================================================================
# Writes without a PASID
# ======================================================================

def test_pasid_bits_without_pasid_valid_are_not_hashed():
    raw = (3 << 16) | 0x0100
    assert model.canonical(raw) == 0x0100
    assert model.make_identity(0, 7, 0x0100) == 0x0100
    assert model.stream_of(raw) == model.stream_of(0x0100)
    assert model.owner_of(raw) == model.owner_of(0x0100)
    assert model.ppn_of(raw, 0xA0100) == model.ppn_of(0x0100, 0xA0100)


def test_pasid_with_pasid_valid_is_hashed():
    first = model.make_identity(1, 3, 0x0100)
    second = model.make_identity(1, 7, 0x0100)
    assert model.canonical(first) == first
    assert (model.stream_of(first), model.owner_of(first)) != (model.stream_of(second), model.owner_of(second))


def test_data_and_flag_without_pasid_share_a_stream():
    data = (3 << 16) | 0x0100
    flag = (7 << 16) | 0x0100
    expected = single((0, data, cases.address(0xA0100, 0)), (1, flag, cases.address(0xA0207, 1)),
                      (300, (0xFFFFF << 16) | 0x0100, cases.address(0xA0207, 2)))
    assert list(expected.streams) == [model.stream_of(0x0100)]
    assert [write.write_id for write in expected.streams[model.stream_of(0x0100)]] == [1, 2, 3]
    assert expected.requests == 2


def test_fault_pages_ignore_pasid_bits():
    expected = single((0, (5 << 16) | 1, cases.address(5, 0)), faults=[((9 << 16) | 1, 5)])
    assert expected.counters[model.REG_FAULT_DROPS] == 1


# ======================================================================
# Translation fence
# ======================================================================

def fenced(*writes, fences=()):
    case = model.Case(latency=20, fences=list(fences))
    for time, identity, addr in writes:
        case.add_write(time, identity, addr)
    return model.run(case)


def test_fence_makes_a_later_write_miss():
    expected = fenced((0, 1, cases.address(5, 0)), (100, 1, cases.address(5, 1)), fences=[50])
    assert expected.requests == 2
    assert expected.fenced == [[1]]


def test_fence_waits_for_writes_of_answered_and_waiting_slots():
    expected = fenced((0, 1, cases.address(0xB0020, 1)), (1, 1, cases.address(0xB0010, 2)),
                      (2, 1, cases.address(0xB0010, 3)), (300, 1, cases.address(0xB0010, 4)),
                      (400, 1, cases.address(0xB0010, 5)), fences=[200])
    assert expected.requests == 3
    assert expected.fenced == [[1, 2, 3]]


def test_fence_with_nothing_before_it_waits_for_nothing():
    expected = fenced((100, 1, cases.address(5, 0)), (200, 1, cases.address(5, 1)), fences=[50])
    assert expected.requests == 1
    assert expected.fenced == [[]]


def test_second_fence_covers_the_slots_since_the_first():
    expected = fenced((0, 1, cases.address(5, 0)), (100, 1, cases.address(5, 1)),
                      (200, 1, cases.address(5, 2)), fences=[50, 150])
    assert expected.requests == 3
    assert expected.fenced == [[1], [1, 2]]


def test_fence_meeting_a_lookup_is_ambiguous():
    with pytest.raises(model.Ambiguous):
        fenced((0, 1, cases.address(5, 0)), (100, 1, cases.address(5, 1)), fences=[105])


def test_fence_register_address():
    assert model.REG_FENCE == 0x20


# ======================================================================
# Case files
# ======================================================================

@pytest.mark.parametrize("name", sorted(cases.CASES))
def test_case_file_round_trip(tmp_path, name):
    path = tmp_path / f"{name}.hex"
    case = cases.CASES[name]()
    expected = cases.write_case(str(path), name, case)
    again = model.run(cases.read_case(str(path)))
    assert again.counters == expected.counters
    assert [write.addr for write in again.fabric_writes] == [write.addr for write in expected.fabric_writes]
    assert all(len(line.strip()) == 192 for line in path.read_text().splitlines()[1:])


@pytest.mark.parametrize("name", sorted(cases.CASES))
def test_committed_case_files_are_current(tmp_path, name):
    path = tmp_path / f"{name}.hex"
    cases.write_case(str(path), name, cases.CASES[name]())
    committed = os.path.join(ROOT, "tests", "cases", f"{name}.hex")
    with open(committed, encoding="ascii") as handle:
        assert handle.read() == path.read_text()


def test_directed_case_counts():
    assert model.run(cases.identities_case()).requests == 16
    faults = model.run(cases.faults_case())
    assert faults.counters[model.REG_FAULT_DROPS] == 8
    assert faults.counters[model.REG_STRAY_RESPONSES] == 2
    assert model.run(cases.reuse_case()).requests == 35
    assert model.run(cases.protocol_case()).requests == 9
