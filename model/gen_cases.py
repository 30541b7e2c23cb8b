#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cortez_model import registers as R                                  # noqa: E402
from cortez_model.link import nibbles as to_nibbles, read_packet, write_packet  # noqa: E402
from cortez_model.scenario import NotRobust, Scenario                    # noqa: E402
from cortez_model.signals import Bend, ChannelSignal, Pulse, ResetRamp   # noqa: E402
from cortez_model.timing import SEGMENT                                   # noqa: E402

US = 1000.0                     # ns per microsecond
CMD_NS = 20.0                   # cmd_clk period

# X-ray lines in keV with their relative intensities
LINES = [(5.899, 100), (6.490, 14), (6.404, 60), (7.058, 9), (8.048, 80), (8.905, 12),
         (1.740, 40), (4.511, 30), (2.307, 20)]
CODES_PER_KEV = 10              # preamplifier step per keV, ADC codes


# STIMULUS HELPERS

def boot(scenario, end_ns, adc_on=(1.7, 6.9)):
    scenario.reset(0, 300)
    scenario.adc(0, adc_on[0], end_ns)
    scenario.adc(1, adc_on[1], end_ns)


class Writer:
    """Places command packets one after another."""

    def __init__(self, scenario, t_ns, gap_ns=60):
        self.scenario = scenario
        self.t = t_ns
        self.gap = gap_ns

    def write(self, address, value, edge=0):
        return self._after(self.scenario.write(self.t, address, value, edge))

    def read(self, address, **options):
        return self._after(self.scenario.read(self.t, address, **options))

    def raw(self, nibble_list, edge=0):
        return self._after(self.scenario.packet(self.t, nibble_list, edge))

    def _after(self, packet):
        self.t = local_ns(packet.end) + self.gap
        return packet

    def skip(self, ns):
        self.t += ns


def configure(writer, slow_a=(16, 8), slow_b=(8, 4), channel=None, gains=None, offsets=None,
              ballistic=None):
    writer.write(R.SLOW_A_RISE, slow_a[0])
    writer.write(R.SLOW_A_FLAT, slow_a[1])
    writer.write(R.SLOW_B_RISE, slow_b[0])
    writer.write(R.SLOW_B_FLAT, slow_b[1])
    for c in range(4):
        for register, value in (channel or {}).get(c, {}).items():
            writer.write(R.CHANNEL(c, register), value)
        if gains:
            writer.write(R.GAIN(c), gains[c])
        if offsets:
            writer.write(R.OFFSET(c), offsets[c] & 0xFFFF)
        if ballistic:
            writer.write(R.BALLISTIC(c), ballistic[c])


def threshold_for(slope, rise=3, flat=2):
    """Lowest safe THRESHOLD: just above the ramp's fast output.

    A pulse must cross the threshold on its first sample. Otherwise its leading
    edge can fall in the step before the crossing's step, and the baseline
    update of that step takes in part of the edge, by an amount that depends
    on the decimation phase.
    """
    return slope * rise * (rise + flat) + 4


def gain_for(slow_rise, energy_shift, ev_per_bin=10.0):
    """GAIN that puts one bin on ev_per_bin for a port's slow rise."""
    per_kev = 4 * slow_rise * CODES_PER_KEV / (1 << energy_shift)
    return min(0xFFFF, round(1000.0 / ev_per_bin / per_kev * 65536))


def sample_index(scenario, port, t_ns):
    """First sample of a port at or after a time of the current segment."""
    times = scenario._sample_times(port)
    t = scenario.absolute(t_ns)
    lo, hi = 0, len(times)
    while lo < hi:
        mid = (lo + hi) // 2
        if times[mid] < t:
            lo = mid + 1
        else:
            hi = mid
    return lo


def local_ns(time):
    """A model time in ns within its own segment."""
    return (time % SEGMENT) / 1000.0


def draw_energy(rng):
    total = sum(weight for _, weight in LINES)
    pick = rng.uniform(0, total)
    for energy, weight in LINES:
        pick -= weight
        if pick <= 0:
            break
    # detector resolution, about 130 eV FWHM at Mn K-alpha
    return max(0.3, rng.gauss(energy, 0.055 * (energy / 5.9) ** 0.5))


def poisson_pulses(rng, scenario, channel, start_ns, stop_ns, rate_kcps):
    port = channel // 2
    first = sample_index(scenario, port, start_ns)
    last = sample_index(scenario, port, stop_ns)
    pulses = []
    k = first
    mean = 50_000.0 / rate_kcps          # samples between pulses
    while True:
        k += int(rng.expovariate(1.0 / mean)) + 1
        if k >= last:
            break
        height = round(draw_energy(rng) * CODES_PER_KEV)
        pulses.append(Pulse(k, height, rng.choice((1, 1, 2, 2, 3))))
    return pulses


def ramp_signal(pulses, level, slope, reset_at=14500, floor=1200, quiet_before=200,
                quiet_after=400, length=0):
    """A ramp with reset drops inserted before the level would leave the ADC range.

    Pulses that fall in the quiet time around a drop are removed, so that no
    event shares a shaper window with the drop.
    """
    signal = ChannelSignal(level=level, slope=slope)
    value = level
    position = 0
    kept = []
    blocked_until = -1
    for pulse in sorted(pulses, key=lambda p: p.k):
        if pulse.k < blocked_until:
            continue
        grown = value + slope * (pulse.k - position)
        if grown + pulse.amplitude > reset_at:
            drop = max(position + 1, (kept[-1].k if kept else 0) + quiet_before)
            drop_level = value + slope * (drop - position)
            if drop_level > 16000:
                drop = position + 1
                drop_level = value + slope
            signal.resets.append(ResetRamp(drop, floor, slope))
            value = floor + slope * (pulse.k - drop)
            position = pulse.k
            blocked_until = drop + quiet_after
            if pulse.k < blocked_until:
                continue
        else:
            value = grown
            position = pulse.k
        value += pulse.amplitude
        kept.append(pulse)
    signal.pulses = kept
    while length and slope and value + slope * (length - position) > reset_at:
        drop = position + max(quiet_before, (reset_at - value) // slope)
        signal.resets.append(ResetRamp(drop, floor, slope))
        value = floor
        position = drop
    return signal


def quiet(scenario, channels, start_ns, stop_ns):
    """Removes the pulses of the channels between two times."""
    for c in channels:
        first = sample_index(scenario, c // 2, start_ns)
        last = sample_index(scenario, c // 2, stop_ns)
        signal = scenario.signals[c]
        signal.pulses = [p for p in signal.pulses if not first <= p.k <= last]


def standard_setup(scenario, writer, slow_a=(16, 8), slow_b=(8, 4), slopes=(1, 0, 1, 1),
                   shifts=(2, 2, 1, 1), extra=None):
    settings = {c: {R.ENERGY_SHIFT: shifts[c], R.THRESHOLD: threshold_for(slopes[c])}
                for c in range(4)}
    for c, values in (extra or {}).items():
        settings[c].update(values)
    configure(writer, slow_a=slow_a, slow_b=slow_b, channel=settings,
              gains=[gain_for(slow_a[0] if c < 2 else slow_b[0], shifts[c]) for c in range(4)],
              offsets=[0, 3, -2, 5], ballistic=[0, 24, 12, 40])


def fill(scenario, rng, start_ns, stop_ns, rates=(150, 120, 300, 250), slopes=(1, 0, 1, 1),
         quiet_after=400):
    for c in range(4):
        pulses = poisson_pulses(rng, scenario, c, start_ns, stop_ns, rates[c])
        scenario.signals[c] = ramp_signal(pulses, 1500 + 400 * c, slopes[c], quiet_after=quiet_after)


def solve(scenario, attempts=60):
    """Predicts the scenario, removing pulses whose outcome depends on timing."""
    for _ in range(attempts):
        try:
            return scenario.predict()
        except NotRobust as problem:
            pulses = scenario.signals[problem.channel].pulses
            before = [p for p in pulses if p.k <= problem.k + 1]
            if not before:
                raise
            victim = max(before, key=lambda p: p.k)
            pulses.remove(victim)
            print(f"  {scenario.name}: removed pulse at {victim.k} on channel "
                  f"{problem.channel} ({problem})")
    raise RuntimeError(f"{scenario.name}: no robust stimulus")


def write_all_read_back(writer):
    """Writes every read-write register with a value of its own and reads them all back.

    The low nibbles differ from each other and from BASELINE_SHIFT and ENERGY_SHIFT,
    and FAST_RISE and FAST_FLAT take new values that the size rule accepts.
    """
    for c in range(4):
        values = [(R.BASELINE_SHIFT, 0xFFF6 - c), (R.ENERGY_SHIFT, 0x00A3), (R.FAST_RISE, 2),
                  (R.FAST_FLAT, (4, 0, 0, 4)[c]), (R.THRESHOLD, 0x0121 + c), (R.PILEUP, 0x0A5C),
                  (R.RAMP_THRESHOLD, 0x3F0F), (R.VETO, 0x0139 + 16 * c)]
        for register, value in values:
            writer.write(R.CHANNEL(c, register), value)
        for register in range(R.PILEUPS + 1):
            if register == R.CHANNEL_STATUS:
                writer.read(R.CHANNEL(c, register), expect=(1, 1), mask=0x1)
            else:
                writer.read(R.CHANNEL(c, register))
    chip = [(R.SLOW_A_RISE, 20), (R.SLOW_A_FLAT, 10), (R.SLOW_B_RISE, 12), (R.SLOW_B_FLAT, 7),
            (R.CONTROL, 0xFFFE)]
    for c in range(4):
        chip += [(R.GAIN(c), 0x1357 + 0x1111 * c), (R.OFFSET(c), 0xFFF0 + c),
                 (R.BALLISTIC(c), 0x1248 + c)]
    for address, value in chip:
        writer.write(address, value)
    for address, _ in chip:
        writer.read(address)
    # a second pass, in other cycles, for values that do not hold
    for c in range(4):
        for register in range(R.CHANNEL_STATUS):
            writer.read(R.CHANNEL(c, register))


def reads_across_result(scenario, writer, request, shift_ns=0):
    """STATUS reads, 80 ns apart, across the result of a run requested on an idle chip.

    Such a run ends 20,504 cycles after the pin edge (Memory BIST, Length of a run). Each read
    finds the run busy or passed, never neither. The wait after them is settled, with the bound
    of 22,000 cycles and the clear from the edge.
    """
    writer.t = request + 20504 * 10.0 - 400 + shift_ns
    gap = writer.gap
    writer.gap = 0
    for _ in range(10):
        writer.read(R.STATUS, expect=(R.STATUS_BIST_BUSY, R.STATUS_BIST_PASS),
                    mask=R.STATUS_BIST_BUSY | R.STATUS_BIST_PASS)
    writer.gap = gap
    wait = writer.t + 500
    scenario.wait_bist(wait, round(22000 + 1024 + 10 - (wait - request) / 10.0), settled=True)


def read_reset_values(writer, release):
    """Reads every register once after a reset, before anything is written.

    STATUS is read while the spectra are still cleared (10.24 us), and the
    channel registers once the channels have refilled at the default L and G
    (160 samples).
    """
    for address in (R.ID, R.CONTROL, R.RESET, R.SLOW_A_RISE, R.SLOW_A_FLAT, R.SLOW_B_RISE,
                    R.SLOW_B_FLAT, R.CMD_ERRORS, R.READ_DROPS, R.ADC_A_DROPS, R.ADC_B_DROPS):
        writer.read(address)
    assert writer.t < release + 9 * US
    writer.read(R.STATUS, expect=(R.STATUS_CLEARING, R.STATUS_CLEARING), mask=0x7F)
    assert writer.t > release + 4 * US
    for c in range(4):
        for address in (R.GAIN(c), R.OFFSET(c), R.BALLISTIC(c)):
            writer.read(address)
        for register in range(R.PILEUPS + 1):
            if register == R.CHANNEL_STATUS:
                # no dwell runs, so the channel is dead
                writer.read(R.CHANNEL(c, register), expect=(1, 1), mask=0xF)
            else:
                writer.read(R.CHANNEL(c, register))


# CASES

def workload():
    """All four channels at 50 MSPS over six pixels, different slow settings per port."""
    rng = random.Random(11)
    end = 430 * US
    scenario = Scenario("workload", watchdog_us=1500)
    boot(scenario, end)
    writer = Writer(scenario, 1 * US)
    shifts = (2, 2, 1, 1)
    slopes = (1, 0, 1, 1)
    configure(writer, slow_a=(16, 8), slow_b=(8, 4),
              channel={c: {R.ENERGY_SHIFT: shifts[c], R.THRESHOLD: threshold_for(slopes[c]),
                           R.PILEUP: 6 + c} for c in range(4)},
              gains=[gain_for(16 if c < 2 else 8, shifts[c]) for c in range(4)],
              offsets=[0, 3, -2, 5], ballistic=[0, 24, 12, 40])
    writer.t = 16 * US
    for c in range(4):
        writer.read(R.SAMPLES_LOW(c), figure=2 * c)
        writer.read(R.SAMPLES_HIGH(c), figure=2 * c + 1)
    scenario.mark(16 * US, 0)
    writer.t = 18 * US
    writer.write(R.CONTROL, 1)

    first = 22 * US
    dwell = 60 * US
    for i in range(6):
        scenario.pixel_advance(first + i * dwell + 3.3)
    stop = first + 6 * dwell + 2 * US

    rates = (150, 120, 300, 250)
    for c in range(4):
        pulses = poisson_pulses(rng, scenario, c, 20 * US, stop + 10 * US, rates[c])
        signal = ramp_signal(pulses, 1500 + 400 * c, slopes[c])
        scenario.signals[c] = signal

    writer.t = stop
    writer.write(R.CONTROL, 0)
    writer.t = stop + 20 * US
    scenario.mark(writer.t, 1)
    for c in range(4):
        writer.read(R.SAMPLES_LOW(c), figure=8 + 2 * c)
        writer.read(R.SAMPLES_HIGH(c), figure=9 + 2 * c)
    for c in range(4):
        scenario.figure(0, 1, (2 * c, 2 * c + 1), (8 + 2 * c, 9 + 2 * c))
    writer.read(R.ADC_A_DROPS)
    writer.read(R.ADC_B_DROPS)
    writer.read(R.CMD_ERRORS)
    for c in range(4):
        writer.read(R.CHANNEL(c, R.TRIGGERS))
        writer.read(R.CHANNEL(c, R.EVENTS))
        writer.read(R.CHANNEL(c, R.PILEUPS))
    scenario.end(end)
    return scenario


def fast_adc():
    """Both ADC clocks 200 ppm faster than half the core clock over several pixels.

    Port B runs short fast shapers (K + M of 3 and 2), whose taps sit below
    the defaults. Channel 1 takes staircases that keep the fast output rising
    for up to 300 samples, with the largest BALLISTIC, so that rise times reach
    their limit of 255 and the correction and its clamp are used over their
    whole range. Its last three staircases end in a large step, so that
    energies in the top quarter of the range meet products of 6,000 to 16,000
    and the corrected value still stays below its clamp.
    """
    rng = random.Random(23)
    end = 330 * US
    scenario = Scenario("fast_adc", adc_periods=(19996, 19996), watchdog_us=1200)
    boot(scenario, end, adc_on=(2.9, 12.1))
    writer = Writer(scenario, 1 * US)
    settings = {0: {R.ENERGY_SHIFT: 0},
                1: {R.ENERGY_SHIFT: 4, R.BASELINE_SHIFT: 1},
                2: {R.FAST_RISE: 1, R.FAST_FLAT: 2, R.THRESHOLD: threshold_for(1, 1, 2)},
                3: {R.FAST_RISE: 2, R.FAST_FLAT: 0, R.THRESHOLD: threshold_for(1, 2, 0)}}
    standard_setup(scenario, writer, slow_a=(60, 20), slow_b=(16, 8), extra=settings)
    # channel 0 energies reach bit 14 at full resolution
    writer.write(R.BALLISTIC(0), 0xC8)
    writer.write(R.GAIN(0), 0x0C00)
    writer.write(R.BALLISTIC(1), 0xFF)
    writer.write(R.GAIN(1), 0x0800)
    writer.write(R.OFFSET(1), -24 & 0xFFFF)
    assert writer.t < 18 * US
    writer.t = 18 * US
    writer.write(R.CONTROL, 1)
    first = 22 * US
    for i in range(5):
        scenario.pixel_advance(first + i * 60 * US + 7.1)
    stop = first + 5 * 60 * US
    # a long slow shaper on port A, so channel 0 runs at a lower rate
    fill(scenario, rng, 20 * US, stop + 5 * US, rates=(60, 200, 200, 200))

    # STAIRCASES ON CHANNEL 1
    # Each step is one code larger every five samples, so three recent steps always
    # outweigh the three of five samples before, and the fast output rises throughout.
    # Small pulses between them land below the negative offset.
    pulses = []
    k = sample_index(scenario, 0, 24 * US)
    last = sample_index(scenario, 0, stop)
    lengths = [12, 150, 254, 40, 300, 90, 200]
    for length in lengths:
        if k + length + 1400 > last:
            break
        pulses += [Pulse(k + i, 1 + i // 5, 1) for i in range(length)]
        pulses.append(Pulse(k + length + 700, rng.randint(6, 12), 1))
        k += length + 1400
    signal = ramp_signal(pulses, 1500, 0, reset_at=10000, quiet_before=300, quiet_after=600)

    # HEAVY EVENTS ON CHANNEL 1
    # Each starts from a reset drop of its own, placed after the previous capture and
    # outside the veto it opens, because the large steps would leave the ADC range.
    k = signal.pulses[-1].k + 350
    for length, amplitude in ((26, 3300), (46, 3300), (60, 2600)):
        signal.resets.append(ResetRamp(k, 1200, 0))
        k += 650
        signal.pulses += [Pulse(k + i, 1 + i // 5, 1) for i in range(length)]
        signal.pulses.append(Pulse(k + length, amplitude, 1))
        k += length + 700
    assert k < last
    scenario.signals[1] = signal
    writer.t = stop
    writer.write(R.CONTROL, 0)
    writer.t = stop + 5 * US
    for c in range(4):
        writer.read(R.SAMPLES_LOW(c))
        writer.read(R.SAMPLES_HIGH(c))
    writer.read(R.ADC_A_DROPS)
    writer.read(R.ADC_B_DROPS)
    for c in range(4):
        writer.read(R.CHANNEL(c, R.EVENTS))
    scenario.end(end)
    return scenario


def dwell_boundary():
    """Peaks captured in the cycles around each dwell boundary.

    Dwells of 50, 54 and 58 us take turns, so that every header in the queue
    carries times of its own. The last dwell lasts 700 us, so that its times
    carry into their second word.
    """
    rng = random.Random(31)
    first = 22 * US
    boundaries = 8
    dwells = [(50 + 4 * (i % 3)) * US for i in range(boundaries)] + [700 * US]
    stop = first + sum(dwells)
    end = stop + 20 * US
    scenario = Scenario("dwell_boundary", watchdog_us=2000)
    boot(scenario, end)
    writer = Writer(scenario, 1 * US)
    standard_setup(scenario, writer)
    writer.t = 18 * US
    writer.write(R.CONTROL, 1)
    edges = [first + sum(dwells[:i]) + 3.3 for i in range(boundaries + 1)]
    for edge in edges:
        scenario.pixel_advance(edge)
    fill(scenario, rng, 20 * US, stop, rates=(60, 60, 80, 80))

    # one pulse per channel and boundary, its capture swept across the boundary
    lead = {0: 4 * (16 + 4) + 2, 1: 4 * (16 + 4) + 2, 2: 4 * (8 + 2) + 2, 3: 4 * (8 + 2) + 2}
    for j, edge in enumerate(edges[1:]):
        for c in range(4):
            port = c // 2
            quiet(scenario, [c], edge - 8 * US, edge + 8 * US)
            k_edge = sample_index(scenario, port, edge)
            offset = -20 + 4 * j + c
            amplitude = 20 + 5 * (4 * j + c)
            scenario.signals[c].pulses.append(Pulse(k_edge + offset - lead[c], amplitude, 1))
        for c in range(4):
            scenario.signals[c].pulses.sort(key=lambda p: p.k)
    for c in range(4):
        signal = scenario.signals[c]
        count = len(scenario._sample_times(c // 2))
        scenario.signals[c] = ramp_signal(signal.pulses, signal.level, signal.slope, length=count)
    writer.t = stop
    writer.write(R.CONTROL, 0)
    scenario.end(end)
    return scenario


def domain_reset():
    """Each domain reset alone in mid-traffic, with an access right after it ends."""
    rng = random.Random(47)
    dwell = 60 * US
    first = 22 * US
    stop = first + 5 * dwell
    end = stop + 30 * US
    scenario = Scenario("domain_reset", watchdog_us=1200)
    boot(scenario, end)
    writer = Writer(scenario, 1 * US)
    standard_setup(scenario, writer)
    writer.t = 18 * US
    writer.write(R.CONTROL, 1)
    for i in range(5):
        scenario.pixel_advance(first + i * dwell + 5.5)
    fill(scenario, rng, 20 * US, stop)

    # ADC A in pixel 1 and ADC B in pixel 3, each with its sample counters read back
    for port, pixel in ((0, 1), (1, 3)):
        at = first + pixel * dwell + 20 * US
        writer.t = at
        writer.write(R.RESET, 1 << port)
        quiet(scenario, [2 * port, 2 * port + 1], at - 6 * US, at + 3 * US)
        writer.t = at + 10 * US
        for c in (2 * port, 2 * port + 1):
            writer.read(R.SAMPLES_LOW(c))
            writer.read(R.SAMPLES_HIGH(c))
        writer.read(R.SAMPLES_LOW(2 - 2 * port))

    # command domain, each time with a read a little later than the last
    at = first + 4 * dwell + 5 * US
    for step in range(8):
        writer.t = at + step * 3 * US
        packet = writer.write(R.RESET, 4)
        writer.t = local_ns(packet.last[1]) + 150 + 30 * step
        writer.read(R.ID)
        writer.t += 400
        writer.read(R.SLOW_B_RISE)
    # and once with cmd_clk stopped from just after the packet until after the reset
    writer.t = at + 25 * US
    packet = writer.write(R.RESET, 4)
    halt = local_ns(packet.end) + 2 * CMD_NS
    scenario.cmd_clock_stop(halt, halt + 2 * US)
    writer.t = halt + 2 * US + 200
    writer.read(R.ID)
    writer.read(R.SLOW_B_RISE)
    writer.t = at + 30 * US
    writer.read(R.CMD_ERRORS)
    writer.read(R.ADC_A_DROPS)
    writer.read(R.ADC_B_DROPS)
    writer.t = stop
    writer.write(R.CONTROL, 0)
    scenario.end(end)
    return scenario


def resets():
    """rst_n at its minimum length, mid-traffic and swept across a command and a sample transfer."""
    rng = random.Random(53)
    end = 300 * US
    scenario = Scenario("resets", watchdog_us=1200)
    first = 22 * US
    chip_reset = first + 60 * US + 2.3 * US + 0.77
    base = chip_reset + 5 * US
    last_reset = base + 15 * 2.5 * US
    # both ADC clocks stop after the last reset, so that the sample counters hold still
    halt = last_reset + 13.2 * US
    resume = halt + 2 * US
    scenario.reset(0, 300)
    for port, phase in ((0, 1.7), (1, 6.9)):
        scenario.adc(port, phase, halt)
        scenario.adc(port, resume + phase, end)
    writer = Writer(scenario, 1 * US)
    standard_setup(scenario, writer)
    writer.t = 18 * US
    writer.write(R.CONTROL, 1)
    for i in range(3):
        scenario.pixel_advance(first + i * 30 * US + 3.3)
    fill(scenario, rng, 20 * US, 240 * US)

    # mid-readout, with out_ready toggling
    scenario.ready(first + 60 * US + 1.0 * US, 0)
    scenario.ready(first + 60 * US + 1.5 * US, 1)
    scenario.reset(chip_reset, 200)
    writer.t = chip_reset + 1.5 * US
    for address in (R.CONTROL, R.SLOW_A_RISE, R.GAIN(0), R.CHANNEL(1, R.THRESHOLD), R.CMD_ERRORS):
        writer.read(address)
    # clearing the spectra, and the channels dead and still refilling
    writer.read(R.STATUS, expect=(R.STATUS_CLEARING, R.STATUS_CLEARING), mask=0x7F)
    writer.read(R.CHANNEL(0, R.CHANNEL_STATUS), expect=(0x5, 0x5), mask=0xF)
    writer.read(R.CHANNEL(3, R.CHANNEL_STATUS), expect=(0x5, 0x5), mask=0xF)
    assert writer.t < chip_reset + 2.8 * US
    scenario.pins(chip_reset + 1 * US, 0, 0)

    # sweep: each reset lands a little later against a write and the ADC clocks
    for step in range(16):
        t = base + step * 2.5 * US
        packet = scenario.write(t, R.GAIN(1), 0x1234 + step)
        low = local_ns(packet.last[1]) - 60 + step * 21.25
        scenario.reset(low, 200)
        scenario.read(low + 200 + 40 + 10 * step, R.ID)
        scenario.read(low + 1400, R.GAIN(1))
        scenario.read(low + 1800, R.CMD_ERRORS)

    # a clean acquisition after the last reset
    quiet(scenario, range(4), chip_reset - 6 * US, last_reset + 13 * US)
    writer = Writer(scenario, last_reset + 3 * US)
    read_reset_values(writer, low + 200)

    # every sample from the third ADC clock edge after the release is counted, and the
    # last one before the stop waits for the clock
    assert writer.t < halt
    writer.t = halt + 0.3 * US
    for c in range(4):
        writer.read(R.SAMPLES_LOW(c))
        writer.read(R.SAMPLES_HIGH(c))
    assert writer.t < resume
    standard_setup(scenario, writer)
    writer.read(R.SAMPLES_LOW(0))
    writer.read(R.SAMPLES_LOW(3))
    writer.t = last_reset + 20 * US
    writer.write(R.CONTROL, 1)
    second = last_reset + 24 * US
    for i in range(3):
        scenario.pixel_advance(second + i * 40 * US + 3.3)
    writer.t = second + 3 * 40 * US
    writer.write(R.CONTROL, 0)
    scenario.end(end)
    return scenario


def registers():
    """Register writes and reads, malformed packets, reads during a long packet and a stopped link.

    At the end the ADC A clock stops ten times while channel 0 is out of refill, and each
    restart is followed by a read of the channel's STATUS, one core cycle later than the last,
    which finds the refill bit set.
    """
    rng = random.Random(61)
    end = 300 * US
    sweep = 240 * US
    restarts = [sweep + 2 * US + i * 5 * US for i in range(10)]
    scenario = Scenario("registers", watchdog_us=1200)
    scenario.reset(0, 300)
    # reads come on whole cmd_clk periods, so every second restart is one core cycle earlier
    on = 1.7
    for step, restart in enumerate(restarts):
        scenario.adc(0, on, restart - 0.5 * US)
        on = restart + 1.7 - 10 * (step % 2)
    scenario.adc(0, on, end)
    scenario.adc(1, 6.9, end)
    writer = Writer(scenario, 1 * US)
    writer.read(R.ID)
    for address in (R.CONTROL, R.RESET, R.SLOW_A_RISE, R.SLOW_A_FLAT, R.SLOW_B_RISE, R.SLOW_B_FLAT,
                    R.CMD_ERRORS, R.READ_DROPS, R.ADC_A_DROPS, R.ADC_B_DROPS, R.GAIN(2), R.OFFSET(3),
                    R.BALLISTIC(1), R.CHANNEL(0, R.FAST_RISE), R.CHANNEL(3, R.ENERGY_SHIFT),
                    R.CHANNEL(2, R.RAMP_THRESHOLD)):
        writer.read(address)
    for address in (0x0C, 0x1F, 0x30, 0x3F, 0x4C, 0x7F):
        writer.read(address)

    # write, then read the same register in the next packet
    writer.gap = 10
    values = {R.GAIN(0): 0xA5C3, R.OFFSET(1): 0xFFF6, R.BALLISTIC(2): 0x5A, R.GAIN(3): 0x1357,
              R.CHANNEL(1, R.PILEUP): 11, R.CHANNEL(2, R.VETO): 300,
              R.CHANNEL(3, R.BASELINE_SHIFT): 6, R.CHANNEL(0, R.RAMP_THRESHOLD): 5000}
    for edge, (address, value) in enumerate(values.items()):
        writer.write(address, value, edge=edge % 2)
        writer.read(address, edge=(edge + 1) % 2)
    writer.gap = 60
    writer.write(R.ID, 0x1111)
    writer.read(R.ID)
    writer.write(R.RESET, 0)
    writer.read(R.RESET)
    writer.write(R.SLOW_A_RISE, 1)
    writer.write(R.SLOW_B_FLAT, 240)
    writer.read(R.SLOW_A_RISE)
    writer.read(R.SLOW_B_FLAT)
    writer.write(R.CHANNEL(0, R.FAST_RISE), 0)
    writer.write(R.CHANNEL(1, R.FAST_FLAT), 9)
    # 2K + M = 10 with the reset M of 2
    writer.write(R.CHANNEL(0, R.FAST_RISE), 4)
    writer.read(R.CHANNEL(0, R.FAST_RISE))
    writer.read(R.CHANNEL(1, R.FAST_FLAT))

    # malformed packets, each followed by a good one
    good = write_packet(R.GAIN(1), 0x0321)
    bad = [
        to_nibbles(good[:3]),                                      # truncated
        to_nibbles(good)[:7],                                      # odd nibble count
        to_nibbles(good[:4] + [good[4] ^ 0x10]),                   # bad check byte
        to_nibbles([0x05, 0x01, 0xFA]),                            # unknown command
        to_nibbles(read_packet(R.ID) + [0x00]),                    # long read
        to_nibbles([0x02]),                                        # one byte
    ]
    for index, nibble_list in enumerate(bad):
        writer.raw(nibble_list, edge=index % 2)
        writer.read(R.GAIN(1))
    writer.write(R.GAIN(1), 0x0321)
    writer.read(R.GAIN(1))
    writer.read(R.CMD_ERRORS)

    # dense spectra for a long packet
    assert writer.t < 12 * US
    standard_setup(scenario, writer, slow_a=(4, 2), slow_b=(4, 2), shifts=(0, 0, 0, 0))
    for c in range(4):
        writer.write(R.GAIN(c), 0x3000)
    assert writer.t < 20 * US
    writer.t = 20 * US
    writer.write(R.CONTROL, 1)
    first = 24 * US
    for i in range(3):
        scenario.pixel_advance(first + i * 60 * US + 3.3)
    for c in range(4):
        port = c // 2
        k = sample_index(scenario, port, 22 * US)
        last = sample_index(scenario, port, first + 170 * US)
        pulses = []
        while True:
            k += rng.randint(44, 64)
            if k >= last:
                break
            pulses.append(Pulse(k, rng.randint(15, 420), rng.choice((1, 2))))
        count = len(scenario._sample_times(port))
        scenario.signals[c] = ramp_signal(pulses, 1500 + 300 * c, 0 if c == 1 else 1, length=count)

    # reads while pixel 0 is sent, well apart so that none is dropped
    writer.t = first + 60 * US + 0.5 * US
    for address in (R.GAIN(0), R.ID, R.SLOW_A_RISE, R.CHANNEL(2, R.VETO), R.OFFSET(1), R.GAIN(3),
                    R.ID, R.CONTROL):
        writer.read(address)
        writer.skip(450)

    # a stopped link: the first read waits, the second finds the response register full
    stop_at = first + 140 * US
    scenario.ready(stop_at, 0)
    writer.t = stop_at + 2 * US
    writer.read(R.GAIN(2))
    writer.read(R.GAIN(3), drop="dropped")
    scenario.ready(stop_at + 4 * US, 1)
    writer.t = stop_at + 6 * US
    writer.read(R.READ_DROPS)

    writer.t = first + 3 * 60 * US
    writer.write(R.CONTROL, 0)

    # every read-write register, with bits outside its field set, read back after all
    # writes to its group, so that a write that lands in the wrong register shows
    writer.t = first + 3 * 60 * US + 2 * US
    write_all_read_back(writer)

    # cmd_clk stopped between packets at the shortest margins: the packet before the stop
    # executes on time, and the one after the restart is decoded
    writer.write(R.OFFSET(2), 0x0123)
    packet = writer.read(R.SAMPLES_LOW(1))
    halt = local_ns(packet.end) + 2 * CMD_NS
    restart = halt + 1 * US
    scenario.cmd_clock_stop(halt, restart)
    writer.t = restart + 3 * CMD_NS
    writer.read(R.OFFSET(2))
    writer.read(R.SAMPLES_LOW(1))
    writer.read(R.CMD_ERRORS)
    assert writer.t < sweep

    # refill bit read across the first cycles of a restart after an ADC clock stop
    for step, restart in enumerate(restarts):
        writer.t = restart + 10 * step - 5 * CMD_NS
        packet = writer.read(R.CHANNEL(0, R.CHANNEL_STATUS), edge=step % 2,
                             expect=(R.CHANNEL_STATUS_REFILL,) * 2, mask=R.CHANNEL_STATUS_REFILL)
    assert local_ns(packet.end) < end - 5 * US
    scenario.end(end)
    return scenario


def backpressure():
    """out_ready low across several dwells: busy banks, header queue, lost pixels."""
    rng = random.Random(71)
    dwell = 50 * US
    first = 22 * US
    pixels = 12
    stop = first + pixels * dwell
    end = stop + 40 * US
    scenario = Scenario("backpressure", watchdog_us=1500)
    boot(scenario, end)
    writer = Writer(scenario, 1 * US)
    # every event gets a bin of its own: one bin per ADC code of step
    configure(writer, slow_a=(4, 2), slow_b=(4, 2),
              channel={c: {R.ENERGY_SHIFT: 3, R.THRESHOLD: threshold_for(1)} for c in range(4)},
              gains=[0xFFFF] * 4, offsets=[0] * 4, ballistic=[0] * 4)
    writer.t = 18 * US
    writer.write(R.CONTROL, 1)
    for i in range(pixels):
        scenario.pixel_advance(first + i * dwell + 3.3)
    # two dense pixels fill the readout FIFO, so a later dwell finds its bank busy
    dense_until = first + 2 * dwell
    for c in range(4):
        amplitudes = list(range(20, 1000, 4))
        rng.shuffle(amplitudes)
        pulses = []
        k = sample_index(scenario, c // 2, 20 * US)
        dense = sample_index(scenario, c // 2, dense_until)
        last = sample_index(scenario, c // 2, stop)
        while True:
            k += rng.randint(44, 56) if k < dense else rng.randint(220, 420)
            if k >= last or not amplitudes:
                break
            pulses.append(Pulse(k, amplitudes.pop(), 1))
        scenario.signals[c] = ramp_signal(pulses, 1500, 1, reset_at=14000, quiet_before=60,
                                          quiet_after=120)
    scenario.ready(first + 0.5 * dwell, 0)
    scenario.ready(first + 6.4 * dwell, 1)
    writer.t = stop
    writer.write(R.CONTROL, 0)
    scenario.end(end)
    return scenario


def bist():
    """BIST ignored while running, run after stopping, held behind a readout, dropped on run.

    Each request after a result clears the pins at once, and a retry while a request waits or
    runs changes nothing.
    """
    rng = random.Random(83)
    scenario = Scenario("bist", watchdog_us=2500)
    dwell = 40 * US
    first = 22 * US
    scenario.reset(0, 300)
    scenario.adc(0, 1.7, first + 2 * dwell + 2 * US)
    scenario.adc(1, 6.9, first + 2 * dwell + 2 * US)
    writer = Writer(scenario, 1 * US)
    standard_setup(scenario, writer)
    writer.t = 18 * US
    writer.write(R.CONTROL, 1)
    for i in range(2):
        scenario.pixel_advance(first + i * dwell + 3.3)
    pulses = [poisson_pulses(rng, scenario, c, 20 * US, first + 2 * dwell, 150) for c in range(4)]
    scenario.bist(first + dwell + 10 * US, "ignored")
    scenario.pins(first + dwell + 12 * US, 0, 0)
    writer.t = first + dwell + 13 * US
    writer.read(R.STATUS, expect=(R.STATUS_RUN, R.STATUS_RUN),
                mask=R.STATUS_RUN | R.STATUS_BIST_BUSY | R.STATUS_BIST_WAITING)
    writer.t = first + 2 * dwell
    writer.write(R.CONTROL, 0)

    # after the readout: runs, then reports a pass; a retry during the run is ignored
    request = first + 2 * dwell + 30 * US
    scenario.bist(request, "run")
    scenario.pins(request + 5 * US, 0, 0)
    writer.t = request + 6 * US
    writer.read(R.STATUS, expect=(R.STATUS_BIST_BUSY, R.STATUS_BIST_BUSY),
                mask=R.STATUS_BIST_BUSY | R.STATUS_RUN | R.STATUS_BIST_PASS | R.STATUS_BIST_FAIL)
    writer.read(R.BIST_FLAGS)
    retry = request + 50 * US
    scenario.bist(retry, "retry")
    writer.t = retry + 0.5 * US
    writer.read(R.STATUS, expect=(R.STATUS_BIST_BUSY, R.STATUS_BIST_BUSY),
                mask=R.STATUS_BIST_BUSY | R.STATUS_BIST_WAITING)
    # a run restarted by the retry would end 5,000 cycles after the bound
    reads_across_result(scenario, writer, request, shift_ns=40)

    # segment 1: clean pixels after the BIST
    scenario.pins(0.1 * US, 1, 0)
    writer = Writer(scenario, 0.5 * US)
    writer.read(R.STATUS, expect=(R.STATUS_BIST_PASS, R.STATUS_BIST_PASS),
                mask=R.STATUS_BIST_BUSY | R.STATUS_BIST_PASS | R.STATUS_BIST_FAIL | R.STATUS_BIST_WAITING)
    writer.read(R.BIST_FLAGS)
    scenario.adc(0, 13 * US + 1.7, 130 * US)
    scenario.adc(1, 13 * US + 6.9, 130 * US)
    writer.t = 14 * US
    writer.write(R.CONTROL, 1)
    start = 22 * US
    for i in range(2):
        scenario.pixel_advance(start + i * dwell + 3.3)
    for c in range(4):
        pulses[c] += poisson_pulses(rng, scenario, c, 16 * US, start + 2 * dwell, 150)
    scenario.ready(start + dwell + 10 * US, 0)
    writer.t = start + 2 * dwell
    writer.write(R.CONTROL, 0)

    # held behind the readout: the pins clear at the edge, and a retry while it waits is ignored.
    # With out_ready low the response register takes one read only.
    held = start + 2 * dwell + 2 * US
    scenario.bist(held, "run")
    scenario.bist(held + 0.5 * US, "retry")
    writer.t = held + 1 * US
    writer.read(R.STATUS, expect=(R.STATUS_BIST_WAITING, R.STATUS_BIST_WAITING),
                mask=R.STATUS_BIST_WAITING | R.STATUS_BIST_BUSY | R.STATUS_READOUT_IDLE)
    scenario.pins(held + 20 * US, 0, 0)
    scenario.ready(held + 30 * US, 1)
    writer.t = held + 30.5 * US
    writer.read(R.BIST_FLAGS)
    scenario.wait_bist(held + 31 * US, 26000)

    # segment 2: a request dropped because run is set again clears the pins for good
    scenario.pins(0.1 * US, 1, 0)
    writer = Writer(scenario, 0.5 * US)
    writer.read(R.STATUS, expect=(R.STATUS_BIST_PASS, R.STATUS_BIST_PASS),
                mask=R.STATUS_BIST_BUSY | R.STATUS_BIST_PASS | R.STATUS_BIST_FAIL | R.STATUS_BIST_WAITING)
    scenario.adc(0, 13 * US + 1.7, 200 * US)
    scenario.adc(1, 13 * US + 6.9, 200 * US)
    writer.t = 14 * US
    writer.write(R.CONTROL, 1)
    start = 22 * US
    scenario.pixel_advance(start + 3.3)
    for c in range(4):
        pulses[c] += poisson_pulses(rng, scenario, c, 16 * US, start + dwell, 150)
    scenario.ready(start + 10 * US, 0)
    writer.t = start + dwell
    writer.write(R.CONTROL, 0)
    scenario.bist(start + dwell + 2 * US, "dropped")
    writer.t = start + dwell + 2.2 * US
    writer.read(R.BIST_FLAGS)
    writer.write(R.CONTROL, 1)
    scenario.ready(start + dwell + 10 * US, 1)
    writer.t = start + dwell + 11 * US
    writer.read(R.STATUS, expect=(R.STATUS_RUN, R.STATUS_RUN),
                mask=R.STATUS_BIST_WAITING | R.STATUS_BIST_BUSY | R.STATUS_RUN)
    writer.read(R.BIST_FLAGS)
    for check in range(6):
        scenario.pins(start + dwell + 20 * US + check * 40 * US, 0, 0)
    writer.t = start + dwell + 240 * US
    writer.write(R.CONTROL, 0)
    writer.read(R.STATUS, expect=(0, 0),
                mask=R.STATUS_BIST_WAITING | R.STATUS_BIST_BUSY | R.STATUS_RUN)
    slopes = (1, 0, 1, 1)
    for c in range(4):
        count = len(scenario._sample_times(c // 2))
        scenario.signals[c] = ramp_signal(pulses[c], 1500 + 400 * c, slopes[c], length=count)
    scenario.end(start + dwell + 260 * US)
    return scenario


def bist_requests():
    """A request on an idle chip, then one with run set, which clears the pass and never runs.

    BIST_FLAGS and ID are read on the way: after reset, as the run starts, during the March and
    after the pass.
    """
    scenario = Scenario("bist_requests", watchdog_us=600)
    boot(scenario, 60 * US)
    writer = Writer(scenario, 1 * US)
    writer.read(R.ID)
    writer.read(R.BIST_FLAGS)
    writer.read(R.STATUS, expect=(R.STATUS_CLEARING, R.STATUS_CLEARING), mask=0x7F)

    # the read's last nibble comes with the edge, so that it executes near the start of the run
    request = 14 * US
    packet = scenario.read(request - 3 * CMD_NS, R.BIST_FLAGS)
    assert abs(local_ns(packet.last[1]) - request) < CMD_NS
    scenario.bist(request, "run")
    writer.t = request + 1 * US
    writer.read(R.STATUS, expect=(R.STATUS_BIST_BUSY, R.STATUS_BIST_BUSY),
                mask=R.STATUS_BIST_BUSY | R.STATUS_BIST_WAITING | R.STATUS_CLEARING)
    writer.read(R.BIST_FLAGS)
    writer.t = request + 100 * US
    writer.read(R.BIST_FLAGS)
    reads_across_result(scenario, writer, request)

    # segment 1: run set before the edge
    writer = Writer(scenario, 0.5 * US)
    writer.read(R.BIST_FLAGS)
    writer.read(R.STATUS, expect=(R.STATUS_BIST_PASS, R.STATUS_BIST_PASS),
                mask=R.STATUS_BIST_BUSY | R.STATUS_BIST_PASS | R.STATUS_BIST_FAIL | R.STATUS_BIST_WAITING)
    writer.t = 13 * US
    writer.write(R.CONTROL, 1)
    ignored = 15 * US
    scenario.bist(ignored, "ignored")
    writer.t = ignored + 0.5 * US
    writer.read(R.STATUS, expect=(R.STATUS_RUN, R.STATUS_RUN),
                mask=R.STATUS_RUN | R.STATUS_BIST_BUSY | R.STATUS_BIST_WAITING)
    writer.read(R.BIST_FLAGS)
    writer.read(R.ID)
    writer.t = 30 * US
    writer.write(R.CONTROL, 0)
    writer.read(R.STATUS, expect=(0, 0), mask=R.STATUS_RUN | R.STATUS_BIST_BUSY | R.STATUS_BIST_WAITING)
    scenario.pins(45 * US, 0, 0)
    scenario.end(50 * US)
    return scenario


def strobes():
    """Minimum-width strobes, a strobe held through reset, and blanked time."""
    rng = random.Random(97)
    dwell = 50 * US
    end = 330 * US
    scenario = Scenario("strobes", watchdog_us=1200)
    scenario.level("pa", 0, 1)
    boot(scenario, end)
    writer = Writer(scenario, 1 * US)
    standard_setup(scenario, writer)
    writer.t = 18 * US
    writer.write(R.CONTROL, 1)
    scenario.level("pa", 20 * US + 0.4, 0)
    first = 22 * US
    edges = [first + i * dwell + 1.9 for i in range(5)]
    for edge in edges:
        scenario.pixel_advance(edge, width_ns=20)
    fill(scenario, rng, 20 * US, first + 5 * dwell, rates=(200, 150, 250, 250))
    # blanking: inside a dwell, minimum width, starting with an advance, across a boundary
    scenario.blank(first + 10 * US + 4.2, first + 25 * US + 4.2)
    scenario.blank(first + 30 * US + 6.1, first + 30 * US + 26.1)
    scenario.blank(edges[2], edges[2] + 12 * US)
    scenario.blank(edges[3] - 5 * US + 2.7, edges[3] + 5 * US + 2.7)
    scenario.blank(first + 4 * dwell + 40 * US, first + 4 * dwell + 40 * US + 20)
    # a write of the value in force restarts nothing, a new K or M restarts the channel
    writer.t = first + dwell + 20 * US
    writer.write(R.CHANNEL(0, R.FAST_FLAT), 2)
    writer.write(R.CHANNEL(1, R.FAST_RISE), 3)
    writer.t = first + 2 * dwell + 30 * US
    writer.write(R.CHANNEL(0, R.FAST_FLAT), 1)
    writer.write(R.CHANNEL(3, R.FAST_RISE), 2)
    writer.t = first + 5 * dwell
    writer.write(R.CONTROL, 0)
    scenario.end(end)
    return scenario


def veto():
    """Reset ramps with short, default and long programmed vetoes."""
    rng = random.Random(101)
    dwell = 60 * US
    first = 22 * US
    stop = first + 4 * dwell
    end = stop + 20 * US
    scenario = Scenario("veto", watchdog_us=1200)
    boot(scenario, end)
    writer = Writer(scenario, 1 * US)
    slopes = (2, 1, 1, 1)
    standard_setup(scenario, writer, slopes=slopes,
                   extra={0: {R.VETO: 0}, 1: {R.VETO: 5}, 2: {R.VETO: 120},
                          3: {R.VETO: 30, R.RAMP_THRESHOLD: 2500}})
    writer.t = 18 * US
    writer.write(R.CONTROL, 1)
    for i in range(4):
        scenario.pixel_advance(first + i * dwell + 3.3)
    for c in range(4):
        pulses = poisson_pulses(rng, scenario, c, 20 * US, stop, 120)
        signal = ChannelSignal(level=2500 + 300 * c, slope=slopes[c])
        length = 4 * (40 if c < 2 else 20)
        veto_samples = 4 * max((0, 5, 120, 30)[c], 40 if c < 2 else 20)
        for index, at in enumerate((first + 30 * US + 2 * US * c, first + 110 * US + 3 * US * c,
                                    first + 190 * US + 1 * US * c)):
            k = sample_index(scenario, c // 2, at)
            guard_before = length + 60
            guard_after = veto_samples + length + 60 + (700 if c == 0 else 0)
            pulses = [p for p in pulses if not k - guard_before <= p.k <= k + guard_after]
            # the slope only falls, so the baseline settles to the same value in every phase
            slope = signal.slope - 1 if (c == 0 and index == 0) else signal.slope
            signal.resets.append(ResetRamp(k, 1800 + 100 * c, slope, fall=1 + index))
            if c == 2:
                # a pulse early in a long veto is never a trigger
                pulses.append(Pulse(k + length // 2, 250, 1))
        signal.pulses = sorted(pulses, key=lambda p: p.k)
        scenario.signals[c] = signal
    writer.t = stop
    writer.write(R.CONTROL, 0)
    writer.t = stop + 5 * US
    for c in range(4):
        writer.read(R.CHANNEL(c, R.TRIGGERS))
        writer.read(R.CHANNEL(c, R.PILEUPS))
        writer.read(R.CHANNEL(c, R.EVENTS))
    scenario.end(end)
    return scenario


def masked_bend(signal, k, slope, amplitude=80):
    """A ramp slope change hidden behind a pulse pair that is rejected for pile-up.

    The slow shaper's output during the change depends on the decimation phase,
    which the bench cannot choose. The pair's crossings hold the baseline until
    the change has passed, so the baseline then moves to a constant target.
    """
    signal.pulses += [Pulse(k, amplitude, 1), Pulse(k + 12, amplitude, 1)]
    signal.bends.append(Bend(k + 1, slope))


def level_at(signal, k):
    return signal.render(k + 1)[k]


def clear_around(pulses, k, before, after):
    return [p for p in pulses if not k - before <= p.k <= k + after]


def pairs():
    """Twin channels on each port: slope changes, pile-up limits, restarts and a step in refill.

    Pulses, reset steps and masked slope changes start on samples four apart, so
    that the number of baseline updates between two crossings is the same in
    every decimation phase.
    """
    rng = random.Random(113)
    dwell = 50 * US
    first = 22 * US
    stop = first + 5 * dwell
    end = stop + 25 * US
    scenario = Scenario("pairs", adc_periods=(19990, 20000), watchdog_us=1500)
    boot(scenario, end)
    writer = Writer(scenario, 1 * US)

    # SETTINGS
    # Port A starts at full energy resolution; on port B bit 1 of an energy moves its bin.
    settings = {R.THRESHOLD: threshold_for(2), R.PILEUP: 40, R.RAMP_THRESHOLD: 1000, R.VETO: 20,
                R.BASELINE_SHIFT: 5, R.ENERGY_SHIFT: 0}
    coarse = dict(settings)
    coarse[R.ENERGY_SHIFT] = 4
    coarse[R.PILEUP] = 41
    configure(writer, slow_a=(4, 2), slow_b=(4, 2),
              channel={0: settings, 1: settings, 2: coarse, 3: coarse},
              gains=[0xFFFF] * 4, offsets=[-950, -950, 0, 0], ballistic=[16] * 4)
    assert writer.t < 16 * US
    writer.t = 18 * US
    writer.write(R.CONTROL, 1)
    for i in range(5):
        scenario.pixel_advance(first + i * dwell + 3.3)

    def on_grid(port, t_ns):
        return sample_index(scenario, port, t_ns) // 4 * 4

    def uniform_pulses(port, start_ns, stop_ns, rate_kcps, low=60, high=180):
        k = sample_index(scenario, port, start_ns)
        last = sample_index(scenario, port, stop_ns)
        result = []
        while True:
            k += int(rng.expovariate(rate_kcps / 50_000.0)) + 1
            if k >= last:
                return result
            result.append(Pulse(k // 4 * 4, rng.randint(low, high), 1))

    def slope_before(bends, k, initial):
        earlier = [bend for bend in bends if bend[0] < k]
        return earlier[-1][1] if earlier else initial

    # PORT A, FIRST PART
    # Masked slope changes, pile-up pairs around PILEUP (40 samples on port A, 41 on port B)
    # and reset steps that keep the slope, so that the baseline target does not move.
    port_a = ChannelSignal(level=2000, slope=1)
    pulses = uniform_pulses(0, 20 * US, 36 * US, 400) + uniform_pulses(0, 36 * US, 168 * US, 150)
    bend_times = range(37, 158, 20)
    bends = [(on_grid(0, t * US), slope) for t, slope in zip(bend_times, (2, 0, 1, 2, 1, 2, 0))]
    separations = (36, 40, 44, 40, 36, 40, 44, 36, 40, 36, 44, 40)
    # the baseline has settled by then, since a crossing near the end of a step while it
    # still moves makes an event depend on the step latency
    pairs_at = [(on_grid(0, (bend_times[j // 2] + 12 + 3 * (j % 2)) * US), separation)
                for j, separation in enumerate(separations)]
    drops = [on_grid(0, (t + 17.5) * US) for t in bend_times[::2]]
    for k, _ in bends:
        pulses = clear_around(pulses, k, 40, 60)
    for k, separation in pairs_at:
        pulses = clear_around(pulses, k, 80, separation + 80)
        pulses += [Pulse(k, 120, 1), Pulse(k + separation, 110, 1)]
        if separation < 40:
            # a trigger in the last step of the window that the rejection opens
            pulses.append(Pulse(k + separation + 40, 100, 1))
    for k in drops:
        pulses = clear_around(pulses, k, 60, 160)
        # two steps after the veto of 20 steps
        pulses.append(Pulse(k + 4 * 22, 130, 1))
    port_a.pulses = pulses
    for k, new_slope in bends:
        masked_bend(port_a, k, new_slope)
        # a trigger in the last step of the pile-up window that the pair opens
        port_a.pulses.append(Pulse(k + 12 + 4 * 10, 100, 1))
    for k in drops:
        port_a.resets.append(ResetRamp(k, level_at(port_a, k) - 2500, slope_before(bends, k, 1),
                                       fall=1))

    # PORT A, SECOND PART: L = 50, G = 30, so 2L + G passes 127 steps
    change = first + 3 * dwell + 10 * US
    quiet_from = sample_index(scenario, 0, change - 3 * US)
    port_a.pulses = [p for p in port_a.pulses if p.k < quiet_from]
    writer.t = change
    writer.write(R.SLOW_A_RISE, 50)
    writer.write(R.SLOW_A_FLAT, 30)
    for c in (0, 1):
        writer.write(R.CHANNEL(c, R.ENERGY_SHIFT), 6)
        writer.write(R.CHANNEL(c, R.BASELINE_SHIFT), 0)
        writer.write(R.OFFSET(c), 0)
    # a reset step inside the refill is not one
    refill_step = on_grid(0, change + 4 * US)
    port_a.resets.append(ResetRamp(refill_step, level_at(port_a, refill_step) - 2000, 0, fall=1))
    port_a.pulses.append(Pulse(on_grid(0, change + 16 * US), 150, 1))
    for t, new_slope in ((20, 1), (45, 0), (70, 1)):
        masked_bend(port_a, on_grid(0, change + t * US), new_slope, amplitude=60)
        port_a.pulses.append(Pulse(on_grid(0, change + (t + 15) * US), rng.randint(120, 300), 1))
    port_a.pulses.sort(key=lambda p: p.k)
    port_a.resets.sort(key=lambda ramp: ramp.k)
    scenario.signals[0] = port_a
    scenario.signals[1] = port_a

    # PORT B
    # The same signal, sampled 0.05 % slower, so that events of the two ports meet in the
    # event arbiter at offsets that drift through a slow step. L and G stay at 4 and 2.
    scenario.signals[2] = port_a
    scenario.signals[3] = port_a

    scenario.twin(0, 1)
    scenario.twin(2, 3)
    writer.t = stop
    writer.write(R.CONTROL, 0)
    writer.t = stop + 15 * US
    for c in range(4):
        for register in (R.TRIGGERS, R.EVENTS, R.PILEUPS):
            writer.read(R.CHANNEL(c, register))
        writer.read(R.CHANNEL(c, R.CHANNEL_STATUS), expect=(1, 1), mask=0xF)
    scenario.end(end)
    return scenario


CASES = {
    "workload": workload,
    "fast_adc": fast_adc,
    "dwell_boundary": dwell_boundary,
    "domain_reset": domain_reset,
    "resets": resets,
    "registers": registers,
    "backpressure": backpressure,
    "bist": bist,
    "bist_requests": bist_requests,
    "strobes": strobes,
    "veto": veto,
    "pairs": pairs,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name, build in CASES.items():
        if arguments.only and name not in arguments.only:
            continue
        scenario = solve(build())
        scenario.write_case(arguments.out)
        events = sum(len(run[0].events) for run in scenario.results)
        print(f"{name}: {len(scenario.pixels)} pixels, {events} events, "
              f"{len(scenario.expected_responses)} responses")


if __name__ == "__main__":
    main()
