import pytest

from cortez_model import registers as R
from cortez_model.bist import CLEAR, FAIL, PASS, BistError, BistResult
from cortez_model.scenario import Scenario, ScenarioError
from cortez_model.timing import BIST_CLEAR, BIST_RUN_MIN, NS, SEGMENT

US = 1000 * NS
RESET = [(0, 300 * NS)]


def result(edges, syncs=(), run_changes=()):
    return BistResult(RESET, list(edges), list(syncs), list(run_changes))


def test_a_run_clears_then_shows_its_result():
    model = result([(20 * US, "run")], [(30 * US, PASS, 0, False)])
    assert model.result_at((1 * US, 19 * US)) == CLEAR
    assert model.result_at((25 * US, 29 * US)) == CLEAR
    assert model.result_at((SEGMENT, SEGMENT + 5 * US)) == PASS
    assert model.flags_at((SEGMENT, SEGMENT + 5 * US)) == 0


def test_an_edge_with_run_set_clears_the_pass():
    run = [((SEGMENT + 2 * US, SEGMENT + 2.2 * US), 1)]
    edge = SEGMENT + 5 * US
    model = result([(20 * US, "run"), (edge, "ignored")], [(30 * US, PASS, 0, False)], run)
    assert model.result_at((edge - 1 * US, edge)) == PASS
    assert model.result_at((edge + BIST_CLEAR[0], edge + BIST_CLEAR[1] - 1)) is None
    assert model.result_at((edge + BIST_CLEAR[1], edge + 500 * US)) == CLEAR
    assert (edge + BIST_CLEAR[1], "watch_pins 0 0") in model.watch()


def test_a_dropped_request_clears_for_good():
    edge = SEGMENT + 5 * US
    run = [((SEGMENT + 8 * US, SEGMENT + 8.2 * US), 1)]
    model = result([(20 * US, "run"), (edge, "dropped")], [(30 * US, PASS, 0, False)], run)
    assert model.result_at((edge + 1 * US, edge + 400 * US)) == CLEAR
    assert model.flags_at((edge + 1 * US, edge + 400 * US)) == 0


def test_a_retry_changes_nothing_and_needs_a_request():
    model = result([(20 * US, "run"), (25 * US, "retry")], [(30 * US, PASS, 0, False)])
    assert model.result_at((SEGMENT, SEGMENT + 1 * US)) == PASS
    with pytest.raises(BistError):
        result([(20 * US, "retry")])


def test_the_outcome_must_match_run():
    run = [((10 * US, 10.2 * US), 1)]
    with pytest.raises(BistError):
        result([(20 * US, "run")], [(30 * US, PASS, 0, False)], run)
    with pytest.raises(BistError):
        result([(10.1 * US, "ignored")], [], run)
    with pytest.raises(BistError):
        result([(5 * US, "dropped")])


def test_flags_are_held_after_a_fail_until_the_next_edge():
    flags = 1 << R.BIST_FLAG(2, 1)
    edge = SEGMENT + 5 * US
    model = result([(20 * US, "run"), (edge, "run")], [(30 * US, FAIL, flags, False), (edge + 1 * US, PASS, 0, False)])
    assert model.flags_at((25 * US, 29 * US)) is None
    assert model.flags_at((SEGMENT, edge)) == flags
    assert model.flags_at((edge + BIST_CLEAR[1], edge + 1 * US)) == 0
    assert model.flags_at((2 * SEGMENT, 2 * SEGMENT + 1 * US)) == 0
    with pytest.raises(BistError):
        result([(20 * US, "run")], [(30 * US, FAIL, 0, False)])


def test_flag_bits_follow_the_macro_order():
    assert [R.BIST_FLAG(d, b) for d in range(4) for b in range(2)] == list(range(8))
    assert (R.BIST_FLAG_DELAY, R.BIST_FLAG_FIFO) == (8, 9)
    flags = 1 << R.BIST_FLAG_FIFO | 1 << R.BIST_FLAG_DELAY
    model = result([(20 * US, "run")], [(30 * US, FAIL, flags, False)])
    assert model.result_at((SEGMENT, SEGMENT + 1 * US)) == FAIL
    assert model.flags_at((SEGMENT, SEGMENT + 1 * US)) == flags


def test_scenario_reads_and_pins():
    scenario = Scenario("bist_small", watchdog_us=100)
    scenario.reset(0, 300)
    scenario.adc(0, 1.7, 13_500)
    scenario.adc(1, 6.9, 13_500)
    scenario.read(1000, R.ID)
    scenario.read(1500, R.BIST_FLAGS)
    scenario.bist(12_000, "run")
    scenario.read(13_000, R.STATUS, expect=(R.STATUS_BIST_BUSY, R.STATUS_BIST_BUSY),
                  mask=R.STATUS_BIST_BUSY)
    scenario.wait_bist(14_000, 25_000)
    scenario.write(1000, R.CONTROL, 1)
    scenario.bist(3000, "ignored")
    scenario.read(4000, R.STATUS, expect=(R.STATUS_RUN, R.STATUS_RUN), mask=R.STATUS_RUN)
    scenario.write(5000, R.CONTROL, 0)
    scenario.end(8000)
    scenario.predict()
    responses = [(address, mask, low) for address, _, mask, low, _, _, _ in scenario.expected_responses]
    assert responses[0] == (R.ID, 0xFFFF, 0xCD02)
    assert responses[1] == (R.BIST_FLAGS, 0xFFFF, 0)
    both = R.STATUS_BIST_PASS | R.STATUS_BIST_FAIL
    assert responses[2] == (R.STATUS, R.STATUS_BIST_BUSY | both, R.STATUS_BIST_BUSY)
    assert responses[3] == (R.STATUS, R.STATUS_RUN | both, R.STATUS_RUN)


def test_a_status_expectation_against_the_model_is_an_error():
    scenario = Scenario("bist_wrong", watchdog_us=100)
    scenario.reset(0, 300)
    scenario.adc(0, 1.7, 2500)
    scenario.adc(1, 6.9, 2500)
    scenario.bist(2000, "run")
    scenario.wait_bist(3000, 25_000)
    scenario.write(1000, R.CONTROL, 1)
    scenario.bist(3000, "ignored")
    scenario.read(4000, R.STATUS, expect=(R.STATUS_BIST_PASS, R.STATUS_BIST_PASS),
                  mask=R.STATUS_BIST_PASS)
    scenario.write(5000, R.CONTROL, 0)
    scenario.end(8000)
    with pytest.raises(ScenarioError):
        scenario.predict()


def test_a_settled_wait_lets_the_pins_change_before_it():
    wait = 20 * US + BIST_RUN_MIN + 2 * US
    model = result([(20 * US, "run")], [(wait, PASS, 0, True)])
    assert model.result_at((21 * US, 20 * US + BIST_RUN_MIN - 1)) == CLEAR
    assert model.result_at((20 * US + BIST_RUN_MIN, wait)) is None
    assert model.earliest[wait] == wait
    assert (20 * US + BIST_RUN_MIN, "watch_pins_off") in model.watch()
    with pytest.raises(BistError):
        result([(20 * US, "run")], [(30 * US, PASS, 0, True)])
