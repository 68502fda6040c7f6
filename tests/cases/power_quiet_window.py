# Power fault: an activity file whose window holds no toggles

import re
import sys

# Copy the activity file with every transition count set to zero, keeping each net's high and low times
good_file, fault_file = sys.argv[1:]
pattern = re.compile(r"\(TC \d+\)\)$")
nets = 0
with open(good_file) as good, open(fault_file, "w") as fault:
    for line in good:
        line, count = pattern.subn("(TC 0))", line.rstrip("\n"))
        nets += count
        fault.write(line + "\n")
if nets == 0:
    print(f"Fault: no net in {good_file}")
    sys.exit(1)
print(f"Fault: {nets} nets of {good_file} without a transition in {fault_file}")
