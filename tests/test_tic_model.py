import random
import subprocess
import sys
from collections import Counter, defaultdict, deque
from dataclasses import dataclass, field
from pathlib import Path

import pytest

import check_trace
from tic_model import Violation, physical_line

CASES = Path(__file__).resolve().parent / "cases"
CHECKER = Path(__file__).resolve().parent / "check_trace.py"

# ADDRESSES
# A, B and C share virtual set 8 of bank 0, D is in set 9 of bank 0, E is in bank 1.
LINE_A = 0x0001000
LINE_B = 0x0005000
LINE_C = 0x0009000
LINE_D = 0x0001200
LINE_E = 0x0001040
PAGE_A = 0x00ABCD000
PAGE_B = 0x0012345000
PAGE_D = 0x0044444000
PAGE_E = 0x0055555000


def block(number):
    return int(f"{number & 0xFF:02x}" * 32, 16)


def physical(page, vaddr):
    return page & ~0xFFF | vaddr & 0xFC0


class Trace:
    def __init__(self, credits=False):
        self.lines = []
        self.credits = credits
        self.add(0, "RESET", 1)
        self.add(4, "RESET", 0)
        if credits:
            for cycle in range(6, 10):
                self.add(cycle, "CREDIT", "F")
                self.add(cycle, "CREDIT", "S")

    def add(self, cycle, kind, *fields):
        words = [format(value, "x") if isinstance(value, int) else value for value in fields]
        self.lines.append((cycle, " ".join(["TRACE", str(cycle), kind] + words)))

    def fetch(self, cycle, vaddr, asid, status, data=0, latency=7):
        self.add(cycle, "FREQ", vaddr, asid)
        self.add(cycle + latency, "FRSP", status, data)

    def miss(self, cycle, vaddr, asid, ident):
        self.add(cycle, "MISS", vaddr >> 6, asid, ident)

    def beat(self, cycle, ident, half, paddr, data, global_page=0, error=0):
        self.add(cycle, "FILL", ident, half, paddr, global_page, error, data)
        if self.credits:
            self.add(cycle + 2, "CREDIT", "F")

    def fill(self, cycle, ident, paddr, number, global_page=0, error=0):
        self.beat(cycle, ident, 0, paddr, block(number), global_page, error)
        self.beat(cycle + 1, ident, 1, paddr, block(number + 1), global_page, error)

    def snoop(self, cycle, op, addr, ack=None, status=None):
        self.add(cycle, "SNOOP", op, addr)
        if self.credits:
            self.add(cycle + 1, "CREDIT", "S")
        if ack is not None:
            self.add(ack, "ACK", status)

    def cached(self, start, vaddr, asid, ident, paddr, number, global_page=0, error=0):
        """Miss, fill and a first hit, after which the line is known to be written (start + 27)."""
        self.fetch(start, vaddr, asid, 1)
        self.miss(start + 3, vaddr, asid, ident)
        self.fill(start + 10, ident, paddr, number, global_page, error)
        half = vaddr >> 5 & 1
        status = {0: 0, 1: 4}.get(error, 5)
        self.fetch(start + 20, vaddr, asid, status, block(number + half) if status == 0 else 0)

    def text(self):
        return "\n".join(line for _, line in sorted(self.lines, key=lambda item: item[0])) + "\n"

    def check(self, fill_entries=2):
        return check_trace.check(self.text().splitlines(), fill_entries)

    def rejects(self, pattern, fill_entries=2):
        with pytest.raises(Violation, match=pattern):
            self.check(fill_entries)


def cached_a(credits=False):
    trace = Trace(credits)
    trace.cached(20, LINE_A, 1, 0, PAGE_A, 10)
    return trace


# FETCH

def test_hit_returns_the_data_of_its_fill():
    trace = cached_a()
    trace.fetch(50, LINE_A | 0x20, 1, 0, block(11))
    trace.fetch(51, LINE_A | 0x04, 1, 0, block(10))
    trace.check()


def test_hit_with_other_data_is_rejected():
    trace = cached_a()
    trace.fetch(50, LINE_A, 1, 0, block(11))
    trace.rejects("returned")


def test_hit_with_unknown_data_is_rejected():
    trace = cached_a()
    trace.add(50, "FREQ", LINE_A, 1)
    trace.add(57, "FRSP", 0, "x" * 64)
    trace.rejects("returned unknown")


def test_unknown_data_is_allowed_on_a_miss():
    trace = Trace()
    trace.add(20, "FREQ", LINE_A, 1)
    trace.add(27, "FRSP", 1, "x" * 64)
    trace.miss(24, LINE_A, 1, 0)
    trace.check()


@pytest.mark.parametrize("latency", [6, 8])
def test_response_latency_is_exactly_seven(latency):
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1, latency=latency)
    trace.miss(24, LINE_A, 1, 0)
    trace.rejects("came 6 cycles" if latency == 6 else "no response")


def test_response_without_request_is_rejected():
    trace = Trace()
    trace.add(20, "FRSP", 1, 0)
    trace.rejects("no request outstanding")


def test_responses_follow_request_order():
    trace = cached_a()
    trace.add(50, "FREQ", LINE_A, 1)
    trace.add(51, "FREQ", LINE_D, 1)
    trace.add(57, "FRSP", 1, 0)
    trace.add(58, "FRSP", 0, block(10))
    trace.miss(55, LINE_D, 1, 1)
    trace.rejects("0x1000 ASID 0x1 accepted at cycle 50 answered miss")


def test_missing_response_at_end_of_trace_is_rejected():
    trace = Trace()
    trace.add(20, "FREQ", LINE_A, 1)
    trace.add(40, "FREQ", LINE_D, 1)
    trace.rejects("no response")


@pytest.mark.parametrize("status", [3, 6, 7])
def test_reserved_fetch_status_is_never_sent(status):
    trace = Trace()
    trace.fetch(20, LINE_A, 1, status)
    trace.rejects("never sent")


def test_global_line_hits_every_asid():
    trace = Trace()
    trace.cached(20, LINE_A, 1, 0, PAGE_A, 10, global_page=1)
    trace.fetch(50, LINE_A, 7, 0, block(10))
    trace.check()


def test_line_of_another_asid_does_not_hit():
    trace = cached_a()
    trace.fetch(50, LINE_A, 2, 0, block(10))
    trace.rejects("answered hit; allowed: miss")


def test_written_line_keeps_hitting():
    trace = cached_a()
    trace.fetch(50, LINE_A, 1, 1)
    trace.miss(53, LINE_A, 1, 1)
    trace.rejects("answered miss; allowed: hit")


def test_retry_needs_a_reason():
    trace = cached_a()
    trace.fetch(50, LINE_A, 1, 2)
    trace.rejects("answered retry; allowed: hit")


def test_hit_before_the_last_beat_is_rejected():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(23, LINE_A, 1, 0)
    trace.beat(30, 0, 0, PAGE_A, block(10))
    trace.fetch(31, LINE_A, 1, 0, block(10))
    trace.beat(40, 0, 1, PAGE_A, block(11))
    trace.rejects("answered hit")


# MISS

def test_miss_request_needs_a_fetch_that_missed():
    trace = Trace()
    trace.miss(20, LINE_A, 1, 0)
    trace.rejects("follows no fetch that answered miss")


def test_miss_request_for_a_fetch_that_hit_is_rejected():
    trace = cached_a()
    trace.fetch(50, LINE_A, 1, 0, block(10))
    trace.miss(53, LINE_A, 1, 1)
    trace.rejects("follows no fetch that answered miss")


def test_miss_request_may_precede_the_response():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(25, LINE_A, 1, 0)
    trace.fetch(21, LINE_A, 1, 1)
    trace.check()


def test_second_miss_request_for_an_outstanding_line_is_rejected():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.fetch(21, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.miss(26, LINE_A, 1, 1)
    trace.rejects("second miss request")


def test_miss_id_names_the_bank_of_the_line():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0b00100)
    trace.rejects("names bank 1")


def test_miss_id_entry_exists():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 2)
    trace.rejects("names entry 2", fill_entries=2)
    trace.check(fill_entries=3)


def test_id_is_not_reused_before_its_fill():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.fetch(30, LINE_D, 1, 1)
    trace.miss(34, LINE_D, 1, 0)
    trace.rejects("used again")


def test_lookup_without_a_free_entry_answers_retry():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.fetch(21, LINE_D, 1, 1)
    trace.miss(25, LINE_D, 1, 1)
    trace.fetch(30, LINE_B, 1, 2)
    trace.check()
    trace.lines = [line for line in trace.lines if line[0] != 37]
    trace.add(37, "FRSP", 1, 0)
    trace.rejects("answered miss; allowed: retry")


def test_one_entry_bank_retries_a_second_line():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.fetch(30, LINE_D, 1, 1)
    trace.rejects("answered miss; allowed: retry", fill_entries=1)


def test_other_bank_is_not_affected_by_full_entries():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.fetch(30, LINE_E, 1, 1)
    trace.miss(34, LINE_E, 1, 0b00100)
    trace.check(fill_entries=1)


# FILL

def test_beats_in_either_order_and_interleaved():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.fetch(21, LINE_E, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.miss(25, LINE_E, 1, 0b00100)
    trace.beat(30, 0b00100, 1, PAGE_E, block(21))
    trace.beat(31, 0, 1, PAGE_A, block(11))
    trace.beat(32, 0b00100, 0, PAGE_E, block(20))
    trace.beat(33, 0, 0, PAGE_A, block(10))
    trace.fetch(40, LINE_A | 0x20, 1, 0, block(11))
    trace.fetch(41, LINE_E, 1, 0, block(20))
    trace.check()


def test_beats_of_one_fill_carry_one_header():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.beat(30, 0, 0, PAGE_A, block(10))
    trace.beat(31, 0, 1, PAGE_B, block(11))
    trace.rejects("differs from the first")


def test_beat_after_a_complete_fill_is_dropped():
    trace = cached_a()
    trace.beat(50, 0, 1, PAGE_B, block(99))
    trace.fetch(60, LINE_A | 0x20, 1, 0, block(11))
    model = trace.check()
    assert model.counts["dropped beats"] == 1


def test_repeated_beat_is_rejected():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.beat(30, 0, 0, PAGE_A, block(10))
    trace.beat(31, 0, 0, PAGE_A, block(10))
    trace.rejects("again")


def test_beat_for_an_unallocated_id_is_dropped_with_its_credit():
    trace = Trace(credits=True)
    trace.beat(20, 0b00101, 0, PAGE_A, block(10))
    trace.beat(21, 0b00101, 1, PAGE_A, block(11))
    trace.fetch(30, LINE_E, 1, 1)
    trace.miss(34, LINE_E, 1, 0b00100)
    model = trace.check()
    assert model.counts["dropped beats"] == 2


def test_fill_builds_the_physical_line_from_the_virtual_index():
    trace = Trace()
    vaddr = LINE_A | 0xFC0 & ~0x1C0
    trace.cached(20, vaddr, 1, 0, PAGE_A | 0xABC, 10)
    trace.snoop(50, 0, physical(PAGE_A, vaddr), 56, 1)
    trace.check()


def test_fill_evicts_its_synonym():
    trace = cached_a()
    synonym = LINE_A | 0x2000
    trace.cached(50, synonym, 2, 1, PAGE_A, 30)
    trace.fetch(80, LINE_A, 1, 0, block(10))
    trace.rejects("0x1000 ASID 0x1 accepted at cycle 80 answered hit")


def test_fill_of_a_full_set_may_evict_any_way():
    trace = Trace()
    for number, vaddr in enumerate((LINE_A, LINE_B, LINE_C, LINE_A | 0xC000)):
        trace.cached(20 + 40 * number, vaddr, 1, number & 1, PAGE_A + (number << 20), 10 * number)
    trace.cached(180, LINE_A | 0x10000, 1, 0, PAGE_E, 50)
    trace.fetch(220, LINE_B, 1, 1)
    trace.miss(223, LINE_B, 1, 1)
    trace.check()


def test_set_with_a_free_way_evicts_nothing():
    trace = Trace()
    for number, vaddr in enumerate((LINE_A, LINE_B, LINE_C)):
        trace.cached(20 + 40 * number, vaddr, 1, number & 1, PAGE_A + (number << 20), 10 * number)
    trace.cached(140, LINE_A | 0xC000, 1, 1, PAGE_E, 50)
    trace.fetch(180, LINE_B, 1, 1)
    trace.miss(183, LINE_B, 1, 0)
    trace.rejects("answered miss; allowed: hit")


def test_fill_write_may_hold_the_bank():
    trace = cached_a()
    trace.fetch(50, LINE_D, 1, 1)
    trace.miss(53, LINE_D, 1, 1)
    trace.fill(60, 1, PAGE_D, 40)
    trace.fetch(62, LINE_A, 1, 2)
    trace.check()


# FAULTS AND PARITY

@pytest.mark.parametrize("error, status", [(1, 4), (2, 5), (3, 5)])
def test_fill_error_answers_its_fault_on_every_hit(error, status):
    trace = Trace()
    trace.cached(20, LINE_A, 1, 0, PAGE_A, 10, error=error)
    trace.fetch(50, LINE_A, 1, status)
    trace.fetch(51, LINE_A | 0x20, 1, status)
    trace.check()
    trace.fetch(52, LINE_A, 1, 0, block(10))
    trace.rejects("answered hit")


def test_fault_line_is_removed_by_a_snoop_of_its_page():
    trace = Trace()
    trace.cached(20, LINE_A, 1, 0, 0, 10, error=1)
    trace.snoop(50, 0, physical(0, LINE_A), 56, 1)
    trace.fetch(60, LINE_A, 1, 1)
    trace.miss(63, LINE_A, 1, 1)
    trace.check()


def test_tag_injection_answers_hardware_error_once():
    trace = cached_a()
    trace.snoop(50, 4, physical(PAGE_A, LINE_A) | 0, 60, 2)
    trace.fetch(60, LINE_A, 1, 5)
    trace.fetch(71, LINE_A, 1, 1)
    trace.miss(74, LINE_A, 1, 1)
    trace.check()


def test_tag_injection_must_be_answered():
    trace = cached_a()
    trace.snoop(50, 4, physical(PAGE_A, LINE_A) | 0, 60, 2)
    trace.fetch(60, LINE_A, 1, 0, block(10))
    trace.rejects("answered hit; allowed: hardware error")


def test_tag_error_fails_lookups_of_other_lines_of_the_set():
    trace = cached_a()
    trace.cached(50, LINE_B, 1, 1, PAGE_B, 20)
    trace.snoop(80, 4, physical(PAGE_A, LINE_A), 90, 2)
    trace.fetch(90, LINE_B, 1, 0, block(20))
    trace.rejects("allowed: hardware error")


def test_tag_error_line_is_gone_after_its_error():
    trace = cached_a()
    trace.snoop(50, 4, physical(PAGE_A, LINE_A), 60, 2)
    trace.fetch(60, LINE_A, 1, 5)
    trace.fetch(71, LINE_A, 1, 5)
    trace.rejects("answered hardware error; allowed: miss")


def test_data_injection_fails_only_its_half():
    trace = cached_a()
    trace.snoop(50, 4, physical(PAGE_A, LINE_A) | 0x20 | 1, 60, 2)
    trace.fetch(60, LINE_A, 1, 0, block(10))
    trace.fetch(61, LINE_A | 0x20, 1, 5)
    trace.check()


def test_data_parity_line_is_gone_within_four_cycles():
    trace = cached_a()
    trace.snoop(50, 4, physical(PAGE_A, LINE_A) | 1, 60, 2)
    trace.fetch(60, LINE_A, 1, 5)
    trace.fetch(70, LINE_A, 1, 5)
    trace.check()
    trace.fetch(71, LINE_A | 0x20, 1, 0, block(11))
    trace.rejects("accepted at cycle 71 answered hit; allowed: miss")


def test_parity_invalidation_may_take_a_line_that_replaced_it():
    trace = cached_a()
    trace.fetch(48, LINE_B, 1, 1)
    trace.miss(52, LINE_B, 1, 1)
    trace.snoop(50, 4, physical(PAGE_A, LINE_A) | 1, 60, 2)
    trace.fetch(60, LINE_A, 1, 5)
    trace.fill(66, 1, PAGE_B, 20)
    trace.fetch(80, LINE_B, 1, 0, block(20))
    trace.fetch(90, LINE_B, 1, 1)
    trace.miss(94, LINE_B, 1, 1)
    trace.check()


def test_injection_into_an_uncached_line_fails():
    trace = Trace()
    trace.snoop(20, 4, physical(PAGE_A, LINE_A), 30, 2)
    trace.rejects("allowed: failed")


def test_injection_with_array_three_fails():
    trace = cached_a()
    trace.snoop(50, 4, physical(PAGE_A, LINE_A) | 3, 60, 2)
    trace.rejects("allowed: failed")


def test_injection_into_a_cached_line_is_done():
    trace = cached_a()
    trace.snoop(50, 4, physical(PAGE_A, LINE_A) | 1, 60, 3)
    trace.rejects("allowed: done")


@pytest.mark.parametrize("array, word", [(0, 0b10), (1, 0b01)])
def test_injection_with_its_check_disabled_fails(array, word):
    trace = cached_a()
    trace.snoop(50, 3, word, 56, 2)
    trace.snoop(57, 4, physical(PAGE_A, LINE_A) | array, 67, 3)
    trace.fetch(70, LINE_A, 1, 0, block(10))
    trace.check()


def test_disabled_tag_check_ignores_a_failing_tag():
    trace = cached_a()
    trace.snoop(50, 4, physical(PAGE_A, LINE_A), 60, 2)
    trace.snoop(61, 3, 0b10, 67, 2)
    trace.fetch(70, LINE_A, 1, 0, block(10))
    trace.check()


def test_reverse_injection_makes_the_next_snoop_remove_the_line():
    trace = cached_a()
    trace.snoop(50, 4, physical(PAGE_A, LINE_A) | 2, 60, 2)
    trace.fetch(61, LINE_A, 1, 0, block(10))
    trace.snoop(70, 0, physical(PAGE_A, LINE_A), 76, 1)
    trace.fetch(80, LINE_A, 1, 1)
    trace.miss(83, LINE_A, 1, 1)
    trace.check()


def test_failing_reverse_entry_matches_a_snoop_of_its_set():
    trace = cached_a()
    trace.snoop(50, 4, physical(PAGE_A, LINE_A) | 2, 60, 2)
    trace.snoop(70, 0, physical(PAGE_A ^ 0x100000000, LINE_A), 76, 0)
    trace.rejects("allowed: hit")


def test_failing_reverse_entry_may_be_taken_by_a_fill_of_its_set():
    trace = cached_a()
    trace.snoop(50, 4, physical(PAGE_A, LINE_A) | 2, 60, 2)
    trace.cached(60, LINE_A | 0x10000, 1, 1, PAGE_A ^ 0x100000000, 20)
    trace.fetch(90, LINE_A, 1, 1)
    trace.miss(93, LINE_A, 1, 0)
    trace.check()


def test_injection_into_a_failing_reverse_entry_fails_and_removes_the_line():
    trace = cached_a()
    trace.snoop(50, 4, physical(PAGE_A, LINE_A) | 2, 60, 2)
    trace.snoop(70, 4, physical(PAGE_A, LINE_A) | 1, 80, 3)
    trace.fetch(80, LINE_A, 1, 1)
    trace.miss(83, LINE_A, 1, 1)
    trace.check()


# SNOOPS

def test_invalidate_of_a_cached_line_hits_at_edge_six():
    trace = cached_a()
    trace.snoop(50, 0, physical(PAGE_A, LINE_A), 56, 1)
    trace.fetch(56, LINE_A, 1, 1)
    trace.miss(60, LINE_A, 1, 1)
    trace.check()


def test_stale_hit_after_an_acknowledged_invalidate_is_rejected():
    trace = cached_a()
    trace.snoop(50, 0, physical(PAGE_A, LINE_A), 56, 1)
    trace.fetch(56, LINE_A, 1, 0, block(10))
    trace.rejects("answered hit")


def test_hit_during_an_invalidate_is_allowed():
    trace = cached_a()
    trace.snoop(50, 0, physical(PAGE_A, LINE_A), 56, 1)
    trace.fetch(52, LINE_A, 1, 0, block(10))
    trace.check()


@pytest.mark.parametrize("status, allowed", [(0, "hit"), (2, "hit")])
def test_invalidate_status_of_a_cached_line(status, allowed):
    trace = cached_a()
    trace.snoop(50, 0, physical(PAGE_A, LINE_A), 56, status)
    trace.rejects(f"allowed: {allowed}")


def test_invalidate_status_of_an_uncached_line():
    trace = Trace()
    trace.snoop(20, 0, physical(PAGE_A, LINE_A), 26, 1)
    trace.rejects("allowed: miss")


@pytest.mark.parametrize("ack, pattern", [(25, "least is 6"), (27, "not acknowledged at edge 6")])
def test_uncontended_invalidate_latency(ack, pattern):
    trace = Trace()
    trace.snoop(20, 0, physical(PAGE_A, LINE_A), ack, 0)
    trace.rejects(pattern)


def test_invalidate_behind_another_packet_may_wait():
    trace = Trace()
    trace.snoop(20, 1, 5, 50, 2)
    trace.snoop(21, 0, physical(PAGE_A, LINE_A), 51, 0)
    trace.check()


def test_acknowledges_leave_in_packet_order():
    trace = cached_a()
    trace.snoop(50, 1, 9, 80, 2)
    trace.snoop(51, 0, physical(PAGE_A, LINE_A), 57, 1)
    trace.rejects("matched to packets in order")


def test_acknowledge_without_a_packet_is_rejected():
    trace = Trace()
    trace.add(20, "ACK", 0)
    trace.rejects("no snoop packet outstanding")


def test_missing_acknowledge_of_an_idle_invalidate_is_rejected():
    trace = Trace()
    trace.snoop(20, 0, physical(PAGE_A, LINE_A))
    trace.fetch(40, LINE_A, 1, 1)
    trace.miss(43, LINE_A, 1, 0)
    trace.rejects("not acknowledged at edge 6")


@pytest.mark.parametrize("op", [5, 6, 7])
def test_reserved_operation_fails_without_effect(op):
    trace = cached_a()
    trace.snoop(50, op, physical(PAGE_A, LINE_A), 60, 3)
    trace.fetch(61, LINE_A, 1, 0, block(10))
    trace.check()
    trace.snoop(70, op, 0, 80, 2)
    trace.rejects("allowed: failed")


def test_configuration_write_answers_done():
    trace = Trace()
    trace.snoop(20, 3, 3, 30, 3)
    trace.rejects("allowed: done")


def test_configuration_reserved_bits_are_written_as_zero():
    trace = Trace()
    trace.snoop(20, 3, 7, 30, 2)
    trace.rejects("reserved bits")


# SWEEP

def test_sweep_clears_the_non_global_lines_of_its_asid():
    trace = cached_a()
    trace.cached(50, LINE_B, 1, 1, PAGE_B, 20, global_page=1)
    trace.cached(80, LINE_D, 2, 0, PAGE_D, 30)
    trace.snoop(110, 1, 1, 140, 2)
    trace.fetch(140, LINE_B, 1, 0, block(20))
    trace.fetch(141, LINE_D, 2, 0, block(30))
    trace.fetch(142, LINE_A, 1, 1)
    trace.miss(146, LINE_A, 1, 1)
    trace.check()


def test_hit_after_a_sweep_of_its_asid_is_rejected():
    trace = cached_a()
    trace.snoop(50, 1, 1, 80, 2)
    trace.fetch(80, LINE_A, 1, 0, block(10))
    trace.rejects("answered hit")


def test_sweep_latency_limit():
    trace = Trace()
    trace.snoop(20, 1, 1, 61, 2)
    trace.rejects("within 40 cycles")


def test_sweep_behind_another_packet_may_take_longer():
    trace = Trace()
    trace.snoop(20, 2, 0, 50, 2)
    trace.snoop(21, 1, 1, 80, 2)
    trace.check()


def test_sweep_status_is_done():
    trace = Trace()
    trace.snoop(20, 1, 1, 50, 1)
    trace.rejects("allowed: done")


def test_sweep_marks_an_outstanding_non_global_fill():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.snoop(30, 1, 1, 60, 2)
    trace.fill(70, 0, PAGE_A, 10)
    trace.fetch(80, LINE_A, 1, 0, block(10))
    trace.rejects("answered hit")


def test_sweep_marked_global_fill_is_written():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.snoop(30, 1, 1, 60, 2)
    trace.fill(70, 0, PAGE_A, 10, global_page=1)
    trace.fetch(80, LINE_A, 1, 0, block(10))
    trace.check()


def synonym_fill_with_a_packet(op, addr, ack, ahead=False):
    # The last beat of the synonym's fill comes in the cycle in which the packet is accepted.
    trace = cached_a()
    if ahead:
        trace.snoop(60, 0, physical(PAGE_E, LINE_E), 66, 0)
    trace.fetch(50, LINE_A | 0x2000, 2, 1)
    trace.miss(53, LINE_A | 0x2000, 2, 1)
    trace.beat(60, 1, 0, PAGE_A, block(30))
    trace.beat(61, 1, 1, PAGE_A, block(31))
    trace.snoop(61, op, addr, ack, 2)
    return trace


def test_fill_completed_with_a_sweep_of_its_asid_may_leave_its_synonym():
    trace = synonym_fill_with_a_packet(1, 2, 98)
    trace.fetch(100, LINE_D, 2, 1)
    trace.miss(103, LINE_D, 2, 1)
    trace.fetch(110, LINE_A, 1, 0, block(10))
    trace.check()


@pytest.mark.parametrize("op, addr, ack", [(1, 2, 98), (2, 0, 66)])
def test_fill_completed_with_a_marking_packet_never_hits(op, addr, ack):
    trace = synonym_fill_with_a_packet(op, addr, ack)
    trace.fetch(62, LINE_A | 0x2000, 2, 0, block(30))
    trace.rejects("accepted at cycle 62 answered hit")


def test_fill_completed_with_a_sweep_behind_another_packet_may_hit():
    trace = synonym_fill_with_a_packet(1, 2, 105, ahead=True)
    trace.fetch(70, LINE_A | 0x2000, 2, 0, block(30))
    trace.check()


def test_fill_completed_with_a_global_sweep_mark_is_written():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.fill(30, 0, PAGE_A, 10, global_page=1)
    trace.snoop(31, 1, 1, 68, 2)
    trace.fetch(70, LINE_A, 1, 0, block(10))
    trace.check()


def test_fill_completed_during_a_sweep_of_its_asid_never_hits():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.snoop(30, 1, 1, 67, 2)
    trace.fill(40, 0, PAGE_A, 10)
    trace.fetch(50, LINE_A, 1, 0, block(10))
    trace.rejects("answered hit")


def test_only_entry_with_a_mark_answers_retry():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.snoop(30, 1, 1, 60, 2)
    trace.fetch(61, LINE_A, 1, 2)
    trace.check()
    trace.lines = [line for line in trace.lines if line[0] != 68]
    trace.add(68, "FRSP", 1, 0)
    trace.rejects("answered miss; allowed: retry")


def test_lookup_during_a_sweep_may_retry():
    trace = cached_a()
    trace.snoop(50, 1, 3, 80, 2)
    trace.fetch(60, LINE_A, 1, 2)
    trace.fetch(81, LINE_A, 1, 2)
    trace.rejects("accepted at cycle 81 answered retry")


def test_sweep_clears_lines_with_a_failing_tag():
    trace = cached_a()
    trace.snoop(50, 4, physical(PAGE_A, LINE_A), 60, 2)
    trace.snoop(61, 1, 9, 90, 2)
    trace.fetch(90, LINE_A, 1, 1)
    trace.miss(94, LINE_A, 1, 1)
    trace.check()


# INVALIDATE ALL

def test_invalidate_all_clears_every_line():
    trace = cached_a()
    trace.cached(50, LINE_E, 1, 0b00100, PAGE_E, 20, global_page=1)
    trace.snoop(80, 2, 0, 90, 2)
    trace.fetch(90, LINE_E, 1, 0, block(20))
    trace.rejects("answered hit")


def test_invalidate_all_drops_a_buffered_fill():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.fill(30, 0, PAGE_A, 10)
    trace.snoop(32, 2, 0, 40, 2)
    trace.fetch(41, LINE_A, 1, 0, block(10))
    trace.rejects("answered hit")


def test_invalidate_all_drops_an_outstanding_fill():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.snoop(30, 2, 0, 40, 2)
    trace.fill(50, 0, PAGE_A, 10)
    trace.fetch(60, LINE_A, 1, 2)
    trace.fetch(70, LINE_A, 1, 0, block(10))
    trace.rejects("accepted at cycle 70 answered hit")


# ORDERING

def test_fill_before_the_snoop_is_waited_for():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.beat(30, 0, 0, PAGE_A, block(10))
    trace.snoop(30, 0, physical(PAGE_A, LINE_A), 45, 1)
    trace.beat(40, 0, 1, PAGE_A, block(11))
    trace.fetch(45, LINE_A, 1, 1)
    trace.miss(49, LINE_A, 1, 0)
    trace.check()


def test_snoop_acknowledged_before_a_waited_fill_is_rejected():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.beat(30, 0, 0, PAGE_A, block(10))
    trace.snoop(30, 0, physical(PAGE_A, LINE_A), 36, 0)
    trace.beat(40, 0, 1, PAGE_A, block(11))
    trace.rejects("before the fill of id 0x0")


def test_hit_after_a_snoop_that_waited_for_its_fill_is_rejected():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.fill(30, 0, PAGE_A, 10)
    trace.snoop(31, 0, physical(PAGE_A, LINE_A), 45, 1)
    trace.fetch(45, LINE_A, 1, 0, block(10))
    trace.rejects("answered hit")


def test_fill_after_the_snoop_is_written():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.snoop(30, 0, physical(PAGE_A, LINE_A), 36, 0)
    trace.fill(31, 0, PAGE_A, 10)
    trace.fetch(45, LINE_A, 1, 0, block(10))
    trace.check()


def test_synonym_fills_of_one_bank_are_both_waited_for():
    trace = Trace()
    synonym = LINE_A | 0x2000
    trace.fetch(20, LINE_A, 1, 1)
    trace.fetch(21, synonym, 2, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.miss(25, synonym, 2, 1)
    trace.fill(30, 0, PAGE_A, 10)
    trace.beat(32, 1, 0, PAGE_A, block(30))
    trace.snoop(33, 0, physical(PAGE_A, LINE_A), 40, 1)
    trace.beat(41, 1, 1, PAGE_A, block(31))
    trace.rejects("before the fill of id 0x1")


def test_injection_holds_its_bank():
    trace = cached_a()
    trace.snoop(50, 4, physical(PAGE_A, LINE_A) | 0x20 | 1, 60, 2)
    trace.fetch(55, LINE_A, 1, 2)
    trace.fetch(56, LINE_E, 1, 1)
    trace.miss(60, LINE_E, 1, 0b00100)
    trace.check()


# CREDITS

def test_credits_after_reset():
    trace = Trace(credits=True)
    trace.cached(20, LINE_A, 1, 0, PAGE_A, 10)
    trace.snoop(50, 0, physical(PAGE_A, LINE_A), 56, 1)
    trace.check()


def test_fifth_credit_after_reset_is_rejected():
    trace = Trace(credits=True)
    trace.add(10, "CREDIT", "F")
    trace.rejects("answers no beat")


def test_snoop_credit_beyond_four_is_rejected():
    trace = Trace(credits=True)
    trace.add(10, "CREDIT", "S")
    trace.rejects("more than 4 outstanding")


def test_missing_initial_credits_are_rejected():
    trace = Trace()
    for cycle in range(6, 9):
        trace.add(cycle, "CREDIT", "F")
        trace.add(cycle, "CREDIT", "S")
    trace.add(30, "FREQ", LINE_A, 1)
    trace.rejects("3 fill and 3 snoop credits")


def test_fill_credit_returns_two_cycles_after_its_beat():
    trace = Trace(credits=True)
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.add(30, "FILL", 0, 0, PAGE_A, 0, 0, block(10))
    trace.add(33, "CREDIT", "F")
    trace.rejects("no fill credit at cycle 32")


def test_beat_without_a_credit_is_rejected():
    trace = Trace()
    trace.add(6, "CREDIT", "F")
    trace.add(10, "FILL", 0b00101, 0, PAGE_A, 0, 0, block(10))
    trace.add(11, "FILL", 0b00101, 1, PAGE_A, 0, 0, block(11))
    trace.rejects("without a fill credit")


def test_snoop_without_a_credit_is_rejected():
    trace = Trace(credits=True)
    for cycle in range(20, 25):
        trace.add(cycle, "SNOOP", 3, 3)
    trace.rejects("without a snoop credit")


# RESET

def test_reset_may_be_traced_as_the_level_of_rst_n():
    trace = cached_a()
    trace.lines = [line for line in trace.lines if " RESET " not in line[1]]
    trace.add(0, "RESET", 0)
    trace.add(4, "RESET", 1)
    trace.add(60, "RESET", 0)
    trace.add(66, "RESET", 1)
    trace.fetch(70, LINE_A, 1, 0, block(10))
    trace.rejects("answered hit")


def test_reset_lasts_four_cycles():
    trace = Trace()
    trace.add(30, "RESET", 1)
    trace.add(33, "RESET", 0)
    trace.rejects("must run 4 cycles")


def test_transfer_during_reset_is_rejected():
    trace = Trace()
    trace.add(2, "FREQ", LINE_A, 1)
    trace.rejects("during reset")


def test_reset_discards_responses_and_lines():
    trace = cached_a()
    trace.add(50, "FREQ", LINE_A, 1)
    trace.add(52, "RESET", 1)
    trace.add(58, "RESET", 0)
    trace.fetch(70, LINE_A, 1, 1)
    trace.miss(74, LINE_A, 1, 0)
    trace.check()


def test_response_of_a_request_before_reset_is_rejected():
    trace = cached_a()
    trace.add(50, "FREQ", LINE_A, 1)
    trace.add(52, "RESET", 1)
    trace.add(56, "RESET", 0)
    trace.add(57, "FRSP", 0, block(10))
    trace.rejects("no request outstanding")


def test_hit_after_reset_is_rejected():
    trace = cached_a()
    trace.add(50, "RESET", 1)
    trace.add(56, "RESET", 0)
    trace.fetch(70, LINE_A, 1, 0, block(10))
    trace.rejects("answered hit")


def test_ids_start_afresh_after_reset():
    trace = Trace()
    trace.fetch(20, LINE_A, 1, 1)
    trace.miss(24, LINE_A, 1, 0)
    trace.add(30, "RESET", 1)
    trace.add(36, "RESET", 0)
    trace.fetch(40, LINE_D, 1, 1)
    trace.miss(44, LINE_D, 1, 0)
    trace.beat(50, 0, 1, PAGE_D, block(41))
    trace.beat(51, 0, 0, PAGE_D, block(40))
    trace.fetch(60, LINE_D, 1, 0, block(40))
    trace.check()


def test_configuration_returns_to_its_reset_value():
    trace = cached_a()
    trace.snoop(50, 3, 0, 56, 2)
    trace.add(60, "RESET", 1)
    trace.add(66, "RESET", 0)
    trace.cached(70, LINE_A, 1, 0, PAGE_A, 10)
    trace.snoop(100, 4, physical(PAGE_A, LINE_A), 110, 2)
    trace.check()


# TRACE FORMAT

@pytest.mark.parametrize("line, pattern", [
    ("TRACE 20 FREQ 1000", "takes 2 fields"),
    ("TRACE 20 FETCH 1000 1", "unknown kind"),
    ("TRACE x20 FREQ 1000 1", "not a decimal"),
    ("TRACE 20 FREQ 10g0 1", "not a hexadecimal"),
    ("TRACE 20 FREQ 10x0 1", "unknown"),
    ("TRACE 20 FREQ 1000 1ffff", "wider than 16 bits"),
    ("TRACE 20 CREDIT X", "not F or S"),
    ("TRACE 20", "without a cycle and kind"),
])
def test_unparsed_trace_line_is_an_error(line, pattern):
    with pytest.raises(Violation, match=pattern):
        check_trace.check(["TRACE 0 RESET 1", "TRACE 4 RESET 0", line])


def test_other_lines_are_ignored():
    trace = Trace()
    lines = ["# run 3", "VCD info: dumpfile", ""] + trace.text().splitlines()
    check_trace.check(lines)


def test_empty_trace_is_an_error():
    with pytest.raises(Violation, match="no TRACE lines"):
        check_trace.check(["nothing here"])


def test_cycles_never_go_back():
    with pytest.raises(Violation, match="comes after"):
        check_trace.check(["TRACE 0 RESET 1", "TRACE 4 RESET 0", "TRACE 3 ACK 0"])


def test_one_transfer_per_port_and_cycle():
    trace = Trace()
    trace.add(20, "FREQ", LINE_A, 1)
    trace.add(20, "FREQ", LINE_D, 1)
    trace.rejects("a port carries one a cycle")


def test_print_order_within_a_cycle_does_not_matter():
    trace = cached_a()
    trace.snoop(50, 0, physical(PAGE_A, LINE_A), 56, 1)
    trace.fetch(49, LINE_A, 1, 0, block(10))
    trace.add(56, "FREQ", LINE_D, 1)
    trace.add(63, "FRSP", 1, 0)
    trace.miss(60, LINE_D, 1, 1)
    forward = trace.text().splitlines()
    check_trace.check(forward)
    backward = sorted(reversed(forward), key=lambda line: int(line.split()[1]))
    assert backward != forward
    check_trace.check(backward)


# CASES

def case_files(prefix):
    return sorted(CASES.glob(f"{prefix}_*.trace"))


def run_checker(path):
    return subprocess.run([sys.executable, str(CHECKER), str(path)], capture_output=True, text=True)


def test_cases_exist():
    assert case_files("good") and case_files("bad")


@pytest.mark.parametrize("path", case_files("good"), ids=lambda path: path.stem)
def test_good_case_passes(path):
    result = run_checker(path)
    assert result.returncode == 0, result.stderr
    assert "PASS" in result.stdout


@pytest.mark.parametrize("path", case_files("bad"), ids=lambda path: path.stem)
def test_bad_case_fails(path):
    result = run_checker(path)
    assert result.returncode == 1
    expected = [line.split(":", 1)[1].strip() for line in path.read_text().splitlines() if line.startswith("# expect:")]
    assert expected and expected[0] in result.stderr, result.stderr


def test_checker_reads_standard_input():
    text = (CASES / "good_miss_fill_hit.trace").read_text()
    result = subprocess.run([sys.executable, str(CHECKER)], input=text, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


# SIMPLE CACHE
# A cycle model with one fixed timing (lookup at edge 3, fill write over three cycles after
# the last beat, one snoop packet in service at a time). Its traces must pass the checker, and
# each of its mutations must be caught on some seed.

VIRTUAL_PAGES = (0x01, 0x05, 0x09, 0x0D, 0x41, 0x42, 0x81)
GLOBAL_PAGES = (0x42,)
ASIDS = (1, 2)


@dataclass(eq=False)
class SimLine:
    vline: int
    asid: int
    global_page: bool
    code: int
    pline: int
    data: tuple
    tag_error: bool = False
    data_error: list = field(default_factory=lambda: [False, False])
    reverse_error: bool = False


@dataclass(eq=False)
class SimEntry:
    ident: int
    vline: int
    asid: int
    beats: dict = field(default_factory=dict)
    paddr: int = 0
    global_page: int = 0
    error: int = 0
    first_beat: int | None = None
    ready: int = 0
    sweep_mark: bool = False
    drop_mark: bool = False

    @property
    def pline(self):
        return physical_line(self.paddr, self.vline)


class SimpleCache:
    def __init__(self, seed, fill_entries=2, mutation=None, snoop_rate=0.04, write_delay=0, miss_ready=0.7):
        self.random = random.Random(seed)
        self.snoop_rate = snoop_rate
        self.write_delay = write_delay
        self.miss_ready = miss_ready
        self.fill_entries = fill_entries
        self.mutation = mutation
        self.output = []
        self.memory = Counter()
        pages = list(range(0x101, 0x200, 4))
        self.random.shuffle(pages)
        self.mapping = {}
        for vpage in VIRTUAL_PAGES:
            for asid in ASIDS:
                key = (vpage, 0 if vpage in GLOBAL_PAGES else asid)
                if key not in self.mapping:
                    self.mapping[key] = pages.pop() << 12
        self.mapping[(0x09, 2)] = self.mapping[(0x01, 1)]
        self.errors = {(0x0D, 2): 1, (0x81, 1): 2}
        self.power_on()

    def emit(self, cycle, kind, *fields):
        words = [format(value, "x") if isinstance(value, int) else value for value in fields]
        self.output.append(" ".join(["TRACE", str(cycle), kind] + words))

    def power_on(self):
        self.sets = defaultdict(lambda: [None] * 4)
        self.reverse = defaultdict(lambda: [None] * 4)
        self.entries = {}
        self.tag_check = True
        self.data_check = True
        self.lookups = defaultdict(list)
        self.responses = {}
        self.requests = deque()
        self.ready_writes = defaultdict(deque)
        self.writing = {}
        self.queue = deque()
        self.current = None
        self.acks = {}
        self.credit_out = defaultdict(list)
        self.held = {"F": 0, "S": 0}
        self.beats = []
        self.scan_until = -1
        self.holds = {}
        self.clears = defaultdict(list)
        self.running_from = None
        self.recent = []

    # ADDRESSES

    def page_of(self, vline, asid):
        vpage = vline >> 6
        if vpage in GLOBAL_PAGES:
            return self.mapping[(vpage, 0)], 1, 0
        return self.mapping[(vpage, asid)], 0, self.errors.get((vpage, asid), 0)

    def random_vaddr(self):
        return self.random.choice(VIRTUAL_PAGES) << 12 | self.random.randrange(8) << 6 | self.random.randrange(2) << 5

    # ARRAYS

    def find(self, key, predicate):
        return [(way, line) for way, line in enumerate(self.sets[key]) if line is not None and predicate(line)]

    def invalidate(self, line):
        bank = line.vline & 7
        for slots in (self.sets[(bank, line.vline >> 3 & 0x1F)], self.reverse[(bank, line.pline >> 3 & 0x1F)]):
            for way, other in enumerate(slots):
                if other is line:
                    slots[way] = None

    def reverse_lines(self, pline):
        return [line for line in self.reverse[(pline & 7, pline >> 3 & 0x1F)] if line is not None]

    def all_lines(self):
        return [line for ways in self.sets.values() for line in ways if line is not None]

    # CYCLE

    def run(self, cycles, reset_at=None):
        self.emit(0, "RESET", 1)
        self.emit(4, "RESET", 0)
        self.running_from = 4
        for cycle in range(6, 10):
            self.credit_out[cycle] += ["F", "S"]
        for cycle in range(5, cycles):
            if cycle == reset_at:
                self.emit(cycle, "RESET", 1)
                self.power_on()
                self.emit(cycle + 5, "RESET", 0)
                self.running_from = cycle + 5
                for later in range(cycle + 7, cycle + 11):
                    self.credit_out[later] += ["F", "S"]
                continue
            if self.running_from is not None and cycle <= self.running_from:
                continue
            self.tick(cycle)
            for channel in self.credit_out.pop(cycle, []):
                self.held[channel] += 1
        return self.output

    def tick(self, cycle):
        self.outputs(cycle)
        for key, way, victim in self.clears.pop(cycle, []):
            if self.mutation != "parity_kept" and self.sets[key][way] is victim:
                self.invalidate(victim)
        for bank in range(8):
            self.fill_write(bank, cycle)
        self.serve_snoop(cycle)
        for accepted, addr, asid in self.lookups.pop(cycle, []):
            self.responses[accepted + 7] = self.lookup(cycle, addr, asid)
        self.inputs(cycle)

    def outputs(self, cycle):
        if cycle in self.responses:
            status, data = self.responses.pop(cycle)
            self.emit(cycle, "FRSP", status, data)
        if cycle in self.acks:
            self.emit(cycle, "ACK", self.acks.pop(cycle))
            self.current = None
        for channel in self.credit_out[cycle]:
            self.emit(cycle, "CREDIT", channel)
        if self.requests and self.random.random() < self.miss_ready:
            entry = self.requests.popleft()
            self.emit(cycle, "MISS", entry.vline, entry.asid, entry.ident)
            paddr, global_page, error = self.page_of(entry.vline, entry.asid)
            pline = physical_line(paddr, entry.vline)
            data = [block(self.memory[pline] * 2 + pline), block(self.memory[pline] * 2 + pline + 1)]
            first = cycle + self.random.randrange(3, 10)
            second = first + self.random.randrange(1, 4)
            order = [0, 1] if self.random.random() < 0.5 else [1, 0]
            for due, beat in zip((first, second), order):
                self.beats.append([due, entry.ident, beat, paddr, global_page, error, data[beat]])
            self.beats.sort(key=lambda item: item[0])

    def inputs(self, cycle):
        if self.beats and self.beats[0][0] <= cycle and self.held["F"]:
            _, ident, beat, paddr, global_page, error, data = self.beats.pop(0)
            self.held["F"] -= 1
            self.emit(cycle, "FILL", ident, beat, paddr, global_page, error, data)
            self.credit_out[cycle + 2].append("F")
            self.take_beat(cycle, ident, beat, paddr, global_page, error, data)
        if self.held["S"] and self.random.random() < self.snoop_rate:
            self.held["S"] -= 1
            op, addr = self.random_packet()
            self.emit(cycle, "SNOOP", op, addr)
            self.queue.append((cycle, op, addr))
        if cycle >= self.running_from + 8 and self.random.random() < 0.7:
            if self.recent and self.random.random() < 0.6:
                addr, asid = self.random.choice(self.recent)
            else:
                addr = self.random_vaddr()
                asid = self.random.choice(ASIDS)
                self.recent = (self.recent + [(addr, asid)])[-6:]
            self.emit(cycle, "FREQ", addr, asid)
            self.lookups[cycle + 3].append((cycle, addr, asid))

    def random_packet(self):
        choice = self.random.random()
        vaddr = self.random_vaddr()
        asid = self.random.choice(ASIDS)
        paddr, _, _ = self.page_of(vaddr >> 6, asid)
        pline = physical_line(paddr, vaddr >> 6)
        cached = self.all_lines()
        if self.entries and self.random.random() < 0.3:
            entry = self.random.choice(list(self.entries.values()))
            paddr, _, _ = self.page_of(entry.vline, entry.asid)
            pline = physical_line(paddr, entry.vline)
        elif cached and self.random.random() < 0.6:
            pline = self.random.choice(cached).pline
        if choice < 0.5:
            return 0, pline << 6
        if choice < 0.6:
            return 1, self.random.choice(ASIDS)
        if choice < 0.65:
            return 2, 0
        if choice < 0.72:
            return 3, self.random.choice((3, 3, 3, 3, 3, 3, 1, 2))
        if choice < 0.97:
            return 4, pline << 6 | self.random.randrange(2) << 5 | self.random.choice((0, 1, 1, 2, 2, 3))
        return 5, 0

    # FETCH

    def lookup(self, cycle, addr, asid):
        vline = addr >> 6
        bank = vline & 7
        key = (bank, vline >> 3 & 0x1F)
        half = addr >> 5 & 1
        if bank in self.writing or cycle <= self.scan_until or self.holds.get(bank, -1) >= cycle:
            return 2, 0
        if self.tag_check:
            failing = self.find(key, lambda line: line.tag_error)
            if failing:
                for _, line in failing:
                    self.invalidate(line)
                return 5, 0
        hits = self.find(key, lambda line: line.vline == vline and (line.asid == asid or line.global_page))
        if hits:
            way, line = hits[0]
            if line.code:
                return (4 if line.code == 1 else 5), 0
            if self.data_check and line.data_error[half]:
                self.clears[cycle + 6].append((key, way, line))
                return 5, 0
            return 0, line.data[half]
        owned = [entry for entry in self.entries.values() if (entry.vline, entry.asid) == (vline, asid)]
        if owned:
            marked = all(entry.sweep_mark or entry.drop_mark for entry in owned)
            return (2, 0) if marked else (1, 0)
        free = [index for index in range(self.fill_entries) if (bank << 2 | index) not in self.entries]
        if not free:
            return 2, 0
        entry = SimEntry(bank << 2 | free[0], vline, asid)
        self.entries[entry.ident] = entry
        self.requests.append(entry)
        return 1, 0

    # FILL

    def take_beat(self, cycle, ident, beat, paddr, global_page, error, data):
        entry = self.entries.get(ident)
        if entry is None:
            return
        entry.beats[beat] = data
        if entry.first_beat is None:
            entry.first_beat = cycle
            entry.paddr, entry.global_page, entry.error = paddr, global_page, error
        if len(entry.beats) == 2:
            entry.ready = cycle + self.random.randrange(self.write_delay + 1)
            self.ready_writes[ident >> 2].append(entry)

    def fill_write(self, bank, cycle):
        if bank in self.writing:
            entry, start, plan = self.writing[bank]
            if cycle == start + 1:
                self.writing[bank] = (entry, start, self.evict(entry))
            elif cycle == start + 2:
                self.finish_write(entry, plan)
                del self.writing[bank]
            return
        if self.ready_writes[bank] and cycle > self.scan_until and cycle > self.ready_writes[bank][0].ready:
            self.writing[bank] = (self.ready_writes[bank].popleft(), cycle, None)

    def evict(self, entry):
        bank = entry.vline & 7
        key = (bank, entry.vline >> 3 & 0x1F)
        pline = entry.pline
        reverse_key = (bank, pline >> 3 & 0x1F)
        if self.mutation != "synonym_kept":
            for line in self.reverse_lines(pline):
                if line.pline == pline or line.reverse_error:
                    self.invalidate(line)
        slots = self.reverse[reverse_key]
        if None not in slots:
            self.invalidate(slots[self.random.randrange(4)])
        ways = self.sets[key]
        if None not in ways:
            self.invalidate(ways[self.random.randrange(4)])
        return ways.index(None), slots.index(None)

    def finish_write(self, entry, plan):
        del self.entries[entry.ident]
        if entry.drop_mark or (entry.sweep_mark and not entry.global_page):
            return
        way, slot = plan
        bank = entry.vline & 7
        code = {0: 0, 1: 1}.get(entry.error, 2)
        line = SimLine(entry.vline, entry.asid, bool(entry.global_page), code, entry.pline,
                       (entry.beats[0], entry.beats[1]))
        self.sets[(bank, entry.vline >> 3 & 0x1F)][way] = line
        self.reverse[(bank, entry.pline >> 3 & 0x1F)][slot] = line

    # SNOOP

    def serve_snoop(self, cycle):
        if self.current is None:
            if not self.queue or self.queue[0][0] >= cycle:
                return
            accepted, op, addr = self.queue.popleft()
            returned = cycle + 1
            while "S" in self.credit_out[returned]:
                returned += 1
            self.credit_out[returned].append("S")
            self.current = {"accepted": accepted, "op": op, "addr": addr, "done": False}
            if op != 0:
                self.start_packet(cycle)
            return
        packet = self.current
        if packet["op"] != 0 or packet["done"]:
            return
        pline = packet["addr"] >> 6
        waiting = [entry for entry in self.entries.values()
                   if entry.first_beat is not None and entry.first_beat <= packet["accepted"] and entry.pline == pline]
        if waiting and self.mutation != "no_wait":
            return
        if cycle < packet["accepted"] + 4:
            return
        matches = [line for line in self.reverse_lines(pline) if line.pline == pline or line.reverse_error]
        if self.mutation != "stale_snoop":
            for line in matches:
                self.invalidate(line)
        self.memory[pline] += 1
        packet["done"] = True
        self.acks[cycle + 2] = 1 if matches else 0

    def start_packet(self, cycle):
        packet = self.current
        op = packet["op"]
        addr = packet["addr"]
        packet["done"] = True
        if op == 1:
            self.scan_until = cycle + 32
            for entry in self.entries.values():
                if entry.asid == addr & 0xFFFF and self.mutation != "sweep_unmarked":
                    entry.sweep_mark = True
            for line in self.all_lines():
                if (line.asid == addr & 0xFFFF and not line.global_page) or (self.tag_check and line.tag_error):
                    self.invalidate(line)
            self.acks[cycle + 33] = 2
        elif op == 2:
            for line in self.all_lines():
                self.invalidate(line)
            for entry in self.entries.values():
                entry.drop_mark = self.mutation != "not_dropped"
            self.acks[cycle + 3] = 2
        elif op == 3:
            self.tag_check = bool(addr & 1)
            self.data_check = bool(addr & 2)
            self.acks[cycle + 3] = 2
        elif op == 4:
            self.acks[cycle + 4] = self.inject(cycle, addr)
        else:
            self.acks[cycle + 2] = 3

    def inject(self, cycle, addr):
        pline = addr >> 6
        array = addr & 3
        if array == 3:
            return 3
        self.holds[pline & 7] = cycle + 4
        status = 3
        for line in self.reverse_lines(pline):
            if line.reverse_error:
                self.invalidate(line)
            elif line.pline == pline:
                if array == 0 and self.tag_check:
                    line.tag_error = not line.tag_error
                    status = 2
                elif array == 1 and self.data_check:
                    line.data_error[addr >> 5 & 1] = not line.data_error[addr >> 5 & 1]
                    status = 2
                elif array == 2:
                    line.reverse_error = True
                    status = 2
        return status


def simple_trace(seed, fill_entries=2, mutation=None, cycles=1500, **settings):
    cache = SimpleCache(seed, fill_entries, mutation, **settings)
    reset_at = 700 + seed % 300 if seed % 3 == 0 else None
    return cache.run(cycles, reset_at)


@pytest.mark.parametrize("fill_entries, settings", [
    (1, {}),
    (2, {}),
    (3, {}),
    (2, {"write_delay": 12, "snoop_rate": 0.1}),
    (1, {"write_delay": 30, "miss_ready": 0.1, "snoop_rate": 0.05}),
    (3, {"write_delay": 5, "miss_ready": 0.3, "snoop_rate": 0.3}),
])
def test_traces_of_a_simple_cache_pass(fill_entries, settings):
    for seed in range(8):
        lines = simple_trace(seed, fill_entries, **settings)
        try:
            check_trace.check(lines, fill_entries)
        except Violation as violation:
            pytest.fail(f"seed {seed}: {violation}")


@pytest.mark.parametrize("mutation", [
    "stale_snoop", "no_wait", "sweep_unmarked", "not_dropped", "parity_kept", "synonym_kept"])
def test_mutations_of_the_simple_cache_are_caught(mutation):
    for seed in range(40):
        try:
            check_trace.check(simple_trace(seed, mutation=mutation))
        except Violation:
            return
    pytest.fail(f"no seed caught {mutation}")
