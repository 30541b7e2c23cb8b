import bisect
from dataclasses import dataclass, field, replace

from . import registers as R
from .bist import PASS, BistError, BistResult
from .channel import Channel, ChannelConfig
from .link import decode_packet, nibbles as packet_nibbles, read_packet, write_packet
from .pipeline import Calibration, event_bin
from .readout import Dwell, bank_outcomes
from .signals import ChannelSignal
from .timing import (ADC_NOMINAL, BANK_OPEN, CMD_FIRST_RISE, CMD_PERIOD, CORE_PERIOD, EXECUTE,
                     GAP_DEAD, NS, SAMPLE_DEAD, SAMPLE_IN, SEGMENT, STEP_DONE, STROBE)

FULL, PARTIAL, HEADER_ONLY, LOST, CUT = 1, 2, 4, 8, 16
NEVER = 1 << 62
RELEASE_WINDOW = 3 * NS         # ADC clock edges this close to the end of rst_n may count or not
OUTCOME_BITS = {"F": FULL, "P": PARTIAL, "H": HEADER_ONLY, "L": LOST}

CHANNEL_FIELDS = {R.FAST_RISE: "rise", R.FAST_FLAT: "flat", R.THRESHOLD: "threshold",
                  R.PILEUP: "pileup", R.RAMP_THRESHOLD: "ramp_threshold", R.VETO: "veto",
                  R.BASELINE_SHIFT: "baseline_shift", R.ENERGY_SHIFT: "energy_shift"}


class ScenarioError(Exception):
    pass


class NotRobust(Exception):
    """The result depends on a latency or phase that the specification leaves open."""

    def __init__(self, channel, k, reason):
        super().__init__(f"channel {channel}, sample {k}: {reason}")
        self.channel = channel
        self.k = k


@dataclass
class Packet:
    time: int
    nibbles: list
    edge: int = 0
    read: dict = None
    first: tuple = None
    last: tuple = None
    end: int = 0
    execute: tuple = None
    meaning: tuple = None
    lost: str = ""


@dataclass
class RestartPoint:
    tag: int
    port: int
    channels: tuple
    options: list               # port sample indices before which it may happen
    dead_from: tuple            # time window in which the channel goes dead
    config: dict = None         # channel -> ChannelConfig in force after it
    epoch: bool = False         # starts a new decimation phase


@dataclass
class ChannelEvent:
    channel: int
    energy: int
    rise: int
    capture: tuple              # time window of the peak capture
    k: int
    bin: int = None
    pixels: set = field(default_factory=set)       # (run, pixel) it may land in
    certain: tuple = None                           # (run, pixel) it surely lands in
    may_vanish: bool = False


def overlap(a, b):
    return a[0] < b[1] and b[0] < a[1]


def measure(intervals, within, minus=()):
    """Length of the union of intervals inside `within`, less the `minus` intervals."""
    low, high = within
    if high <= low:
        return 0
    pieces = sorted((max(a, low), min(b, high)) for a, b in intervals if a < high and b > low)
    merged = []
    for a, b in pieces:
        if merged and a <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], b)
        else:
            merged.append([a, b])
    total = sum(b - a for a, b in merged)
    for a, b in minus:
        for m in merged:
            total -= max(0, min(b, m[1]) - max(a, m[0]))
    return total


class Scenario:
    def __init__(self, name, adc_periods=(ADC_NOMINAL, ADC_NOMINAL), watchdog_us=2000):
        self.name = name
        self.adc_periods = adc_periods
        self.watchdog = watchdog_us * 1000 * NS
        self.segment = 0
        self.actions = []
        self.packets = []
        self.resets = []
        self.advance = []       # (time, level)
        self.blank_changes = []
        self.ready_changes = []
        self.bist_changes = []
        self.cmd_clock_stops = []   # (stop, restart)
        self.bist_runs = []     # (request time, expectation)
        self.bist_syncs = []    # (time of the wait, result, flags)
        self.adc_runs = [[], []]
        self.signals = [ChannelSignal() for _ in range(4)]
        self.figures = []
        self.twins = []         # (channel, channel, pixel numbers or None)
        self.end_time = None
        self.sequence = 0

    # STIMULUS

    def absolute(self, t_ns):
        return self.segment * SEGMENT + round(t_ns * NS)

    def _action(self, time, text):
        self.actions.append((time, self.sequence, text))
        self.sequence += 1

    def reset(self, t_ns, length_ns=200):
        low = self.absolute(t_ns)
        high = low + round(length_ns * NS)
        self._action(low, "rst 0")
        self._action(low, "epoch")
        self._action(high, "rst 1")
        self.resets.append((low, high))

    def adc(self, port, on_ns, off_ns):
        on = self.absolute(on_ns)
        off = self.absolute(off_ns)
        self._action(on, f"adc {port} 1")
        self._action(off, f"adc {port} 0")
        self.adc_runs[port].append((on, off))

    def packet(self, t_ns, nibble_list, edge=0, read=None):
        packet = Packet(self.absolute(t_ns), list(nibble_list), edge, read)
        text = " ".join(f"{n:x}" for n in nibble_list)
        self._action(packet.time, f"cmd {edge} {len(nibble_list)} {text}")
        self.packets.append(packet)
        self._packet_timing(packet)
        return packet

    def write(self, t_ns, address, value, edge=0):
        return self.packet(t_ns, packet_nibbles(write_packet(address, value)), edge)

    def read(self, t_ns, address, edge=0, expect=None, mask=0xFFFF, drop="", figure=None):
        """expect: None for the model's value, or (low, high) of value & mask.
        drop: "" for a response, "dropped" when the response register is surely
        full, "optional" when it may be. figure: slot that keeps the value."""
        spec = {"address": address, "expect": expect, "mask": mask, "drop": drop,
                "figure": figure}
        return self.packet(t_ns, packet_nibbles(read_packet(address)), edge, read=spec)

    def cmd_clock_stop(self, stop_ns, restart_ns):
        """Holds cmd_clk low from its first edge after stop_ns to its first edge after restart_ns."""
        self._action(self.absolute(stop_ns), "cmd_clock 0")
        self._action(self.absolute(restart_ns), "cmd_clock 1")
        self.cmd_clock_stops.append((self.absolute(stop_ns), self.absolute(restart_ns)))

    def pixel_advance(self, t_ns, width_ns=40):
        self.level("pa", t_ns, 1)
        self.level("pa", t_ns + width_ns, 0)

    def blank(self, rise_ns, fall_ns):
        self.level("bb", rise_ns, 1)
        self.level("bb", fall_ns, 0)

    def ready(self, t_ns, level):
        self.level("ready", t_ns, level)

    def level(self, pin, t_ns, level):
        time = self.absolute(t_ns)
        self._action(time, f"{pin} {level}")
        lists = {"pa": self.advance, "bb": self.blank_changes, "ready": self.ready_changes,
                 "bist": self.bist_changes}
        lists[pin].append((time, level))

    def bist(self, t_ns, expect, width_ns=40):
        """expect: "run", "dropped" (waits, then run is set), "ignored" (run set) or "retry"
        (a request waits or runs already)."""
        self.level("bist", t_ns, 1)
        self.level("bist", t_ns + width_ns, 0)
        self.bist_runs.append((self.absolute(t_ns), expect))

    def pins(self, t_ns, bist_pass, bist_fail):
        self._action(self.absolute(t_ns), f"pins {bist_pass} {bist_fail}")

    def mark(self, t_ns, number):
        self._action(self.absolute(t_ns), f"mark {number}")

    def figure(self, first_mark, last_mark, first_slots, last_slots):
        self.figures.append((first_mark, last_mark) + tuple(first_slots) + tuple(last_slots))

    def twin(self, first, second, pixels=None):
        """Channels of one port with the same signal and settings, whose live times and
        spectra the bench holds equal."""
        if first // 2 != second // 2:
            raise ScenarioError("twin channels must share a port")
        self.twins.append((first, second, pixels))

    def wait_bist(self, t_ns, max_cycles, result=PASS, flags=0, settled=False):
        """The bench waits for bist_pass or bist_fail and checks it; later times count from there.
        settled: the wait comes after the run can have ended, and the pins may change before it."""
        self._action(self.absolute(t_ns), f"sync_bist {max_cycles} {result[0]} {result[1]}")
        self.bist_syncs.append((self.absolute(t_ns), result, flags, settled))
        self.segment += 1

    def end(self, t_ns):
        self.end_time = self.absolute(t_ns)
        self._action(self.end_time, "end")

    # COMMAND LINK TIMING

    def _packet_timing(self, packet):
        count = len(packet.nibbles)
        if packet.time < SEGMENT:
            # opposite edge first, then a quarter period, so each nibble is centred on its edge
            opposite = CMD_FIRST_RISE + (CMD_PERIOD // 2 if packet.edge == 0 else 0)
            j = max(0, (packet.time - opposite) // CMD_PERIOD + 1)
            edge_time = opposite + j * CMD_PERIOD
            while edge_time <= packet.time:
                edge_time += CMD_PERIOD
            centre = edge_time + CMD_PERIOD // 2
            packet.first = (centre, centre)
        else:
            packet.first = (packet.time + CMD_PERIOD // 2, packet.time + 3 * CMD_PERIOD // 2)
        half = CMD_PERIOD // 2
        packet.last = (packet.first[0] + (count - 1) * half, packet.first[1] + (count - 1) * half)
        packet.end = packet.last[1] + half
        packet.execute = (packet.last[0] + EXECUTE[0], packet.last[1] + EXECUTE[1])
        packet.meaning = decode_packet(packet.nibbles)

    # PREDICTION

    def predict(self):
        self.actions.sort()
        self._check_stimulus()
        self._commands()
        try:
            self.bist_result = BistResult(self.resets, self.bist_runs, self.bist_syncs,
                                          self.run_changes)
        except BistError as error:
            raise ScenarioError(str(error))
        self._ports()
        self._channels()
        self._dwells()
        self._responses()
        return self

    def _check_stimulus(self):
        if self.end_time is None or self.actions[-1][2] != "end":
            raise ScenarioError("the stimulus does not finish with its end")
        for time, _, text in self.actions:
            if time // SEGMENT > self.segment:
                raise ScenarioError(f"'{text}' lies in a segment that does not exist")
        if not self.resets or self.resets[0][0] != 0:
            raise ScenarioError("a scenario starts with rst_n low at time 0")
        ordered = sorted(self.packets, key=lambda p: p.time)
        for a, b in zip(ordered, ordered[1:]):
            if b.first[0] - CMD_PERIOD // 2 < a.end + CMD_PERIOD // 2:
                raise ScenarioError(f"packets at {a.time} and {b.time} overlap")
        for stop, restart in self.cmd_clock_stops:
            # the receiver also needs two edges to frame a packet's end and two to leave reset
            for packet in self.packets:
                if overlap((packet.first[0] - CMD_PERIOD, packet.end + 2 * CMD_PERIOD),
                           (stop, restart + 3 * CMD_PERIOD)):
                    raise ScenarioError(f"packet at {packet.time} meets a stop of cmd_clk")
            if any(overlap((low, high), (stop, restart + CMD_PERIOD)) for low, high in self.resets):
                raise ScenarioError("cmd_clk stops during rst_n")
        for low, high in self.resets:
            for port in (0, 1):
                after = high + 4 * self.adc_periods[port]
                if not any(on <= high - 100 * NS and off >= after for on, off in self.adc_runs[port]):
                    raise ScenarioError(f"ADC port {port} clock stops during the reset at {low}")
        for port in (0, 1):
            runs = sorted(self.adc_runs[port])
            for (on, off), (next_on, _) in zip(runs, runs[1:]):
                if next_on - off < 5 * self.adc_periods[port]:
                    raise ScenarioError("an ADC clock stop shorter than five periods is ambiguous")

    def _in_reset(self, window):
        for low, high in self.resets:
            if window[0] <= high + 4 * CMD_PERIOD and window[1] >= low:
                return True
        return False

    def _commands(self):
        self.register_epochs = []           # (reset release, RegisterFile snapshots follow)
        self.changes = []                   # (execute window, kind, details)
        self.run_changes = []
        self.port_resets = [[], []]
        command_resets = []
        files = None
        errors = [0, 0]
        drops = 0
        reset_index = 0
        resets = sorted(self.resets)
        self.read_results = []
        for packet in sorted(self.packets, key=lambda p: p.time):
            while reset_index < len(resets) and resets[reset_index][0] <= packet.execute[1]:
                files = R.RegisterFile()
                errors = [0, 0]
                drops = 0
                self.changes.append(((resets[reset_index][1],) * 2, "reset", None))
                reset_index += 1
            if files is None:
                raise ScenarioError("packet before the first reset")
            span = (packet.first[0] - CMD_PERIOD // 2, packet.execute[1])
            chip_reset = self._in_reset(span)
            if chip_reset or any(overlap(span, window) for window in command_resets):
                packet.lost = "maybe"
            meaning = packet.meaning
            if packet.lost:
                if meaning[0] == "write" and not chip_reset:
                    raise ScenarioError(f"write at {packet.time} may be lost in a reset")
                # the part of a packet that follows rst_n may decode as an error; a domain
                # reset loses its packet without an error count
                if meaning[0] == "error" or chip_reset:
                    errors[1] += 1
                if packet.read:
                    packet.read = dict(packet.read, drop="optional")
                    self.read_results.append((packet, files, tuple(errors), drops))
                continue
            if meaning[0] == "error":
                errors[0] += 1
                self.changes.append((packet.execute, "error", None))
                continue
            if meaning[0] == "read":
                if packet.read is None or packet.read["address"] != meaning[1]:
                    packet.read = {"address": meaning[1], "expect": None, "mask": 0xFFFF,
                                   "drop": "", "figure": None}
                self.read_results.append((packet, dict(files.values), tuple(errors), drops))
                if packet.read["drop"] == "dropped":
                    drops += 1
                continue
            address, value = meaning[1], meaning[2]
            if address == R.RESET:
                for port in (0, 1):
                    if value >> port & 1:
                        self.port_resets[port].append(packet.execute)
                if value & 4:
                    command_resets.append((packet.execute[0],
                                           packet.execute[1] + 24 * CORE_PERIOD + 2 * CMD_PERIOD))
                continue
            before = dict(files.values)
            restart = files.write(address, value)
            if files.values == before:
                continue
            self.changes.append((packet.execute, "write", (address, files.values[address], restart)))
            if address == R.CONTROL and (before[R.CONTROL] ^ files.values[R.CONTROL]) & 1:
                self.run_changes.append((packet.execute, files.values[R.CONTROL] & 1))
        while reset_index < len(resets):
            self.changes.append(((resets[reset_index][1],) * 2, "reset", None))
            reset_index += 1
        self.changes.sort(key=lambda change: change[0][0])
        self.command_resets = command_resets

    # PORTS AND RESTARTS

    def _sample_times(self, port):
        """Rising edge of each sample, as far as the port's FIFO write is concerned.

        A sample is written at the rising edge after its own, so the last sample
        before the clock stops waits for the first edge after it starts again, and
        the last sample of the final run is never delivered.
        """
        period = self.adc_periods[port]
        runs = sorted(self.adc_runs[port])
        times = []
        for index, (on, off) in enumerate(runs):
            start = on
            while start < off:
                times.append(start + period // 4)
                start += period
            if times:
                if index + 1 < len(runs):
                    times[-1] = runs[index + 1][0] + period // 4 - period
                else:
                    times[-1] = NEVER
        return times

    def _first_after_release(self, port, release):
        """Samples that may be the first delivered after rst_n rises with the port clock running.

        Two rising edges release the port's reset synchronizer and the third takes
        the first sample. An edge within RELEASE_WINDOW of the release may count or not.
        """
        times = self.sample_times[port]
        maybe = bisect.bisect_right(times, release - RELEASE_WINDOW)
        surely = bisect.bisect_right(times, release + RELEASE_WINDOW)
        return [surely + 2] + [edge + 2 for edge in range(maybe, surely)]

    def _ports(self):
        self.sample_times = [self._sample_times(port) for port in (0, 1)]
        self.points = [[], []]
        self.configs = [[] for _ in range(4)]       # (k or window, config) non-restart changes
        self.calibrations = [[] for _ in range(4)]  # (execute window, Calibration)
        tag = 0
        for port in (0, 1):
            times = self.sample_times[port]
            period = self.adc_periods[port]

            def samples_in(low, high):
                i = bisect.bisect_left(times, low)
                j = bisect.bisect_right(times, high)
                return list(range(i, j))

            port_resets = [(low, high, (high, high)) for low, high in self.resets]
            for window in self.port_resets[port]:
                release = (window[0] + 16 * CORE_PERIOD, window[1] + 24 * CORE_PERIOD)
                port_resets.append((window[0], window[1] + 24 * CORE_PERIOD, release))
            port_resets.sort()
            self.port_resets[port] = port_resets
            # a reset clears the sample that waits through a clock stop, which is not modelled
            runs = sorted(self.adc_runs[port])
            for (_, off), (next_on, _) in zip(runs, runs[1:]):
                if any(overlap((low, high), (off - period, next_on + 4 * period))
                       for low, high, _ in port_resets):
                    raise ScenarioError(f"ADC port {port} is reset while its clock stops")
            for low, high, release in port_resets:
                if (low, high) in self.resets:
                    options = self._first_after_release(port, high)
                else:
                    options = samples_in(release[0] - period, release[1] + 4 * period)
                if not options:
                    continue
                tag += 1
                self.points[port].append(RestartPoint(tag, port, (2 * port, 2 * port + 1), options,
                                                      (low, release[1] + 4 * period), epoch=True))

            for window, kind, details in self.changes:
                if kind != "write":
                    continue
                address, value, restart = details
                channels = []
                if restart == ("port", port):
                    channels = [2 * port, 2 * port + 1]
                elif restart and restart[0] == "channel" and restart[1] // 2 == port:
                    channels = [restart[1]]
                if channels:
                    low = window[0] - SAMPLE_IN[1] - 10 * NS
                    high = window[1] - SAMPLE_IN[0] + 30 * NS
                    options = samples_in(low, high)
                    if options:
                        tag += 1
                        self.points[port].append(RestartPoint(
                            tag, port, tuple(channels), options, (window[0], window[1] + 30 * NS)))
            self.points[port].sort(key=lambda point: point.options[0])

        # channel configuration and calibration along the time axis
        for c in range(4):
            port = c // 2
            files = R.RegisterFile()
            for window, kind, details in self.changes:
                if kind == "reset":
                    files = R.RegisterFile()
                    self.calibrations[c].append((window, self._calibration(files, c)))
                    self.configs[c].append((window, self._config(files, c), "reset"))
                    continue
                if kind != "write":
                    continue
                address, value, restart = details
                files.values[address] = value
                if address in (R.GAIN(c), R.OFFSET(c), R.BALLISTIC(c)):
                    self.calibrations[c].append((window, self._calibration(files, c)))
                port_register = address in ((R.SLOW_A_RISE, R.SLOW_A_FLAT) if port == 0
                                            else (R.SLOW_B_RISE, R.SLOW_B_FLAT))
                if port_register or (address >= 0x40 and (address - 0x40) // 16 == c
                                     and (address - 0x40) % 16 in CHANNEL_FIELDS):
                    self.configs[c].append((window, self._config(files, c),
                                            "restart" if restart else "change"))

    @staticmethod
    def _calibration(files, c):
        return Calibration(files.values[R.GAIN(c)], files.values[R.OFFSET(c)],
                           files.values[R.BALLISTIC(c)])

    @staticmethod
    def _config(files, c):
        values = {name: files.values[R.CHANNEL(c, register)]
                  for register, name in CHANNEL_FIELDS.items()}
        rise, flat = files.slow(c // 2)
        return ChannelConfig(slow_rise=rise, slow_flat=flat, **values)

    def _config_at(self, c, time):
        config = ChannelConfig()
        for window, value, _ in self.configs[c]:
            if window[0] <= time:
                config = value
        return config

    def _delivery(self, port, variant):
        """Delivered samples of a port: (k, last, restart tags before it)."""
        times = self.sample_times[port]
        period = self.adc_periods[port]
        starts = {}
        others = {}
        for point in self.points[port]:
            k = point.options[variant % len(point.options)]
            if point.epoch:
                starts[k] = point
            else:
                others.setdefault(k, []).append(point)
        lows = sorted(low for low, _, _ in self.port_resets[port])
        low_index = 0
        delivered = []
        active = False
        count = 0
        previous = None
        for k, t in enumerate(times):
            if t >= NEVER:
                break
            # samples from three periods before a reset are taken as lost
            while low_index < len(lows) and lows[low_index] - 3 * period <= t:
                active = False
                low_index += 1
            tags = []
            if k in starts:
                active = True
                count = 0
                previous = None
                tags.append(starts[k].tag)
            if not active:
                continue
            tags += [point.tag for point in others.get(k, [])]
            if previous is not None and t - previous > 35 * NS:
                tags.append(-k - 1)
            delivered.append((k, count % 4 == 3, tags))
            count += 1
            previous = t
        return delivered

    # CHANNELS

    def _run_channel(self, c, variant, lag):
        port = c // 2
        times = self.sample_times[port]
        delivered = self._delivery(port, variant)
        points = {point.tag: point for point in self.points[port]}
        changes = []
        for window, config, kind in self.configs[c]:
            if kind == "change":
                middle = (window[0] + window[1]) // 2 - SAMPLE_IN[0]
                changes.append((bisect.bisect_left(times, middle), config))
        change_index = 0
        channel = Channel(ChannelConfig(), lag)
        for k, last, tags in delivered:
            while change_index < len(changes) and changes[change_index][0] <= k:
                # K, M, L and G take effect only through a restart, so a change
                # keeps the shaper sizes that the channel restarted with
                current = channel.config
                channel.config = replace(changes[change_index][1], rise=current.rise,
                                         flat=current.flat, slow_rise=current.slow_rise,
                                         slow_flat=current.slow_flat)
                change_index += 1
            mine = [tag for tag in tags if tag < 0 or c in points[tag].channels]
            if mine:
                tag = max(mine) if any(t > 0 for t in mine) else mine[0]
                when = times[k]
                if tag > 0 and not points[tag].epoch:
                    when = max(when, points[tag].dead_from[1])
                config = self._config_at(c, when)
                channel.restart(config, tag)
            channel.sample(k, self.signal_values[c][k], last)
        channel.finish()
        return channel

    def _channels(self):
        self.signal_values = []
        for c in range(4):
            count = len(self.sample_times[c // 2])
            self.signal_values.append(self.signals[c].render(count))
        self.results = []
        for c in range(4):
            port = c // 2
            width = max([len(point.options) for point in self.points[port]] + [1])
            runs = [(variant, 0) for variant in range(min(width, 12))]
            runs += [(0, lag) for lag in (1, 2, 3)]
            reference = None
            all_runs = []
            for variant, lag in runs:
                channel = self._run_channel(c, variant, lag)
                all_runs.append(channel)
                if reference is None:
                    reference = channel
                    continue
                self._compare(c, reference, channel)
            self.results.append(all_runs)

    @staticmethod
    def _compare(c, reference, other):
        for a, b in zip(reference.events, other.events):
            if (a.energy, a.rise) != (b.energy, b.rise) or abs(a.capture_k - b.capture_k) > 4:
                raise NotRobust(c, min(a.trigger_k, b.trigger_k), "event differs")
        if len(reference.events) != len(other.events):
            shorter = min(reference, other, key=lambda ch: len(ch.events))
            longer = max(reference, other, key=lambda ch: len(ch.events))
            raise NotRobust(c, longer.events[len(shorter.events)].trigger_k, "event count differs")
        for a, b in zip(reference.rejected, other.rejected):
            if a != b:
                raise NotRobust(c, min(a, b), "pile-up rejection differs")
        if len(reference.rejected) != len(other.rejected):
            extra = (reference.rejected + other.rejected)
            raise NotRobust(c, max(extra), "pile-up rejection count differs")
        if [t.dead for t in reference.transitions] != [t.dead for t in other.transitions]:
            for a, b in zip(reference.transitions, other.transitions):
                if a.dead != b.dead or (a.kind == "sample" and b.kind == "sample" and a.ref != b.ref):
                    raise NotRobust(c, a.ref if a.kind != "restart" else b.ref, "dead time differs")
            raise NotRobust(c, reference.transitions[-1].ref, "dead time differs")

    def _time_window(self, c, kind, ref, channel):
        port = c // 2
        times = self.sample_times[port]
        if kind == "sample":
            t = times[ref]
            return (t + SAMPLE_IN[0] + SAMPLE_DEAD[0], t + SAMPLE_IN[1] + SAMPLE_DEAD[1])
        if kind == "step":
            t = times[ref]
            return (t + SAMPLE_IN[0] + STEP_DONE[0], t + SAMPLE_IN[1] + STEP_DONE[1])
        if ref < 0:
            k = -ref - 1
            t = times[k - 1]
            return (t + SAMPLE_IN[0] + GAP_DEAD[0], t + SAMPLE_IN[1] + GAP_DEAD[1])
        if ref == 0:
            return (0, 0)
        for point in self.points[port]:
            if point.tag == ref:
                return point.dead_from
        raise ScenarioError(f"unknown restart {ref}")

    def _dead_intervals(self, c, refill=False):
        """Dead intervals of channel c as (shortest, longest) pairs over all variants.

        refill: the intervals in which the channel refills, rather than all its dead time.
        """
        versions = []
        for channel in self.results[c]:
            intervals = []
            start = None
            for transition in (channel.refill_transitions if refill else channel.transitions):
                window = self._time_window(c, transition.kind, transition.ref, channel)
                if transition.dead:
                    start = window
                elif start is not None:
                    intervals.append((start, window))
                    start = None
            if start is not None:
                intervals.append((start, (1 << 62, 1 << 62)))
            versions.append(intervals)
        result = []
        for group in zip(*versions):
            start_low = min(item[0][0] for item in group)
            start_high = max(item[0][1] for item in group)
            end_low = min(item[1][0] for item in group)
            end_high = max(item[1][1] for item in group)
            result.append(((start_high, end_low), (start_low, end_high)))
        return result

    # DWELLS

    def _runs(self):
        """Acquisition runs: (start window, end window, ended by reset)."""
        runs = []
        current = None
        events = [(window[0], "run", (window, level)) for window, level in self.run_changes]
        events += [(low, "reset", (low, high)) for low, high in self.resets]
        for _, kind, details in sorted(events):
            if kind == "reset":
                if current is not None:
                    runs.append((current, (details[0], details[0]), True))
                    current = None
                continue
            window, level = details
            if level and current is None:
                current = window
            elif not level and current is not None:
                runs.append((current, window, False))
                current = None
        if current is not None:
            raise ScenarioError("run still set at the end of the scenario")
        return runs

    def _blanks(self):
        blanks = []
        rise = None
        for time, level in sorted(self.blank_changes):
            if level:
                rise = time
            elif rise is not None:
                blanks.append((rise, time))
                rise = None
        return blanks

    def _edges(self):
        edges = []
        level = 0
        for time, new in sorted(self.advance):
            if new and not level and not any(low <= time <= high for low, high in self.resets):
                edges.append(time)
            level = new
        return edges

    def _dwells(self):
        blanks = self._blanks()
        edges = self._edges()
        self.pixels = []            # dicts, in link order
        self.blank_windows = [(rise + STROBE[1], fall + STROBE[0], rise + STROBE[0], fall + STROBE[1])
                              for rise, fall in blanks]
        for run_index, (start, end, by_reset) in enumerate(self._runs()):
            inside = [e for e in edges if start[1] + STROBE[1] < e + STROBE[0]
                      and e + STROBE[1] < end[0]]
            for e in edges:
                if overlap((e + STROBE[0], e + STROBE[1]), (start[0], start[1] + STROBE[1])) or \
                        overlap((e + STROBE[0], e + STROBE[1]), (end[0], end[1] + STROBE[1])):
                    raise ScenarioError(f"pixel_advance at {e} meets a run change")
            for number, e in enumerate(inside):
                begin = (e + STROBE[0], e + STROBE[1])
                if number + 1 < len(inside):
                    nxt = inside[number + 1]
                    finish = (nxt + STROBE[0], nxt + STROBE[1])
                    length = (nxt - e - 2 * CORE_PERIOD, nxt - e + 2 * CORE_PERIOD)
                else:
                    finish = (end[0], end[1] + STROBE[1])
                    length = (finish[0] - begin[1], finish[1] - begin[0])
                blanked = [0, 0]
                for rise, fall in blanks:
                    nominal = max(0, min(fall, finish[0]) - max(rise, e))
                    if nominal:
                        blanked[0] += nominal - 2 * CORE_PERIOD
                        blanked[1] += nominal + 2 * CORE_PERIOD
                self.pixels.append({
                    "run": run_index, "number": number, "begin": begin, "finish": finish,
                    "dwell": (max(0, length[0] - blanked[1]) // CORE_PERIOD,
                              -(-(length[1] - blanked[0]) // CORE_PERIOD)),
                    "by_reset": by_reset and number + 1 == len(inside),
                    "run_end": end,
                })
        self._assign_events()
        self._bank_model()
        self._live_times()

    def _calibration_at(self, c, window):
        calibration = Calibration()
        for change, value in self.calibrations[c]:
            if overlap(change, window):
                raise ScenarioError(f"channel {c} calibration changes while an event is captured")
            if change[1] <= window[0]:
                calibration = value
        return calibration

    def _assign_events(self):
        self.events = []
        for c in range(4):
            runs = self.results[c]
            reference = runs[0]
            times = self.sample_times[c // 2]
            for index, event in enumerate(reference.events):
                ks = [run.events[index].capture_k for run in runs]
                window = (times[min(ks)] + SAMPLE_IN[0] + STEP_DONE[0],
                          times[max(ks)] + SAMPLE_IN[1] + STEP_DONE[1])
                item = ChannelEvent(c, event.energy, event.rise, window, event.capture_k)
                self.events.append(item)
                vanish = True
                for pixel in self.pixels:
                    key = (pixel["run"], pixel["number"])
                    outer = (pixel["begin"][0], pixel["finish"][1])
                    inner = (pixel["begin"][1], pixel["finish"][0])
                    if not overlap(window, outer):
                        continue
                    if any(overlap(window, (low, high)) for _, _, low, high in self.blank_windows):
                        blanked_surely = any(low <= window[0] and window[1] <= high
                                             for low, high, _, _ in self.blank_windows)
                        if blanked_surely:
                            continue
                        item.pixels.add(key)
                        continue
                    item.pixels.add(key)
                    if inner[0] <= window[0] and window[1] <= inner[1]:
                        item.certain = key
                        vanish = False
                item.may_vanish = vanish
                if item.pixels:
                    item.bin = event_bin(item.energy, item.rise, self._calibration_at(c, window))

    def _bank_model(self):
        by_run = {}
        for pixel in self.pixels:
            by_run.setdefault(pixel["run"], []).append(pixel)
        for run, pixels in by_run.items():
            dwells = []
            for pixel in pixels:
                key = (pixel["run"], pixel["number"])
                words = {(e.channel, e.bin >> 1) for e in self.events if key in e.pixels}
                begin = (pixel["begin"][0] + pixel["begin"][1]) // 2
                finish = (pixel["finish"][0] + pixel["finish"][1]) // 2
                dwells.append(Dwell(begin, finish, len(words)))
            summary = bank_outcomes(dwells, self.ready_changes)
            for pixel, result in zip(pixels, summary):
                pixel["outcomes"] = set(result["outcomes"]) or {"L"}
                if pixel["by_reset"]:
                    pixel["outcomes"] = {"L"}
                if result["open"] is None:
                    pixel["open"] = None
                elif pixel["outcomes"] == {"F"}:
                    pixel["open"] = (pixel["begin"][0], pixel["begin"][1] + BANK_OPEN[1])
                else:
                    spread = 300 * NS
                    pixel["open"] = (result["open"][0] - spread, result["open"][1] + spread)
                    if result["never_opens"]:
                        pixel["open"] = (pixel["open"][0], pixel["finish"][1])
                pixel["finished"] = result["finished"]
                pixel["cut"] = any(low > pixel["begin"][0] and
                                   (pixel["finished"] is None or pixel["finished"] > low)
                                   for low, _ in self.resets)

    def _live_times(self):
        dead = [self._dead_intervals(c) for c in range(4)]
        for pixel in self.pixels:
            lives = []
            for c in range(4):
                if pixel["open"] is None:
                    lives.append((0, 0))
                    continue
                short = [item[0] for item in dead[c]]
                long = [item[1] for item in dead[c]]
                blanks_short = [(low, high) for low, high, _, _ in self.blank_windows]
                blanks_long = [(low, high) for _, _, low, high in self.blank_windows]
                late = (max(pixel["begin"][0], pixel["open"][0]), pixel["finish"][1])
                early = (max(pixel["begin"][1], pixel["open"][1]), pixel["finish"][0])
                span_long = late[1] - late[0] - measure(blanks_short, late) - measure(short, late, blanks_short)
                span_short = max(0, early[1] - early[0]) - measure(blanks_long, early) \
                    - measure(long, early, blanks_long) if early[1] > early[0] else 0
                high = min(pixel["dwell"][1], span_long // CORE_PERIOD + 2)
                low = max(0, span_short // CORE_PERIOD - 2)
                if "P" in pixel["outcomes"] or "H" in pixel["outcomes"]:
                    low = 0
                lives.append((low, high))
            pixel["live"] = lives

    # RESPONSES

    def _samples_delivered(self, port, window):
        """Range of SAMPLES counts at a read executed in window."""
        counts = []
        width = max([len(point.options) for point in self.points[port]] + [1])
        for variant in range(min(width, 12)):
            delivered = self._delivery(port, variant)
            times = self.sample_times[port]
            low = high = 0
            # the count restarts at the port's last reset before the read
            last_reset = max([release[1] for _, _, release in self.port_resets[port]
                              if release[1] <= window[0]] + [0])
            for k, _, _ in delivered:
                t = times[k]
                if t < last_reset - 4 * self.adc_periods[port]:
                    continue
                if t + SAMPLE_IN[1] <= window[0]:
                    low += 1
                if t + SAMPLE_IN[0] <= window[1]:
                    high += 1
            counts.append((low, high))
        return min(c[0] for c in counts), max(c[1] for c in counts)

    def _counter_at(self, c, name, window):
        """Range of TRIGGERS, PILEUPS or EVENTS of channel c at a read."""
        reference = self.results[c][0]
        times = self.sample_times[c // 2]
        last_reset = max([high for low, high in self.resets if high <= window[0]] + [0])
        low = high = 0
        if name == "events":
            for event in self.events:
                if event.channel != c or event.capture[0] < last_reset:
                    continue
                if event.capture[1] <= window[0] and event.certain:
                    low += 1
                if event.capture[0] <= window[1] and event.pixels:
                    high += 1
            return low, high
        log = [(k, 1) for k in reference.trigger_log] if name == "triggers" else reference.pileup_log
        for k, weight in log:
            t = times[k]
            if t < last_reset:
                continue
            if t + SAMPLE_IN[1] + SAMPLE_DEAD[1] <= window[0]:
                low += weight
            if t + SAMPLE_IN[0] <= window[1]:
                high += weight
        return low, high

    def _responses(self):
        self.expected_responses = []
        for packet, values, errors, drops in self.read_results:
            spec = packet.read
            address = spec["address"]
            window = packet.execute
            kind, mask, low, high = 0, spec["mask"], 0, 0
            if spec["drop"] == "dropped":
                continue
            if spec["figure"] is not None:
                kind, low, high = 2, spec["figure"], 0
            elif spec["expect"] is not None:
                low, high = spec["expect"]
            elif address == R.READ_DROPS:
                kind, low, high = 1, drops, drops
            elif address == R.CMD_ERRORS:
                low, high = errors[0], errors[0] + errors[1]
            elif address in (R.ADC_A_DROPS, R.ADC_B_DROPS, R.RESET):
                low = high = 0
            elif address == R.ID:
                low = high = R.CHIP_ID
            elif address == R.BIST_FLAGS:
                low = high = self.bist_result.flags_at(window)
                if low is None:
                    raise ScenarioError(f"BIST_FLAGS read at {window[0]} while the flags may change")
            elif R.SAMPLES_LOW(0) <= address <= R.SAMPLES_HIGH(3):
                c = (address - R.SAMPLES_LOW(0)) // 2
                count = self._samples_delivered(c // 2, window)
                if (address - R.SAMPLES_LOW(0)) % 2 == 0:
                    if count[0] >> 16 != count[1] >> 16:
                        raise ScenarioError("sample count read across a 16-bit wrap")
                    low, high = count[0] & 0xFFFF, count[1] & 0xFFFF
                else:
                    low, high = count[0] >> 16, count[1] >> 16
            elif address >= 0x40 and (address - 0x40) % 16 in (R.TRIGGERS, R.EVENTS, R.PILEUPS):
                c = (address - 0x40) // 16
                name = {R.TRIGGERS: "triggers", R.EVENTS: "events",
                        R.PILEUPS: "pileups"}[(address - 0x40) % 16]
                low, high = self._counter_at(c, name, window)
                if low >> 16 != high >> 16:
                    raise ScenarioError("counter read across a 16-bit wrap")
                low &= 0xFFFF
                high &= 0xFFFF
            elif address in values:
                low = high = values[address]
            elif address == R.STATUS or (address >= 0x40 and (address - 0x40) % 16 == R.CHANNEL_STATUS):
                raise ScenarioError("a status read needs an explicit expectation")
            else:
                low = high = 0
            if address == R.STATUS and spec["expect"] is not None:
                mask, low, high = self._status_result(window, mask, low, high)
            if address >= 0x40 and (address - 0x40) % 16 == R.CHANNEL_STATUS:
                self._check_refill(address, window, mask, low, high)
            optional = int(spec["drop"] == "optional")
            self.expected_responses.append((address, kind, mask, low, high, optional, packet))

    def _check_refill(self, address, window, mask, low, high):
        """A channel STATUS read that expects the refill bit set must fall inside a refill."""
        if not mask & R.CHANNEL_STATUS_REFILL or not low & high & R.CHANNEL_STATUS_REFILL:
            return
        c = (address - 0x40) // 16
        if not any(start <= window[0] and window[1] <= finish
                   for (start, finish), _ in self._dead_intervals(c, refill=True)):
            raise ScenarioError(f"channel {c} STATUS read at {window[0]} expects refill "
                                f"outside a sure refill")

    def _status_result(self, window, mask, low, high):
        """Adds the BIST result bits to a STATUS expectation wherever the model knows them."""
        bits = R.STATUS_BIST_PASS | R.STATUS_BIST_FAIL
        result = self.bist_result.result_at(window)
        if result is None or low != high:
            return mask, low, high
        value = result[0] * R.STATUS_BIST_PASS + result[1] * R.STATUS_BIST_FAIL
        if (low ^ value) & mask & bits:
            raise ScenarioError(f"STATUS read at {window[0]} expects BIST result bits "
                                f"{low & mask & bits:#x}, the model gives {value:#x}")
        low = high = (low & mask & ~bits) | value
        return mask | bits, low, high

    # CASE FILES

    def _event_limits(self):
        """Per pixel key: its possible events in capture order, and the pair lines."""
        pixels = {(p["run"], p["number"]): p for p in self.pixels}
        orders = {key: [] for key in pixels}
        pairs = {}
        blanks = [(low, high) for _, _, low, high in self.blank_windows]

        def regions(pixel):
            if pixel["open"] is None:
                return None, None
            if pixel["outcomes"] == {"F"}:
                can = (pixel["begin"][0], pixel["finish"][1])
                sure = (pixel["begin"][1], pixel["finish"][0])
            else:
                can = (max(pixel["begin"][0], pixel["open"][0]), pixel["finish"][1])
                sure = (max(pixel["begin"][1], pixel["open"][1]), pixel["finish"][0])
            return can, sure

        outcomes = []           # per event: (channel, bin, possible keys, sure keys)
        for event in sorted(self.events, key=lambda e: e.capture[0]):
            window = event.capture
            blanked = any(overlap(window, b) for b in blanks)
            possible = []
            sure = []
            for key in sorted(event.pixels):
                can, inner = regions(pixels[key])
                if can is None or not overlap(window, can):
                    continue
                certain = (not blanked and event.certain == key
                           and inner[0] <= window[0] and window[1] <= inner[1])
                possible.append(key)
                if certain:
                    sure.append(key)
                orders[key].append((event.channel, event.bin, int(certain), window))
            if len(possible) == 2:
                a, b = pixels[possible[0]], pixels[possible[1]]
                if (not blanked and a["outcomes"] == {"F"} and b["outcomes"] == {"F"}
                        and a["begin"][1] <= window[0] and window[1] <= b["finish"][0]):
                    sure = possible
                pairs.setdefault((possible[0], possible[1], event.channel, event.bin), [0, 0])
            elif len(possible) > 2:
                raise ScenarioError("an event may land in three pixels")
            outcomes.append((event.channel, event.bin, possible, sure))
        for (first, second, channel, bin_number), line in pairs.items():
            for event_channel, event_bin, possible, sure in outcomes:
                if (event_channel, event_bin) != (channel, bin_number):
                    continue
                if sure and set(possible) <= {first, second}:
                    line[0] += 1
                if first in possible or second in possible:
                    line[1] += 1
        return orders, pairs

    def write_case(self, directory):
        name = self.name
        banner = "# generated by model/gen_cases.py; do not edit\n"
        epochs = sorted(low for low, _ in self.resets)

        def epoch_of(time):
            return bisect.bisect_right(epochs, time) - 1

        with open(f"{directory}/{name}.stim", "w") as out:
            out.write(banner)
            out.write(f"watchdog {self.watchdog}\n")
            for port in (0, 1):
                out.write(f"adc_period {port} {self.adc_periods[port]}\n")
            current = None
            watch = [(time, -1, text) for time, text in self.bist_result.watch()]
            for time, _, text in sorted(self.actions + watch):
                relative = time % SEGMENT
                if relative != current:
                    out.write(f"at {relative}\n")
                    current = relative
                if text.startswith("sync_bist"):
                    # the bench counts cycles from the wait; the result may not come before
                    # the run that the request started can have ended
                    earliest = -(-(self.bist_result.earliest[time] - time) // CORE_PERIOD)
                    words = text.split()
                    text = " ".join([words[0], words[1], str(max(0, earliest))] + words[2:])
                out.write(text + "\n")
                if text.startswith("sync_bist"):
                    current = 0

        for port, suffix in ((0, "a"), (1, "b")):
            even = self.signal_values[2 * port]
            odd = self.signal_values[2 * port + 1]
            with open(f"{directory}/{name}_adc_{suffix}.hex", "w") as out:
                out.write(f"// generated by model/gen_cases.py; do not edit\n")
                for a, b in zip(even, odd):
                    out.write(f"{b << 14 | a:07x}\n")

        orders, pairs = self._event_limits()
        with open(f"{directory}/{name}.exp", "w") as out:
            out.write(banner)
            out.write(f"samples {len(self.signal_values[0])} {len(self.signal_values[2])}\n")
            for pixel in self.pixels:
                key = (pixel["run"], pixel["number"])
                mask = 0
                for outcome in pixel["outcomes"]:
                    mask |= OUTCOME_BITS[outcome]
                if pixel.get("cut"):
                    mask |= CUT
                events = []
                counters = {}
                for channel, bin_number, certain, window in orders[key]:
                    order = counters.get(channel, 0)
                    counters[channel] = order + 1
                    events.append((channel, bin_number, certain, 1, order))
                if "P" in pixel["outcomes"]:
                    seen = set()
                    for channel, bin_number, *_ in events:
                        if (channel, bin_number) in seen:
                            raise ScenarioError(f"pixel {key}: bins repeat in a pixel that may open late")
                        seen.add((channel, bin_number))
                lives = " ".join(f"{low} {high}" for low, high in pixel["live"])
                epoch = epoch_of(pixel["begin"][0])
                out.write(f"pixel {epoch} {pixel['run']} {pixel['number']} {mask} "
                          f"{pixel['dwell'][0]} {pixel['dwell'][1]} {lives} {len(events)}\n")
                for channel, bin_number, low, high, order in events:
                    out.write(f"ev {channel} {bin_number} {low} {high} {order}\n")
            index = {(p["run"], p["number"]): i for i, p in enumerate(self.pixels)}
            for (first, second, channel, bin_number), (low, high) in sorted(pairs.items()):
                out.write(f"pair {index[first]} {index[second]} {channel} {bin_number} {low} {high}\n")
            for address, kind, mask, low, high, optional, packet in self.expected_responses:
                when = packet.execute[1] if optional else packet.execute[0]
                out.write(f"resp {epoch_of(when)} {address} {kind} {mask} "
                          f"{low} {high} {optional}\n")
            for figure in self.figures:
                out.write("figure " + " ".join(str(v) for v in figure) + "\n")
            for first, second, numbers in self.twins:
                if self.signal_values[first] != self.signal_values[second]:
                    raise ScenarioError(f"twin channels {first} and {second} differ in their signals")
                for i, pixel in enumerate(self.pixels):
                    if numbers is None or pixel["number"] in numbers:
                        out.write(f"twin {i} {first} {second}\n")
            out.write("done\n")
