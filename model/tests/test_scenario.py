import pytest

from cortez_model import registers as R
from cortez_model.scenario import FULL, Scenario, ScenarioError
from cortez_model.signals import Bend, ChannelSignal, Pulse


def small_scenario():
    scenario = Scenario("small", watchdog_us=200)
    scenario.reset(0, 300)
    scenario.adc(0, 1.7, 90_000)
    scenario.adc(1, 6.9, 90_000)
    t = 1000
    for address, value in ((R.SLOW_A_RISE, 4), (R.SLOW_A_FLAT, 2), (R.SLOW_B_RISE, 4),
                           (R.SLOW_B_FLAT, 2)) + tuple((R.CHANNEL(c, R.THRESHOLD), 4) for c in range(4)):
        scenario.write(t, address, value)
        t += 200
    scenario.write(14_000, R.CONTROL, 1)
    scenario.pixel_advance(20_003.3)
    scenario.pixel_advance(50_003.3)
    scenario.write(80_000, R.CONTROL, 0)
    scenario.read(82_000, R.SLOW_A_RISE)
    scenario.read(83_000, R.SAMPLES_LOW(2))
    for c in range(4):
        scenario.signals[c] = ChannelSignal(level=1000, slope=0, pulses=[
            Pulse(1100 + 40 * c, 50 + c, 1), Pulse(2600 + 40 * c, 80, 2)])
    scenario.end(90_000)
    return scenario.predict()


def test_events_land_in_their_pixels():
    scenario = small_scenario()
    assert [pixel["outcomes"] for pixel in scenario.pixels] == [{"F"}, {"F"}]
    for event in scenario.events:
        assert event.certain is not None
    first = [e for e in scenario.events if e.certain == (0, 0)]
    second = [e for e in scenario.events if e.certain == (0, 1)]
    assert len(first) == 4 and len(second) == 4
    # step of A codes, L = 4, energy shift 5
    assert sorted(e.energy for e in first) == [(16 * (50 + c)) >> 5 for c in range(4)]
    assert all(pixel["dwell"][0] <= 3000 <= pixel["dwell"][1] for pixel in scenario.pixels[:1])


def test_responses_and_case_files(tmp_path):
    scenario = small_scenario()
    responses = {r[0]: r for r in scenario.expected_responses}
    assert responses[R.SLOW_A_RISE][3:5] == (4, 4)
    low, high = responses[R.SAMPLES_LOW(2)][3:5]
    assert 4000 < low <= high < low + 20
    scenario.write_case(tmp_path)
    expected = (tmp_path / "small.exp").read_text().splitlines()
    assert expected[0].startswith("# generated")
    pixels = [line.split() for line in expected if line.startswith("pixel")]
    assert len(pixels) == 2 and int(pixels[0][4]) == FULL
    stimulus = (tmp_path / "small.stim").read_text()
    assert "rst 0" in stimulus and stimulus.rstrip().endswith("end")


def test_bend_changes_the_ramp_slope():
    signal = ChannelSignal(level=100, slope=1, bends=[Bend(3, 4)])
    assert signal.render(6) == [101, 102, 103, 107, 111, 115]


def test_twin_channels_share_a_port_and_a_signal(tmp_path):
    with pytest.raises(ScenarioError):
        Scenario("twins").twin(1, 2)
    scenario = small_scenario()
    scenario.twin(2, 3)
    with pytest.raises(ScenarioError):
        scenario.write_case(tmp_path)
    scenario.signal_values[3] = list(scenario.signal_values[2])
    scenario.write_case(tmp_path)
    twins = [line for line in (tmp_path / "small.exp").read_text().splitlines()
             if line.startswith("twin")]
    assert twins == ["twin 0 2 3", "twin 1 2 3"]


def test_no_packet_while_cmd_clk_stops():
    scenario = Scenario("stopped", watchdog_us=50)
    scenario.reset(0, 300)
    scenario.adc(0, 1.7, 20_000)
    scenario.adc(1, 6.9, 20_000)
    scenario.write(1000, R.GAIN(0), 0x1234)
    scenario.cmd_clock_stop(1100, 3000)
    scenario.end(20_000)
    with pytest.raises(ScenarioError, match="cmd_clk"):
        scenario.predict()


def counted_samples(adc_runs_a, read_ns):
    scenario = Scenario("counted", watchdog_us=50)
    scenario.reset(0, 300)
    for on, off in adc_runs_a:
        scenario.adc(0, on, off)
    scenario.adc(1, 6.9, 20_000)
    scenario.read(read_ns, R.SAMPLES_LOW(0))
    scenario.end(20_000)
    scenario.predict()
    return {r[0]: r[3:5] for r in scenario.expected_responses}[R.SAMPLES_LOW(0)]


def test_third_edge_after_rst_n_takes_the_first_sample():
    # rising edges at 6.7 ns + 20 ns * j; rst_n rises at 300 ns, so the edges at 306.7 and
    # 326.7 ns release the synchronizer and the sample of 346.7 ns is the first
    scenario = Scenario("release", watchdog_us=50)
    scenario.reset(0, 300)
    scenario.adc(0, 1.7, 20_000)
    scenario.adc(1, 6.9, 20_000)
    scenario.end(20_000)
    scenario.predict()
    first = [point for point in scenario.points[0] if point.epoch][0]
    assert first.options == [17]
    assert scenario.sample_times[0][17] == 346_700


def test_an_edge_at_the_release_may_count():
    # the edge at 306.7 ns lies 1.7 ns after the release
    scenario = Scenario("release", watchdog_us=50)
    scenario.reset(0, 305)
    scenario.adc(0, 1.7, 20_000)
    scenario.adc(1, 6.9, 20_000)
    scenario.end(20_000)
    scenario.predict()
    assert [p for p in scenario.points[0] if p.epoch][0].options == [18, 17]


def test_last_sample_before_a_stop_waits_for_the_clock():
    # 10 us of samples from the one at 346.7 ns; the last of them waits through the stop
    held = counted_samples([(1.7, 10_001.7), (12_001.7, 20_000)], 11_000)
    assert held == (482, 482)
    # after the restart it is counted with the new samples
    low, _ = counted_samples([(1.7, 10_001.7), (12_001.7, 20_000)], 14_000)
    assert low >= 483


def test_a_change_keeps_the_shaper_sizes_until_the_restart():
    scenario = Scenario("sizes", watchdog_us=50)
    scenario.reset(0, 300)
    scenario.adc(0, 1.7, 20_000)
    scenario.adc(1, 6.9, 20_000)
    scenario.write(1000, R.CHANNEL(0, R.THRESHOLD), 9)
    scenario.write(1160, R.CHANNEL(0, R.FAST_RISE), 1)
    scenario.end(20_000)
    scenario.predict()
    for variant in range(12):
        channel = scenario._run_channel(0, variant, 0)
        assert (channel.config.rise, channel.config.threshold) == (1, 9)


def refill_read_scenario(read_ns):
    scenario = Scenario("refill", watchdog_us=200)
    scenario.reset(0, 300)
    scenario.adc(0, 1.7, 20_000)
    scenario.adc(1, 6.9, 20_000)
    scenario.read(read_ns, R.CHANNEL(0, R.CHANNEL_STATUS), expect=(R.CHANNEL_STATUS_REFILL,) * 2,
                  mask=R.CHANNEL_STATUS_REFILL)
    scenario.end(20_000)
    return scenario


def test_refill_bit_is_expected_only_inside_a_refill():
    # the default L and G refill for 160 samples after reset
    refill_read_scenario(500).predict()
    with pytest.raises(ScenarioError, match="expects refill"):
        refill_read_scenario(10_000).predict()
