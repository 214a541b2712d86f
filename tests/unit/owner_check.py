#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# owner_check.py  Burst store owner bench against the model
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import owner  # noqa: E402

CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

# Sample side commands
SMP_BURST = 1
SMP_STRAY = 2
SMP_IDLE  = 3
SMP_RESET = 4

FOR_NOTHING = 0
FOR_SEARCH  = 1
FOR_SPECTRA = 2
FOR_SAMPLES = 3
FOR_EMPTY   = 4
FOR_FREE    = 5

# Core side actions and triggers, as in the bench
DO_START   = 1
DO_RELEASE = 2
DO_ABORT   = 3

AT_ONCE        = 0
AT_SPECTRA     = 3
AT_BUSY_FALL   = 4
AT_A3_DONE     = 5
AT_A3_BEFORE   = 6
AT_BUSY        = 7
AT_SAMPLES     = 8
AT_A_PASS      = 9

SMP_CYCLES    = 240000
BURST_CYCLES  = 6100
CORE_COMMANDS = 2600
DELAYS        = 1024


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def smp_word(kind, length=0, cut=0, gap=0, hold=0, wait=FOR_NOTHING, with_start=0, with_last=0):
    return ((with_last << 60) | (with_start << 56) | (wait << 48) | (kind << 44) | (length << 32)
            | (cut << 20) | (gap << 12) | hold)


def make_smp(rng):
    """Sample side scenarios, up to an estimate of the core cycles they take."""
    commands = []
    cycles = 0
    aims = []
    while cycles < SMP_CYCLES:
        choice = rng.random()
        gap = 0 if rng.random() < 0.7 else rng.randint(1, 40)
        with_start = rng.choice((0, DO_START, DO_RELEASE))
        with_last = rng.choice((0, 0, DO_START, DO_RELEASE))
        hold = rng.randint(5, 8)
        if choice < 0.55:
            # A captured burst, then a burst aimed at the owner it leads to,
            # with every pairing of owner and request in turn
            if not aims:
                aims = [(wait, request) for wait in (FOR_SEARCH, FOR_SPECTRA, FOR_SAMPLES, FOR_EMPTY)
                        for request in (0, DO_START, DO_RELEASE)]
                rng.shuffle(aims)
            wait, with_start = aims.pop()
            length = 2048 if rng.random() < 0.2 else rng.randint(1, 200)
            commands.append(smp_word(SMP_BURST, 2048, gap=gap, wait=FOR_FREE, with_last=with_last))
            commands.append(smp_word(SMP_BURST, length, gap=gap, wait=wait, with_start=with_start))
            cycles += BURST_CYCLES + length * 3
        elif choice < 0.60:
            commands.append(smp_word(SMP_BURST, 2048, gap=gap, with_start=with_start,
                                     with_last=with_last))
            cycles += BURST_CYCLES
        elif choice < 0.63:
            commands.append(smp_word(SMP_BURST, rng.randint(1, 200), gap=gap, with_start=with_start))
            commands.append(smp_word(SMP_BURST, 2048, gap=gap, with_last=with_last))
            cycles += BURST_CYCLES + 300
        elif choice < 0.73:
            commands.append(smp_word(SMP_BURST, 2048, cut=rng.randint(1, 200), gap=gap, hold=hold,
                                     with_start=with_start))
            cycles += 300
        elif choice < 0.78:
            cut = rng.randint(201, 2047)
            commands.append(smp_word(SMP_BURST, 2048, cut=cut, gap=gap, hold=hold))
            cycles += cut * 3
        elif choice < 0.83:
            length = rng.randint(201, 2047)
            commands.append(smp_word(SMP_BURST, length, gap=gap))
            cycles += length * 3
        elif choice < 0.88:
            commands.append(smp_word(SMP_STRAY, rng.randint(1, 40)))
        elif choice < 0.95:
            idle = rng.randint(1, 1000)
            commands.append(smp_word(SMP_IDLE, hold=idle))
            cycles += idle * 3
        else:
            commands.append(smp_word(SMP_RESET, hold=hold))
    return commands


# Weight, action, trigger and the longest wait for the trigger in cycles
CORE_MIX = (
    (4, DO_START, AT_ONCE, 0),
    (2, DO_RELEASE, AT_ONCE, 0),
    (2, DO_ABORT, AT_ONCE, 0),
    (2, DO_START, AT_SPECTRA, 3000),
    (2, DO_RELEASE, AT_SPECTRA, 3000),
    (2, DO_ABORT, AT_SPECTRA, 3000),
    (2, DO_START, AT_BUSY_FALL, 2000),
    (1, DO_RELEASE, AT_BUSY_FALL, 2000),
    (3, DO_ABORT, AT_A3_DONE, 3000),
    (1, DO_ABORT, AT_A3_BEFORE, 3000),
    (1, DO_START, AT_BUSY, 1000),
    (1, DO_RELEASE, AT_BUSY, 1000),
    (6, DO_START, AT_SAMPLES, 3000),
    (2, DO_ABORT, AT_A_PASS, 1500),
)


def make_core(rng):
    weights = [entry[0] for entry in CORE_MIX]
    commands = []
    for _ in range(CORE_COMMANDS):
        _, action, trigger, life = rng.choices(CORE_MIX, weights)[0]
        delay = rng.randint(0, 3) if rng.random() < 0.2 else rng.randint(0, 400)
        commands.append((action << 28) | (trigger << 24) | ((life // 8) << 12) | delay)
    return commands


def make_delays(rng):
    delays = []
    for _ in range(DELAYS):
        choice = rng.random()
        if choice < 0.7:
            delays.append(rng.randint(2, 40))
        elif choice < 0.95:
            delays.append(rng.randint(41, 400))
        else:
            delays.append(rng.randint(401, 3000))
    return delays


def write_stimulus(build, rng):
    smp = make_smp(rng)
    core = make_core(rng)
    delays = make_delays(rng)
    with open(os.path.join(build, "owner_smp.hex"), "w") as out:
        out.write("".join("%016x\n" % word for word in smp))
    with open(os.path.join(build, "owner_core.hex"), "w") as out:
        out.write("".join("%08x\n" % word for word in core))
    with open(os.path.join(build, "owner_delays.hex"), "w") as out:
        out.write("".join("%04x\n" % delay for delay in delays))
    with open(os.path.join(build, "owner_counts.hex"), "w") as out:
        out.write("%08x\n%08x\n%08x\n" % (len(smp), len(core), len(delays)))


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def simulate(build, seed):
    if "PDK_ROOT" not in os.environ:
        print("FAIL: PDK_ROOT is not set, the clock gate cell cannot be read")
        return None
    cells = os.path.join(os.environ["PDK_ROOT"], CELLS)
    sources = [os.path.join(ROOT, "tests/unit/owner_tb.sv")]
    sources += [os.path.join(ROOT, "rtl", name) for name in (
        "xcor_capture.sv", "xcor_sequencer.sv", "xcor_sync.sv", "xcor_clock_gate.sv",
        "xcor_reset_sync.sv", "xcor_reset_flag.sv")]
    sources += [os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v")]
    binary = os.path.join(build, "owner_tb.vvp")
    log = os.path.join(build, "owner_rtl.log")
    if os.path.exists(log):
        os.remove(log)
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "owner_tb"] + sources,
                                 capture_output=True, text=True)
    if compile_run.returncode != 0:
        print(compile_run.stderr.strip()[-2000:])
        print("FAIL: the bench did not compile")
        return None
    run = subprocess.run(["vvp", "-n", binary, "+dir=" + build, "+seed=%d" % seed],
                         capture_output=True, text=True)
    finished = [line for line in run.stdout.splitlines() if "owner_tb finished" in line]
    problems = [line for line in run.stdout.splitlines() if "ERROR" in line]
    for line in problems[:5]:
        print(line)
    if run.returncode != 0 or not finished or problems or not os.path.exists(log):
        print(run.stdout.strip()[-1000:])
        print("FAIL: the bench did not run to its end")
        return None
    print(finished[0])
    return int(re.search(r"(\d+) requests placed", finished[0]).group(1))


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

LINE = re.compile(r"(\d+) w=(\d) st=(\d) rl=(\d) ab=(\d) by=(\d) sv=(\d) sr=(\d) : "
                  r"owner=(\d) cp=(\d) ov=(\d) cl=(\d) rj=(\d) ac=(\d)")

SHORT = dict(captured="cp", overrun="ov", capture_lost="cl", start_rejected="rj", accepted="ac")

NAMES = ("EMPTY", "CAPTURING", "SAMPLES", "SPECTRA")


class SamplesReplaced(owner.OwnerModel):
    """The earlier rule, under which a burst start replaced stored samples."""

    def burst_dropped(self, state, busy, accepted):
        return busy or accepted


def read_lines(build):
    lines = []
    for text in open(os.path.join(build, "owner_rtl.log")):
        match = LINE.fullmatch(text.strip())
        if not match:
            raise ValueError("unreadable bench line: " + text.strip())
        values = [int(field) for field in match.groups()]
        lines.append(dict(cycle=values[0], word=values[1], start=bool(values[2]),
                          release=bool(values[3]), abort=bool(values[4]), busy=bool(values[5]),
                          spectra=bool(values[6]), smp_reset=bool(values[7]), owner=values[8],
                          flags=dict(zip(owner.FLAGS, map(bool, values[9:14])))))
    return lines


def outcome(state, flags):
    raised = [SHORT[name] for name in owner.FLAGS if flags[name]]
    return "owner=%d %s" % (state, ",".join(raised) if raised else "-")


# ----------------------------------------------------------------------------
# Cases that the run must reach, judged on the model's view of each cycle
# ----------------------------------------------------------------------------

def cases_of(before, line, flags, after):
    start_word = line["word"] == owner.START_WORD
    idle = not line["busy"]
    from_empty = before == owner.EMPTY
    from_capturing = before == owner.CAPTURING
    from_samples = before == owner.SAMPLES
    from_spectra = before == owner.SPECTRA
    to_capturing = after == owner.CAPTURING
    to_empty = after == owner.EMPTY
    return {
        "burst start over empty": start_word and from_empty and to_capturing,
        "burst start restarts a capture": start_word and from_capturing and to_capturing,
        "burst start over samples dropped": start_word and from_samples and idle and flags["overrun"],
        "burst start replaces spectra": start_word and from_spectra and to_capturing,
        "burst start during a search": start_word and not idle and not line["smp_reset"],
        "burst start with an accepted start": start_word and flags["accepted"],
        "burst start with release of samples": start_word and line["release"] and idle and from_samples,
        "burst start with release of spectra": start_word and line["release"] and idle and from_spectra,
        "capture completed": flags["captured"],
        "last sample with start": flags["captured"] and line["start"],
        "last sample with release": flags["captured"] and line["release"],
        "capture lost": flags["capture_lost"],
        "sample reset outside a capture": line["smp_reset"] and not from_capturing,
        "start accepted from samples": flags["accepted"] and from_samples,
        "start accepted from spectra": flags["accepted"] and from_spectra,
        "start rejected, empty": flags["start_rejected"] and idle and from_empty,
        "start rejected, capturing": flags["start_rejected"] and from_capturing,
        "start rejected, busy": flags["start_rejected"] and not idle,
        "release of samples": line["release"] and idle and from_samples and to_empty,
        "release of spectra": line["release"] and idle and from_spectra and to_empty,
        "release while busy": line["release"] and not idle,
        "release while capturing": line["release"] and from_capturing,
        "A spectra complete after an abort": line["spectra"] and line["aborted"],
        "aborted A passes empty the store": from_samples and to_empty and idle and not line["release"],
        "start as BUSY falls after aborted A passes": from_samples and to_empty and line["start"],
    }


def compare(lines, model):
    differences = []
    hits = {}
    previous = None
    for line in lines:
        before = model.owner
        line["aborted"] = model.aborted or (line["abort"] and line["busy"])
        after, flags = model.step(line["word"], line["start"], line["release"], line["abort"],
                                  line["busy"], line["spectra"], line["smp_reset"])
        expected = outcome(after, flags)
        got = outcome(line["owner"], line["flags"])
        if expected != got:
            differences.append((line, got, expected, before))
        for name, reached in cases_of(before, line, flags, after).items():
            hits[name] = hits.get(name, 0) + reached

        # BUSY rises only after an accepted start
        if previous and line["busy"] and not previous["busy"]:
            if line["cycle"] != previous["cycle"] + 1 or not previous["flags"]["accepted"]:
                differences.append((line, "BUSY rose", "BUSY after an accepted start only", before))
        previous = line
    return differences, hits


def report(differences, lines):
    position = {id(line): index for index, line in enumerate(lines)}
    for line, got, expected, before in differences[:8]:
        index = position[id(line)]
        print("cycle %d: RTL %s, model %s, model owner %s before"
              % (line["cycle"], got, expected, NAMES[before]))
        for earlier in lines[max(0, index - 2):index + 1]:
            print("    %d word=%d start=%d release=%d abort=%d busy=%d spectra=%d smp_reset=%d -> %s"
                  % (earlier["cycle"], earlier["word"], earlier["start"], earlier["release"],
                     earlier["abort"], earlier["busy"], earlier["spectra"], earlier["smp_reset"],
                     outcome(earlier["owner"], earlier["flags"])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "owner"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--replace-samples", action="store_true",
                        help="let a burst start replace stored samples in the model, which must fail")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    rng = random.Random(args.seed)
    write_stimulus(args.build, rng)
    placed = simulate(args.build, args.seed)
    if placed is None:
        print("FAIL")
        return 1

    lines = read_lines(args.build)
    model = SamplesReplaced() if args.replace_samples else owner.OwnerModel()
    differences, hits = compare(lines, model)
    report(differences, lines)

    errors = len(differences)
    print("%-44s %s" % ("case", "cycles"))
    for name, count in hits.items():
        print("%-44s %d" % (name, count))
        if count == 0:
            errors += 1
    unreached = [name for name, count in hits.items() if count == 0]
    if unreached:
        print("FAIL: %d cases not reached" % len(unreached))
    requests = sum(1 for line in lines if line["start"] or line["release"] or line["abort"])
    words = sum(1 for line in lines if line["word"] == 2)
    print("compared %d cycles: %d burst starts, %d of %d requests, %d differences"
          % (len(lines), words, requests, placed, len(differences)))
    print("PASS" if errors == 0 else "FAIL (%d)" % errors)
    return 0 if errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
