# Scan chain fault: one flop skipped

import re
import sys

netlist_file, chain_file, fault_file = sys.argv[1:4]
chain = int(sys.argv[4]) if len(sys.argv) > 4 else 3

# Find the chain's middle flop and the one after it
flops = []
with open(chain_file) as channel:
    for line in channel:
        words = line.split()
        if words and not line.startswith("#") and int(words[0]) == chain and not words[3].startswith("scan_out"):
            flops.append(words[3])
position = len(flops) // 2
skipped, next_flop = flops[position], flops[position + 1]


# Locate an instance's SI connection as a line index and the net it names
def scan_input(lines, name):
    start = re.compile(r"^\s*SDFH\w+\s+" + re.escape("\\" + name) + r"\s+\(|^\s*SDFH\w+\s+" + re.escape(name) + r"\s+\(")
    for index, line in enumerate(lines):
        if start.match(line):
            for offset in range(index, index + 8):
                match = re.search(r"\.SI\(([^()]+)\)", lines[offset])
                if match:
                    return offset, match.group(1)
    sys.exit(f"Fault: no SI connection of {name} in {netlist_file}")


with open(netlist_file) as channel:
    lines = channel.readlines()

# Feed the next flop from the skipped flop's scan input
_, skipped_net = scan_input(lines, skipped)
line_index, old_net = scan_input(lines, next_flop)
lines[line_index] = lines[line_index].replace(f".SI({old_net})", f".SI({skipped_net})")
if old_net == skipped_net or f".SI({skipped_net})" not in lines[line_index]:
    sys.exit(f"Fault: cannot move the SI connection of {next_flop}")
with open(fault_file, "w") as channel:
    channel.writelines(lines)
print(f"Fault: chain {chain} skips {skipped} at position {position}, {next_flop} takes SI from {skipped_net.strip()} "
      f"in place of {old_net.strip()}, written to {fault_file}")
