#!/usr/bin/env python3
import re
import sys

BUDGET_PCT = 3.0


def fail(message):
    print(f"ECO GAP FAIL: {message}")
    sys.exit(1)


def read_session(path):
    try:
        handle = open(path)
    except OSError:
        fail(f"missing session report {path}")
    cells = None
    found = {"hold": {}, "slew": {}}
    ended = False
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if ended:
                fail(f"{path} line {number}: text after the end mark")
            match = re.fullmatch(r"(hold|slew) (\S+) (-?[0-9.]+)", line)
            if match:
                found[match.group(1)][match.group(2)] = float(match.group(3))
            elif re.fullmatch(r"cells [0-9]+", line):
                cells = int(line.split()[1])
            elif line == "end":
                ended = True
            else:
                fail(f"{path} line {number}: unparsed '{line}'")
    if not ended:
        fail(f"{path} has no end mark, the session stopped early")
    if cells is None:
        fail(f"{path} has no cell count")
    return cells, found


sessions = sys.argv[1:]
if not sessions:
    fail("no session reports given")
cells = None
hold = {}
slew = {}
print("session                          hold 0-5 ps  hold < 0  nets 90-120 ps  nets > 120")
for path in sessions:
    count, found = read_session(path)
    if cells is not None and count != cells:
        fail(f"{path} counts {count} cells, another session {cells}")
    cells = count
    for name, slack in found["hold"].items():
        hold[name] = min(slack, hold.get(name, slack))
    for name, value in found["slew"].items():
        slew[name] = max(value, slew.get(name, value))
    print(f"{path.rsplit('/', 1)[-1]:32s} {sum(1 for s in found['hold'].values() if s >= 0):11d} "
          f"{sum(1 for s in found['hold'].values() if s < 0):9d} {sum(1 for s in found['slew'].values() if s <= 120):15d} "
          f"{sum(1 for s in found['slew'].values() if s > 120):10d}")

# an endpoint or net counts once, however many sessions find it
hold_window = sum(1 for s in hold.values() if s >= 0)
hold_failing = len(hold) - hold_window
slew_window = sum(1 for s in slew.values() if s <= 120)
slew_failing = len(slew) - slew_window
total = len(hold) + len(slew)
budget = int(cells * BUDGET_PCT / 100)
print(f"all sessions: {hold_window} hold endpoints with 0 to 5 ps of slack (5 to 10 ps before uncertainty), {hold_failing} already below 0")
print(f"all sessions: {slew_window} data nets with 90 to 120 ps of transition, {slew_failing} already over 120 ps")
print(f"ECO gap {total} against a budget of {budget} ({BUDGET_PCT:.0f}% of {cells} standard cells)")
if total > budget:
    fail(f"{total} endpoints and nets to mend, over the budget of {budget}")
print("ECO GAP PASS")
