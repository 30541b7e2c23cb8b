from dataclasses import dataclass, replace

FAST_LENGTH = 8


@dataclass(frozen=True)
class ChannelConfig:
    rise: int = 3               # K
    flat: int = 2               # M
    threshold: int = 200
    pileup: int = 8
    ramp_threshold: int = 4000
    veto: int = 0
    baseline_shift: int = 4
    energy_shift: int = 5
    slow_rise: int = 16         # L of the port
    slow_flat: int = 8          # G of the port

    def with_port(self, slow_rise, slow_flat):
        return replace(self, slow_rise=slow_rise, slow_flat=slow_flat)

    @property
    def slow_length(self):
        return 2 * self.slow_rise + self.slow_flat


@dataclass
class Event:
    capture_k: int              # port sample index of the last sample of the capture step
    energy: int
    rise: int
    trigger_k: int
    step: int                   # capture step mc, counted from the restart


@dataclass
class Transition:
    dead: bool
    kind: str                   # "restart", "sample" or "step"
    ref: int                    # restart tag, or the port sample index


def clamp(value, low, high):
    return max(low, min(high, value))


class Channel:
    """Bit-exact channel processing on the samples that the top delivers.

    Steps are computed `lag` samples after their last sample. The plan's
    processing does not depend on this lag, so the case generator compares
    lags to find stimuli whose result would depend on the step latency.
    """

    def __init__(self, config, lag=0):
        self.lag = lag
        self.events = []
        self.transitions = []
        self.triggers = 0
        self.event_count = 0
        self.pileups = 0
        self.crossings = []     # port sample indices of trigger crossings
        self.rejected = []      # port sample indices of triggers rejected for pile-up
        self.ignored = []       # crossings inside refill or veto
        self.trigger_log = []   # port sample index of every trigger
        self.pileup_log = []    # (port sample index, PILEUPS increment)
        self.dead = None
        self.refill_transitions = []
        self.refilling = None
        self.refill_ends = []   # port sample index of the step that ended refill
        self.veto_ends = []
        self.restart(config, tag=0)

    # RESTART

    def restart(self, config, tag):
        self.config = config
        self.x = [0] * 32
        self.s = [0] * 256
        self.n = 0
        self.groups = 0
        self.queue = []
        self.f = 0
        self.group_sum = 0
        self.acc = 0
        self.pending = None
        self.window_open = False
        self.window_end = -1
        self.veto = False
        self.veto_wait = False
        self.veto_end = None
        self.rise_active = False
        self.rise_count = 0
        self.refill = True
        self.previous_trigger = None
        self.baseline = 0
        self.crossing_steps = []
        self._mark("restart", tag)

    def _channel_dead(self):
        return self.refill or self.veto or self.window_open

    def _mark(self, kind, ref):
        dead = self._channel_dead()
        if dead != self.dead:
            self.transitions.append(Transition(dead, kind, ref))
            self.dead = dead
        if self.refill != self.refilling:
            self.refill_transitions.append(Transition(self.refill, kind, ref))
            self.refilling = self.refill

    # SAMPLE

    def sample(self, k, value, last):
        self._run_due_steps()
        config = self.config
        n = self.n
        x = self.x
        K = config.rise
        M = config.flat
        L = config.slow_rise
        G = config.slow_flat

        x[n & 31] = value
        f_previous = self.f
        f = (f_previous + value - x[(n - K) & 31] - x[(n - K - M) & 31]
             + x[(n - 2 * K - M) & 31])
        assert -(1 << 19) <= f < (1 << 19)
        self.f = f

        if self.rise_active:
            if f > f_previous:
                self.rise_count = min(self.rise_count + 1, 255)
            else:
                self.rise_active = False

        crossing = f_previous < config.threshold <= f
        if crossing:
            self.crossing_steps.append(self.groups)
            self.crossings.append(k)

        if f <= -config.ramp_threshold and not self.refill:
            self.veto = True
            self.veto_wait = True
            self.veto_end = None
            self.pending = None
            self.rise_active = False

        if crossing and (self.refill or self.veto):
            self.ignored.append(k)
        elif crossing:
            self.triggers += 1
            self.trigger_log.append(k)
            step = self.groups
            reject = False
            pileups_before = self.pileups
            if self.pending is not None:
                self.pileups += 2
                self.pending = None
                self.rise_active = False
                reject = True
            elif self.previous_trigger is not None and n - self.previous_trigger < config.pileup:
                self.pileups += 1
                reject = True
            elif self.window_open:
                self.pileups += 1
                reject = True
            if reject:
                self.rejected.append(k)
                self.pileup_log.append((k, self.pileups - pileups_before))
                end = step + config.slow_length
                self.window_end = max(self.window_end, end) if self.window_open else end
                self.window_open = True
            else:
                self.pending = (step + L + (G >> 1), n, k)
                self.rise_active = True
                self.rise_count = 0
            self.previous_trigger = n

        self.n = n + 1
        self._mark("sample", k)

        self.group_sum += value
        if last:
            assert self.group_sum < (1 << 16)
            self.queue.append((self.groups, self.group_sum, k, n + self.lag))
            self.group_sum = 0
            self.groups += 1
            if self.lag == 0:
                self._run_due_steps()

    def _run_due_steps(self):
        while self.queue and self.queue[0][3] < self.n:
            step, total, k, _ = self.queue.pop(0)
            self._step(step, total, k)

    def finish(self):
        self.n += 1 << 30
        self._run_due_steps()

    # SLOW STEP

    def _step(self, m, total, k):
        config = self.config
        L = config.slow_rise
        G = config.slow_flat
        length = config.slow_length
        s = self.s
        s[m & 255] = total
        acc = (self.acc + total - s[(m - L) & 255] - s[(m - L - G) & 255]
               + s[(m - length) & 255])
        assert -(1 << 25) <= acc < (1 << 25)
        self.acc = acc

        if self.veto_wait:
            self.veto_end = m + max(config.veto, length) - 1
            self.veto_wait = False

        loaded = False
        if self.refill and m == length and self.n >= FAST_LENGTH:
            self.refill = False
            self.baseline = acc << 6
            self.refill_ends.append(k)
            loaded = True

        quiet = (not self.refill and not loaded and not self.veto and not self.window_open
                 and self.pending is None
                 and not any(m - length <= step <= m for step in self.crossing_steps))

        if self.pending is not None and self.pending[0] == m:
            energy = acc - (self.baseline >> 6)
            energy = clamp(energy >> config.energy_shift, 0, 65535)
            self.events.append(Event(k, energy, self.rise_count, self.pending[2], m))
            self.pending = None

        if quiet:
            baseline = self.baseline + (((acc << 6) - self.baseline) >> config.baseline_shift)
            assert -(1 << 31) <= baseline < (1 << 31)
            self.baseline = baseline

        if self.veto and self.veto_end is not None and m >= self.veto_end:
            self.veto = False
            self.veto_ends.append(k)
        if self.window_open and m >= self.window_end:
            self.window_open = False
        self.crossing_steps = [step for step in self.crossing_steps if step > m - length]
        self._mark("step", k)
