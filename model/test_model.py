import pytest

import starogard_model as sm
from starogard_model import Starogard, decode_report


def keys_in_bucket(bank, bucket, count, flow=0x5000_0000):
    keys = []
    sequence = 0
    while len(keys) < count:
        key = sm.key_of(flow, sequence)
        if sm.bank_bucket(key) == (bank, bucket):
            keys.append(key)
        sequence += 1
    return keys


def postcard(key, hop, last=False, drop=False, switch=0x0100, latency=500, qdepth=0x4000):
    return sm.postcard_a(key & sm.MASK32, key >> 32, hop, switch + hop, hop + 1, latency, qdepth, last=last,
                         drop=drop)


def reports_of(outputs):
    return [decode_report(word) for kind, word in outputs if kind == "report"]


# CRC AND HASHING

def test_crc32c_check_value():
    assert sm.crc32c(b"123456789") == 0xE3069283


def test_crc32c_empty_and_zero_key():
    assert sm.crc32c(b"") == 0
    assert sm.crc32c(bytes(32)) == 0x8A9136AA
    assert sm.crc32c(bytes([0xFF] * 32)) == 0x62A8AB43
    assert sm.crc32c(bytes(range(32))) == 0x46DD794E


def test_bank_and_bucket_from_crc():
    key = int.from_bytes(b"12345678", "little")
    crc = sm.crc32c(b"12345678")
    assert sm.bank_bucket(key) == (crc & 3, (crc >> 2) & 0xFF)


def test_flow_slot():
    assert sm.flow_slot(0x0000_0401) == 0
    assert sm.flow_slot(0x0000_0000) == 0
    assert sm.flow_slot(0x3FF0_0000) == 0x3FF
    assert sm.flow_slot(0xC000_0003) == 3


# RESCALING

def test_rescale_reset_values():
    block = Starogard()
    outputs = block.frame(sm.postcard_a(7, 1, 0, 0xABCD, 9, 1234, 0x12345, last=True))
    record = reports_of(outputs)[0]["hop0"]
    assert record == 0xABCD | 9 << 16 | 1234 << 24 | 0x123 << 44

    outputs = block.frame(sm.postcard_b(7, 9, 0, 0x1111, 3, 100, 100, last=True))
    record = reports_of(outputs)[0]["hop0"]
    assert record == 0x1111 | 3 << 16 | 1000 << 24 | 31 << 44


def test_rescale_saturates():
    assert sm.rescale(0xFFFF_FFFF, 0x0000_0001, 20) == 0xFFFFF
    assert sm.rescale(0xFF_FFFF, 0x0000_000A, 20) == 0xFFFFF
    assert sm.rescale(0xFFFF_FFFF, 0x001F_FFFF, 20) == 0x1FFFD
    assert sm.rescale(0xFFFF_FFFF, 0x001F_FFFF, 12) == 0xFFF
    assert sm.rescale(0x10_0000, 0x0014_0001, 20) == 1


def test_scale_write_applies_to_later_frames():
    block = Starogard()
    block.frame(sm.config_write(sm.A_LATENCY_SCALE, 0xFFE0_0003))
    assert block.read(sm.A_LATENCY_SCALE) == 0x0000_0003
    block.frame(sm.config_write(sm.A_LATENCY_SCALE, 0x0002_0005))
    outputs = block.frame(sm.postcard_a(1, 1, 0, 0, 0, 100, 0, last=True))
    assert reports_of(outputs)[0]["hop0"] >> 24 & 0xFFFFF == 125


# SEQUENCE TABLE

def sequence_fields(block, flow, sequence):
    report = reports_of(block.frame(sm.postcard_a(flow, sequence, 0, 0, 0, 0, 0, last=True)))[0]
    return report["checked"], report["kind"], report["missing"]


def test_sequence_table_rows():
    block = Starogard()
    flow = 0x0000_0401
    assert sequence_fields(block, flow, 100) == (1, 0, 0)
    assert sequence_fields(block, flow, 101) == (1, 1, 0)
    assert sequence_fields(block, flow, 106) == (1, 2, 4)
    assert sequence_fields(block, flow, 106 - 1) == (1, 3, 0)
    assert sequence_fields(block, flow, 107) == (1, 1, 0)
    assert sequence_fields(block, flow, 107 + 5000) == (1, 2, 1023)
    assert block.counters["missing"] == 2
    assert block.counters["reordered"] == 1


def test_sequence_wraps_and_half_range():
    block = Starogard()
    flow = 0x1234_5678
    assert sequence_fields(block, flow, 0xFFFF_FFFF) == (1, 0, 0)
    assert sequence_fields(block, flow, 0x0000_0000) == (1, 1, 0)
    assert sequence_fields(block, flow, 0x8000_0000) == (1, 3, 0)
    assert sequence_fields(block, flow, 0x7FFF_FFFF) == (1, 2, 1023)

    # A repeat of the same key is late at its tombstone but still checked as reordered
    assert block.frame(sm.postcard_a(flow, 0x7FFF_FFFF, 0, 0, 0, 0, 0, last=True)) == []
    assert block.counters["late"] == 1 and block.counters["reordered"] == 2


def test_sequence_slot_restart_by_other_flow():
    block = Starogard()
    assert sequence_fields(block, 0x0000_0401, 10) == (1, 0, 0)
    assert sequence_fields(block, 0x0000_0000, 11) == (1, 0, 0)
    assert sequence_fields(block, 0x0000_0401, 11) == (1, 0, 0)
    assert sequence_fields(block, 0x0000_0401, 12) == (1, 1, 0)


def test_sequence_only_on_hop_zero():
    block = Starogard()
    block.frame(postcard(sm.key_of(0x77, 5), 1))
    report = reports_of(block.frame(postcard(sm.key_of(0x77, 5), 0, last=True)))[0]
    assert (report["checked"], report["kind"]) == (1, 0)
    assert block.slots[sm.flow_slot(0x77)] == (5, 0)


# MERGE TABLE

def test_entry_starts_and_completes():
    block = Starogard()
    key = sm.key_of(0xAAAA_0001, 42)
    assert block.frame(postcard(key, 2)) == []
    assert block.frame(postcard(key, 0)) == []
    report = reports_of(block.frame(postcard(key, 1, last=True)))[0]
    assert report["present"] == 0b111
    assert report["end_known"] == 1 and report["end_index"] == 1 and report["end_drop"] == 0
    assert report["gaps"] == 0 and report["timeout"] == 0


def test_report_layout_by_hand():
    block = Starogard()
    frame = sm.postcard_a(0x0102_0304, 0x0506_0708, 0, 0x0A0B, 0x0C, 0x0D, 0x0E00, last=True)
    expected = 0x81 | 1 << 9 | 1 << 11 | 1 << 24 | 0x0102_0304 << 64 | 0x0506_0708 << 96
    expected |= (0x0A0B | 0x0C << 16 | 0x0D << 24 | 0x0E << 44) << 176
    assert block.frame(frame) == [("report", expected)]
    assert block.frame(sm.config_read(0)) == [("reply", 0x504E_5201_0000_0090)]


def test_duplicate_keeps_first_record():
    block = Starogard()
    key = sm.key_of(0xBBBB_0001, 7)
    block.frame(postcard(key, 0, switch=0x1000))
    block.frame(postcard(key, 0, switch=0x2000))
    report = reports_of(block.frame(postcard(key, 1, last=True)))[0]
    assert report["duplicates"] == 0b01
    assert report["hop0"] & 0xFFFF == 0x1000
    assert block.counters["duplicates"] == 1


def test_first_end_marker_wins():
    block = Starogard()
    key = sm.key_of(0xCCCC_0001, 9)
    block.frame(postcard(key, 3, drop=True))
    block.frame(postcard(key, 5, last=True))
    block.frame(postcard(key, 0))
    block.frame(postcard(key, 1))
    report = reports_of(block.frame(postcard(key, 2)))[0]
    assert report["end_index"] == 3 and report["end_drop"] == 1
    assert report["present"] == 0b101111
    assert block.counters["drops"] == 1 and block.counters["postcards"] == 4


def test_collision_with_open_entry():
    block = Starogard()
    first, second = keys_in_bucket(1, 30, 2)
    block.frame(postcard(first, 0))
    report = reports_of(block.frame(postcard(second, 2)))[0]
    assert report["collision"] == 1 and report["present"] == 0b100 and report["gaps"] == 0b011
    assert block.counters["collisions"] == 1 and block.counters["reports"] == 1
    report = reports_of(block.frame(postcard(first, 1, last=True)))[0]
    assert report["flow"] == first & sm.MASK32 and report["collision"] == 0


def test_late_duplicate_after_close():
    block = Starogard()
    key = sm.key_of(0xDDDD_0001, 3)
    assert len(block.frame(postcard(key, 0, last=True))) == 1
    assert block.frame(postcard(key, 0, last=True)) == []
    assert block.counters["late"] == 1 and block.counters["reports"] == 1


def test_other_key_takes_tombstone():
    block = Starogard()
    first, second = keys_in_bucket(2, 7, 2)
    block.frame(postcard(first, 0, last=True))
    assert len(block.frame(postcard(second, 0, last=True))) == 1
    assert block.counters["collisions"] == 0


def test_expired_entry_closed_by_other_key_and_new_entry_stays_open():
    block = Starogard()
    first, second = keys_in_bucket(0, 200, 2)
    block.frame(postcard(first, 0))
    block.frame(postcard(first, 2))
    block.set_tod(block.tod + 0x63 * 1024)
    reports = reports_of(block.frame(postcard(second, 0, last=True)))
    assert len(reports) == 1
    assert reports[0]["timeout"] == 1 and reports[0]["gaps"] == 0b010 and reports[0]["first_seen"] == 0
    assert block.banks[0][200].key == second and not block.banks[0][200].closed

    reports = [decode_report(word) for word in block.scan()]
    assert len(reports) == 1
    assert reports[0]["timeout"] == 0 and reports[0]["first_seen"] == 0x63


def test_held_entry_closes_at_scanner_visit():
    block = Starogard()
    first, second = keys_in_bucket(1, 140, 2)
    other = keys_in_bucket(1, 141, 1)[0]
    block.frame(postcard(first, 2))
    block.frame(postcard(other, 0))
    block.set_tod(block.tod + 0x63 * 1024)
    block.frame(postcard(second, 0, last=True))
    assert block.held == [block.banks[1][140]]

    reports = [decode_report(word) for word in block.close_held()]
    assert len(reports) == 1
    assert reports[0]["flow"] == second & sm.MASK32 and reports[0]["timeout"] == 0 and reports[0]["gaps"] == 0
    assert block.banks[1][140].closed and block.held == []
    assert block.banks[1][141].valid and not block.banks[1][141].closed
    assert block.close_held() == []


def test_only_expired_displacement_holds():
    block = Starogard()
    key = keys_in_bucket(2, 10, 1)[0]
    block.frame(postcard(key, 0, last=True))
    first, second = keys_in_bucket(2, 11, 2)
    block.frame(postcard(first, 1))
    block.frame(postcard(second, 0, last=True))
    block.set_tod(block.tod + 0x63 * 1024)
    block.frame(postcard(first, 0, last=True))
    assert block.held == []


def test_timeout_boundary():
    block = Starogard()
    first, second = keys_in_bucket(3, 5, 2)
    block.frame(postcard(first, 1))
    block.set_tod(block.tod + 0x62 * 1024)
    assert block.scan() == []
    assert reports_of(block.frame(postcard(second, 0)))[0]["collision"] == 1
    block.set_tod(block.tod + 1024)
    reports = [decode_report(word) for word in block.scan()]
    assert len(reports) == 1 and reports[0]["timeout"] == 1 and reports[0]["gaps"] == 0b01


def test_own_key_expired_merge_closes():
    block = Starogard()
    key = sm.key_of(0xEEEE_0001, 11)
    block.frame(postcard(key, 0))
    block.set_tod(block.tod + 200 * 1024)
    reports = reports_of(block.frame(postcard(key, 2)))
    assert reports[0]["timeout"] == 1 and reports[0]["present"] == 0b101 and reports[0]["gaps"] == 0b010

    other = sm.key_of(0xEEEE_0002, 11)
    block.frame(postcard(other, 0))
    block.set_tod(block.tod + 200 * 1024)
    reports = reports_of(block.frame(postcard(other, 1, last=True)))
    assert reports[0]["timeout"] == 0 and reports[0]["gaps"] == 0


def test_tombstone_restamped_at_close():
    block = Starogard()
    key = sm.key_of(0xF0F0_0001, 1)
    block.frame(postcard(key, 0))
    block.set_tod(block.tod + 99 * 1024)
    reports = [decode_report(word) for word in block.scan()]
    assert reports[0]["timeout"] == 1 and reports[0]["first_seen"] == 0
    block.set_tod(block.tod + 98 * 1024)
    assert block.frame(postcard(key, 1, last=True)) == []
    assert block.counters["late"] == 1
    block.set_tod(block.tod + 1024)
    assert block.scan() == []
    assert len(block.frame(postcard(key, 0, last=True))) == 1


def test_timeout_gaps_without_end():
    entry = sm.Entry(valid=True, present=0b101000)
    assert entry.gaps() == 0b010111
    entry = sm.Entry(valid=True, present=0b000011, end_known=True, end_index=4)
    assert entry.gaps() == 0b01100


# MALFORMED AND OUT OF RANGE

def test_malformed_and_hop_range():
    block = Starogard()
    assert block.frame(0x13) == []
    assert block.frame(sm.config_write(sm.TIMEOUT, 5), last=False) == []
    assert block.read(sm.TIMEOUT) == 0x62
    assert block.frame(sm.postcard_a(1, 1, 6, 0, 0, 0, 0, last=True)) == []
    assert block.frame(sm.postcard_b(1, 1, 15, 0, 0, 0, 0, last=True)) == []
    assert block.counters["malformed"] == 2 and block.counters["hop_range"] == 2
    assert block.counters["postcards"] == 0


# REGISTERS

def test_register_reset_and_masks():
    block = Starogard()
    assert block.read(0x0000) == 0x504E5201
    assert block.read(0x000C) == 0x00080001
    block.write(0x0000, 0)
    block.write(0x0018, 5)
    block.write(0x0004, 0xFFFF_FFFF)
    block.write(0x0002, 1)
    assert block.read(0x0000) == 0x504E5201
    assert block.read(0x0018) == 0
    assert block.read(0x0004) == 0x7FFF
    assert block.read(0x0002) == 0 and block.read(0x0005) == 0 and block.read(0x006C) == 0


def test_counter_clears_on_write():
    block = Starogard()
    block.frame(0xFF)
    block.frame(0xFE)
    assert block.read(0x0048) == 2
    block.frame(sm.config_write(0x0048, 0x1234))
    assert block.read(0x0048) == 0


# TIME BASE

def test_now_steps_and_step_back():
    block = Starogard()
    block.core_reset(tod=0x0300_0000)
    block.set_tod(0x0300_0000 + 5 * 1024)
    assert block.now == 5
    block.set_tod(block.tod - 1000 * 1024)
    assert block.now == 5
    block.set_tod(block.tod + 3 * 1024)
    assert block.now == 8
    block.set_tod(block.tod + 0x8000 * 1024)
    assert block.now == 8
    block.set_tod(block.tod + 0x7FFF * 1024)
    assert block.now == (8 + 0x7FFF) & 0xFFFF


def test_now_slices_nanoseconds():
    block = Starogard()
    block.core_reset(tod=0x3FF)
    block.set_tod(0x400)
    assert block.now == 1


def test_tod_reset_keeps_now():
    block = Starogard()
    block.set_tod(7 * 1024)
    block.tod_reset_begin()
    block.set_tod(0x4000 * 1024)
    block.tod_reset_end()
    assert block.now == 7
    block.set_tod(block.tod + 2 * 1024)
    assert block.now == 9


if __name__ == "__main__":
    raise SystemExit(pytest.main([__file__]))
