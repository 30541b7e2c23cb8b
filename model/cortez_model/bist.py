from dataclasses import dataclass

from .timing import BIST_CLEAR, BIST_RUN_MIN, CORE_PERIOD, SEGMENT

# What an edge of bist_start does, as the scenario states it
OUTCOMES = ("run", "dropped", "ignored", "retry")

PASS = (1, 0)
FAIL = (0, 1)
CLEAR = (0, 0)
FOREVER = 1 << 62


class BistError(Exception):
    pass


@dataclass
class Span:
    begin: int
    end: int
    result: tuple           # (bist_pass, bist_fail), or None where it may change
    flags: int = 0          # BIST_FLAGS, or None where it may change


def run_level(run_changes, resets, window):
    """The run bit over a window: 0, 1, or None where a write or a reset may change it."""
    changes = [(w, level) for w, level in run_changes]
    changes += [((low, low), 0) for low, _ in resets]
    level = 0
    for (first, last), new in sorted(changes, key=lambda change: change[0][0]):
        if first >= window[1]:
            break
        if last > window[0]:
            return None
        level = new
    return level


class BistResult:
    """bist_pass, bist_fail, STATUS bits 1 and 2 and BIST_FLAGS over a scenario.

    Every edge that the controller sees while idle clears the result, with run set or not, and
    only with run clear does the request wait for its run. Edges while a request waits or runs
    change nothing. A run's result appears when the bench sees it, at the start of the segment
    after the wait for it.
    """

    def __init__(self, resets, edges, syncs, run_changes):
        """resets: (low, high); edges: (time, outcome); syncs: (time, result, flags, settled),
        where a settled wait comes after its run has ended; run_changes: (execute window, level)
        of the run bit."""
        self.spans = []
        self.earliest = {}      # time of a wait -> first time its result may come
        events = [(low, 0, "reset", high) for low, high in resets]
        events += [(time, 2, "edge", outcome) for time, outcome in edges]
        events += [(time, 3, "sync", details) for time, *details in syncs]
        for time, outcome in edges:
            if outcome == "dropped":
                events.append((self._drop_time(time, run_changes, resets), 1, "drop", time))

        state = "idle"
        result, flags, start = None, 0, 0
        requested = None
        for time, _, kind, details in sorted(events):
            if kind == "reset":
                # rst_n clears the result at once; before the first reset the pins are unknown
                if time == 0 or (result, flags) != (CLEAR, 0):
                    settle = details if time == 0 else time + 2 * CORE_PERIOD
                    self._close(start, time, result, flags)
                    self._close(time, settle, None, None)
                    result, flags, start = CLEAR, 0, settle
                state = "idle"

            elif kind == "drop":
                if state == "waits":
                    state = "idle"

            elif kind == "edge":
                if details not in OUTCOMES:
                    raise BistError(f"unknown BIST outcome '{details}'")
                if details == "retry":
                    if state == "idle":
                        raise BistError(f"the retry at {time} finds no request waiting or running")
                    continue
                if state != "idle":
                    raise BistError(f"the edge at {time} meets a request that {state}")
                level = run_level(run_changes, resets, (time - 2 * CORE_PERIOD, time + BIST_CLEAR[1]))
                if level is None:
                    raise BistError(f"run may change around the BIST edge at {time}")
                if (details == "ignored") != bool(level):
                    raise BistError(f"the edge at {time} is '{details}' with run at {level}")
                if (result, flags) != (CLEAR, 0):
                    self._close(start, time + BIST_CLEAR[0], result, flags)
                    self._close(time + BIST_CLEAR[0], time + BIST_CLEAR[1], None, None)
                    result, flags, start = CLEAR, 0, time + BIST_CLEAR[1]
                state = {"run": "runs", "dropped": "waits", "ignored": "idle"}[details]
                requested = time

            else:
                expected, expected_flags, settled = details
                if state != "runs":
                    raise BistError(f"a wait for a BIST result at {time} with no run")
                if expected not in (PASS, FAIL) or (expected == FAIL) != (expected_flags != 0):
                    raise BistError(f"result {expected} with flags {expected_flags:#x}")
                earliest = requested + BIST_RUN_MIN
                if settled and time < earliest:
                    raise BistError(f"the wait at {time} comes before the run can have ended")
                self.earliest[time] = time if settled else earliest
                # the flags are live during the March, so a failing run's may rise at any time
                if settled:
                    self._close(start, earliest, CLEAR, None if expected_flags else 0)
                    self._close(earliest, time, None, None)
                else:
                    self._close(start, time, CLEAR, None if expected_flags else 0)
                begin = (time // SEGMENT + 1) * SEGMENT
                state, result, flags, start = "idle", expected, expected_flags, begin
        if state == "runs":
            raise BistError("a BIST run has no wait for its result")
        self._close(start, FOREVER, result, flags)

    @staticmethod
    def _drop_time(edge, run_changes, resets):
        later = [window for window, level in run_changes if level and window[0] > edge]
        if not later:
            raise BistError(f"the request at {edge} is to be dropped, but run is never set after it")
        following = [low for low, _ in resets if low > edge]
        if following and following[0] < min(later)[0]:
            raise BistError(f"the request at {edge} is ended by a reset before run is set")
        return min(later)[1]

    def _close(self, begin, end, result, flags):
        if end > begin:
            self.spans.append(Span(begin, end, result, flags))

    def _within(self, window):
        return [span for span in self.spans if span.begin <= window[1] and window[0] < span.end]

    def result_at(self, window):
        """(bist_pass, bist_fail) over a whole window, or None where it may change in it."""
        values = {span.result for span in self._within(window)}
        return values.pop() if len(values) == 1 else None

    def flags_at(self, window):
        values = {span.flags for span in self._within(window)}
        return values.pop() if len(values) == 1 else None

    def watch(self):
        """(time, text) of each change in what the bench holds the pins to, cycle by cycle."""
        lines = []
        previous = "off"
        for span in self.spans:
            value = "off" if span.result is None else span.result
            if value == previous:
                continue
            if value == "off":
                lines.append((span.begin, "watch_pins_off"))
            else:
                lines.append((span.begin, f"watch_pins {value[0]} {value[1]}"))
            previous = value
        return lines
