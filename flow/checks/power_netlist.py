# Netlist copies for power analysis

import argparse
import re
import sys


def fail(message):
    print(f"Power: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Join the escaped bit ports of one module (input \flit[3] ;) into buses (input [71:0] flit;).
# Yosys writes the ports of a hierarchical netlist bit by bit, while the bench and the parent module connect them
# by bus name.
def join_ports(module_text):
    header = re.match(r"module\s+(\S+)\s*\(([^;]*)\);", module_text)
    if not header:
        fail("a module has no header")

    # Find the bit ports and their directions
    bits = {}
    directions = {}
    for direction, base, bit in re.findall(r"^\s*(input|output|inout) \\([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\] ;",
                                          module_text, re.M):
        bits.setdefault(base, []).append(int(bit))
        directions[base] = direction
    if not bits:
        return module_text, 0

    # Drop the bit declarations and rename the references to bus bits
    names = "|".join(re.escape(base) for base in bits)
    body = module_text[header.end():]
    body = re.sub(rf"^\s*(input|output|inout|wire) \\({names})\[[0-9]+\] ;\n", "", body, flags=re.M)
    body = re.sub(rf"\\({names})\[([0-9]+)\] ", r"\1[\2] ", body)

    # Declare the buses in a new header
    ports = []
    for port in header.group(2).split(","):
        port = re.sub(r"\[[0-9]+\]", "", port.strip().lstrip("\\")).strip()
        if port not in ports:
            ports.append(port)
    declarations = ""
    for base, indices in bits.items():
        declarations += f"  {directions[base]} [{max(indices)}:{min(indices)}] {base};\n"
    text = f"module {header.group(1)} ({', '.join(ports)});\n{declarations}{body}"
    return text, len(bits)


def wrap_module(text, name):
    header = re.search(rf"^module\s+{re.escape(name)}\s*\(([^;]*)\);", text, re.M)
    if not header:
        fail(f"no module {name} to wrap")
    end = text.index("endmodule", header.end())
    body = text[header.end():end]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", body, re.M)
    ports = [port.strip() for port in header.group(1).split(",")]
    if sorted(port for _, _, port in declarations) != sorted(ports):
        fail(f"the ports of {name} are not all declared as plain names")
    wrapper = [f"module {name} ({', '.join(ports)});"]
    wrapper += [f"  {direction} {width.strip() + ' ' if width else ''}{port};" for direction, width, port in declarations]
    wrapper.append(f"  {name}_core u_core (")
    wrapper.append(",\n".join(f"    .{port}({port})" for port in ports))
    wrapper += ["  );", "endmodule", ""]
    text = re.sub(rf"^module\s+{re.escape(name)}\s*\(", f"module {name}_core (", text, count=1, flags=re.M)
    return text + "\n" + "\n".join(wrapper), len(ports)


def write_netlist(arguments):
    text = read(arguments.netlist)
    modules = re.split(r"(?=^module\s)", text, flags=re.M)
    output = []
    for module in modules:
        if module.startswith("module"):
            module, joined = join_ports(module)
            if joined:
                name = module.split()[1]
                print(f"Power: {joined} bit-blasted ports of {name} joined into buses")
        output.append(module)
    text = "".join(output)

    # Rename the top module and wrap it under the same name. The simulator then keeps the design as a module of
    # its own below the bench, which it traces while the bench itself is not traced.
    if arguments.wrap:
        text, wrapped = wrap_module(text, arguments.wrap)
        print(f"Power: {arguments.wrap} renamed {arguments.wrap}_core, with {wrapped} ports on its wrapper")

    # Map every threshold flavour onto the RVT models, which have the same functions
    if arguments.rvt_models:
        text, count = re.subn(r"\b([A-Za-z0-9]+)_ASAP7_75t_(SL|L)\b", r"\1_ASAP7_75t_R", text)
        print(f"Power: {count} LVT and SLVT cell references mapped to their RVT models for simulation")
    with open(arguments.output, "w") as handle:
        handle.write(text)


# Rename the port nets of a parasitics file (west_in_flit\[3\]) to the bus bits of the joined netlist
def write_parasitics(arguments):
    netlist = read(arguments.netlist)
    bases = set(re.findall(r"^\s*(?:input|output|inout) \\([A-Za-z_][A-Za-z0-9_]*)\[[0-9]+\] ;", netlist, re.M))
    text = read(arguments.parasitics)
    count = 0
    if bases:
        names = "|".join(re.escape(base) for base in bases)
        text, count = re.subn(rf"(^|[ \t*])({names})\\\[([0-9]+)\\\]", r"\1\2[\3]", text, flags=re.M)
    print(f"Power: {count} port references renamed in the parasitics copy")
    with open(arguments.output, "w") as handle:
        handle.write(text)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--rvt-models", action="store_true")
parser.add_argument("--wrap")
parser.add_argument("--parasitics")
arguments = parser.parse_args()
if arguments.parasitics:
    write_parasitics(arguments)
else:
    write_netlist(arguments)
