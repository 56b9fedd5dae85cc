import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from run_cases import Checker, judge, load_cases  # noqa: E402
from shaper_model import Contract, Shaper, ceil_slots, signed  # noqa: E402

CASES = load_cases()


@pytest.mark.parametrize("case", CASES, ids=[case["name"] for case in CASES])
def test_case(case):
    passed, line = judge(case)
    assert passed, line


def test_cases_present():
    names = {case["name"] for case in CASES}
    assert {"workload", "peak", "parked", "wrap", "stall", "uplink", "corner"} <= names
    assert any(case.get("expect", {}).get("fail") for case in CASES)


def test_time_arithmetic():
    assert signed(0xFFFFFF) == -1
    assert signed(0x7FFFFF) == 0x7FFFFF
    assert signed(0x800000) == -0x800000
    assert ceil_slots(1) == 1
    assert ceil_slots(-255) == 0
    assert ceil_slots(512) == 2


def test_clear_values():
    shaper = Shaper()
    assert shaper.tat_s[0] == 0xF00000
    assert shaper.tat_p[511] == 0xF00000
    assert shaper.free_available()
    assert shaper.take_free() == 0


def test_contract_fields():
    with pytest.raises(ValueError):
        Contract(1 << 22, 256, 0, 0)
    with pytest.raises(ValueError):
        Contract(256, 256, 1 << 20, 0)


def test_checker_rejects_early_cell():
    contract = Contract(40 * 256, 40 * 256, 0, 0)
    checker = Checker({})
    checker.arrival(0, 3, 7, True)
    checker.arrival(0, 3, 8, True)
    checker.departure(2, 3, 7, 0, contract)
    assert checker.conforms(2, 3, contract)
    checker.charge(2, 3, contract)
    assert not checker.conforms(41, 3, contract)
    assert checker.conforms(42, 3, contract)


def test_checker_rejects_wrong_handle():
    contract = Contract(256, 256, 0, 0)
    checker = Checker({})
    checker.arrival(0, 1, 5, True)
    checker.departure(2, 1, 6, 0, contract)
    assert checker.errors
