# ----------------------------------------------------------------------------
# schedule.py  Cycle model of FFT issue, hold and search sequencing
# ----------------------------------------------------------------------------

from model.combiner import DRAIN_CYCLES
from model.detector import search_cycles

KIND_A       = 0
KIND_B       = 1
KIND_INVERSE = 2

# ----------------------------------------------------------------------------
# Engine timing, in clk_core cycles
# ----------------------------------------------------------------------------

FIRST_ISSUE = 1      # pass_start to the first issue
FUSED_GAP   = 12     # last stage 1 issue to the first stage 2 issue
STAGE_GAP   = 7      # last issue of stages 2 to 8 to the next first issue
SINK_DELAY  = 7      # stage 9 issue to snk_valid
PASS_TAIL   = 9      # last stage 9 issue to pass_done
STOP_TAIL   = 12     # first cycle of seq_stop to pass_done

# ----------------------------------------------------------------------------
# Sequencer timing
# ----------------------------------------------------------------------------

# Search start accepted in cycle 0, first pass_start or hyp_load in cycle 1.
# Every later step follows the event that ends the one before by one cycle.
STEP_GAP = 1


def half_rate(kind, stage):
    return kind != KIND_INVERSE and stage in (1, 9)


def issue_times(kind, first):
    """Issue cycle of every butterfly of an unhindered pass, by stage."""
    times = []
    cycle = first
    for stage in range(1, 10):
        if stage > 1:
            cycle = times[-1][-1] + (FUSED_GAP if stage == 2 else STAGE_GAP)
        step = 2 if half_rate(kind, stage) else 1
        times.append([cycle + step * bfly for bfly in range(256)])
    return times


class Pass:
    """One engine pass from its pass_start cycle."""

    def __init__(self, kind, start, release=0, stop=None):
        self.kind = kind
        self.start = start
        first = max(start + FIRST_ISSUE, release)
        times = issue_times(kind, first)
        self.last_issue = times[-1][-1]
        self.last_sink = self.last_issue + SINK_DELAY
        self.done = self.last_issue + PASS_TAIL
        self.stopped = False

        fired = {}
        for stage, row in enumerate(times, start=1):
            for bfly, cycle in enumerate(row):
                fired[cycle] = (stage, bfly)

        # A stop seen while butterflies remain ends the pass after the drain
        limit = self.last_issue
        if stop is not None and start + FIRST_ISSUE <= stop <= self.last_issue:
            limit = stop
            self.stopped = True
            self.done = stop + STOP_TAIL

        self.trace = []
        pending = (1, 0)
        for cycle in range(start + FIRST_ISSUE, limit + 1):
            fires = cycle in fired and not (self.stopped and cycle == limit)
            if fires:
                stage, bfly = fired[cycle]
                self.trace.append((cycle, "issue", stage, bfly))
                pending = (stage, bfly + 1) if bfly < 255 else (stage + 1, 0)
            else:
                self.trace.append((cycle, "hold") + pending)


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def hypotheses(grid_count):
    return grid_count if grid_count > 0 else 1


def search(grid_count, window, a_passes, abort_cycle=None,
           drain_cycles=DRAIN_CYCLES, search_length=search_cycles):
    """Sequencer and engine timing of one search.

    Returns the trace, ref_cycles, hyp_cycles_max, the (hyp_load cycle,
    length) of every completed hypothesis, the number of completed A passes
    and the cycle of search_done.
    """
    stop = None if abort_cycle is None else abort_cycle + 1
    trace = []
    spans = []
    a_done = 0
    ref_cycles = 0

    def stopped(cycle):
        return stop is not None and cycle >= stop

    def run(kind, start, release=0):
        engine = Pass(kind, start, release, stop)
        trace.extend(engine.trace)
        return engine

    # Each step returns the cycle of the next state, or None once the stop
    # has sent the sequencer to its end state in that cycle.
    def steps():
        nonlocal a_done, ref_cycles
        cycle = 1
        if a_passes:
            for block in range(4):
                if stopped(cycle):
                    return cycle + 1
                engine = run(KIND_A, cycle)
                cycle = engine.done + 1
                if stopped(engine.done):
                    return cycle
                a_done += 1

        for hypothesis in range(hypotheses(grid_count)):
            if stopped(cycle):
                return cycle + 1
            load = cycle
            if hypothesis == 0:
                ref_cycles = load
            cycle = load + STEP_GAP

            last_sink = None
            for block in range(4):
                if stopped(cycle):
                    return cycle + 1
                engine = run(KIND_B, cycle)
                cycle = engine.done + 1
                if stopped(engine.done):
                    return cycle
                last_sink = engine.last_sink

            if stopped(cycle):
                return cycle + 1
            # comb_busy falls at last_sink + drain and is registered once
            engine = run(KIND_INVERSE, cycle, last_sink + drain_cycles + 1)
            cycle = engine.done + 1
            if stopped(engine.done):
                return cycle

            if stopped(cycle):
                return cycle + 1
            search_done = cycle + search_length(window)
            cycle = search_done + 1
            if stopped(search_done):
                return cycle
            spans.append((load, search_done + 1 - load))
        return cycle

    done_cycle = steps()
    return {
        "trace": trace,
        "ref_cycles": ref_cycles,
        "hyp_cycles_max": max((length for _, length in spans), default=0),
        "spans": spans,
        "a_done": a_done,
        "done_cycle": done_cycle,
        "aborted": stop is not None and stop <= done_cycle,
    }
