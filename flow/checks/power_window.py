# Activity of a window from two activity files

import re
import sys

net_pattern = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
duration_pattern = re.compile(r"^\(DURATION (\d+)\)$")


def fail(message):
    print(f"Power: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: power_window.py UNTIL_START.saif UNTIL_END.saif WINDOW.saif")
start_file, end_file, window_file = sys.argv[1:]

# Walk both files line by line. They come from one build of one run, so they hold the same nets in the same order.
nets = 0
active_nets = 0
transitions = 0
window = None
try:
    with open(start_file) as start, open(end_file) as end, open(window_file, "w") as output:
        for number, (early, late) in enumerate(zip(start, end), 1):
            early = early.rstrip("\n")
            late = late.rstrip("\n")

            # Count each net over the window
            early_net = net_pattern.match(early)
            late_net = net_pattern.match(late)
            if early_net and late_net:
                if early_net.group(2) != late_net.group(2):
                    fail(f"line {number} names {early_net.group(2)} and {late_net.group(2)} in the two files")
                counts = [int(late_net.group(index)) - int(early_net.group(index)) for index in range(3, 9)]
                if min(counts) < 0:
                    fail(f"line {number}: net {late_net.group(2)} has fewer counts at the end than at the start")
                t0, t1, tz, tx, tb, tc = counts
                output.write(f"{late_net.group(1)}({late_net.group(2)} (T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) "
                             f"(TB {tb}) (TC {tc}))\n")
                nets += 1
                active_nets += tc > 0
                transitions += tc
                continue
            if early_net or late_net:
                fail(f"line {number} is a net in one file only")

            # Replace the duration by the window's
            early_duration = duration_pattern.match(early)
            late_duration = duration_pattern.match(late)
            if early_duration and late_duration:
                window = int(late_duration.group(1)) - int(early_duration.group(1))
                output.write(f"(DURATION {window})\n")
                continue
            if early != late:
                fail(f"line {number} differs between the two files: {early.strip()[:60]} and {late.strip()[:60]}")
            output.write(late + "\n")

        # Both files must end together
        if start.readline() or end.readline():
            fail("the two activity files have different lengths")
except OSError as error:
    fail(f"cannot read or write an activity file: {error}")

if window is None:
    fail("no DURATION in the activity files")
if window <= 0:
    fail(f"the window lasts {window} time units")
if nets == 0:
    fail("the activity files hold no nets")
print(f"Power: window of {window} time units, {nets} traced nets, {active_nets} toggling, {transitions} transitions")
