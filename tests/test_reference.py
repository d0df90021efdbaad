"""Checks of the brotula_vma reference model against hand-derived outcomes."""

import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import brotula_ref  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))


def answer_key(answer):
    choices = sorted(json.dumps(choice, sort_keys=True) for choice in answer.get("choices", []))
    return (answer["kind"], answer["tag"], tuple(choices))


def test_cases_present():
    assert len(CASES) >= 7


@pytest.mark.parametrize("path", CASES, ids=lambda path: path.stem)
def test_case(path):
    case = json.loads(path.read_text())
    expect = case["expect"]
    result = brotula_ref.run_case(case)

    assert sorted(map(answer_key, result["answers"])) == sorted(map(answer_key, expect["answers"]))
    if "memory" in expect:
        assert result["memory"] == expect["memory"]
    assert result["counters"] == expect["counters"]


# timing rules

def test_expiry_follows_deadline_writes():
    model = brotula_ref.BrotulaReference(deadline=2048)
    model.register_write(1000, "DEADLINE", 100)
    assert model.expiry_time(0) == 1000
    assert model.expiry_time(950) == 1050
    assert model.expiry_time(2000) == 2100


def test_expiry_with_longer_deadline_later():
    model = brotula_ref.BrotulaReference(deadline=100)
    model.register_write(50, "DEADLINE", 400)
    assert model.expiry_time(0) == 400


def test_requests_wait_for_replay():
    model = brotula_ref.BrotulaReference()
    model.link_reset(100, 50)
    assert model.accepted_at(99) == 99
    assert model.accepted_at(100) == 150
    assert model.accepted_at(149) == 150
    assert model.accepted_at(150) == 150


def test_answer_in_reset_cycle_is_rejected():
    model = brotula_ref.BrotulaReference(read_latency=100)
    model.link_reset(100, 20)
    model.read(0, 7, 0x40)
    with pytest.raises(ValueError):
        model.run()


def test_reset_inside_poison_window_allows_both():
    model = brotula_ref.BrotulaReference(deadline=100, read_latency=1000, replay_latency=10)
    model.link_reset(300, 20)
    model.read(0, 5, 0x40)
    result = model.run()
    sources = {choice["source"] for choice in result["answers"][0]["choices"]}
    assert sources == {"media", "watchdog"}
    assert result["counters"] is None


def test_read_only_register_is_refused():
    model = brotula_ref.BrotulaReference()
    with pytest.raises(ValueError):
        model.register_write(0, "STATUS", 1)
