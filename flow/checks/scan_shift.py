# Scan shift simulation

import argparse
import bisect
import os
import random
import re
import shutil
import subprocess
import sys
import time

KIT_MODEL_FILES = {
    "AO": "asap7sc7p5t_AO_RVT_TT_201020.v",
    "INVBUF": "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "OA": "asap7sc7p5t_OA_RVT_TT_201020.v",
    "SIMPLE": "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "PHYSICAL": "empty.v",
}
KIT_SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
THRESHOLD_TAGS = ("R", "L", "SL")
PROBES_PER_CHAIN = 5
PROBE_ERRORS_SHOWN = 8
FLUSH_MARGIN = 32

PORT_PATTERN = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
INSTANCE_PATTERN = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CONNECTION_PATTERN = re.compile(r"\.(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")
CHAIN_LINE_PATTERN = re.compile(r"^(\d+) (\d+) ([01]) (\S+)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class ScanError(Exception):
    pass


def report(message):
    print(f"scan: {message}", flush=True)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return f"\\{name} "


# Netlist reading

def read_netlists(files):
    """Return each module's ports as {name: (direction, width, is_bus)}, instances as {name: cell} and the port
    names that each block or macro instance connects."""
    modules = {}
    current = None
    connections = None
    for file in files:
        if not os.path.isfile(file):
            raise ScanError(f"missing netlist {file}")
        with open(file) as channel:
            for line in channel:
                words = line.split(None, 2)
                if not words:
                    continue
                if connections is not None:
                    connections.update(plain(name.strip()) for name in CONNECTION_PATTERN.findall(line))
                    if line.rstrip().endswith(");"):
                        connections = None
                    continue
                if words[0] == "module":
                    name = words[1].split("(")[0]
                    if name in modules:
                        raise ScanError(f"module {name} is defined twice in {' '.join(files)}")
                    current = {"ports": {}, "instances": {}, "connections": {}, "file": file}
                    modules[name] = current
                    continue
                if current is None or words[0] in ("endmodule", "wire", "assign"):
                    continue
                match = PORT_PATTERN.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    width = abs(int(high) - int(low)) + 1 if high is not None else 1
                    current["ports"][plain(name.strip())] = (direction, width, high is not None)
                    continue
                match = INSTANCE_PATTERN.match(line)
                if match and match.group(1) not in KEYWORDS:
                    name = plain(match.group(2).strip())
                    current["instances"][name] = match.group(1)

                    # Keep the port names of block and macro instances, to check them against their modules
                    if "_ASAP7_75t_" not in match.group(1):
                        connections = current["connections"].setdefault(name, set())
                        connections.update(plain(port.strip()) for port in CONNECTION_PATTERN.findall(line[match.end():]))
                        if line.rstrip().endswith(");"):
                            connections = None
    return modules


def port_width(ports, name):
    """Count a port's bits, declared as a bus or as escaped bits."""
    if name in ports:
        return ports[name][1]
    return sum(1 for port in ports if re.fullmatch(re.escape(name) + r"\[\d+\]", port))


def port_bits(ports, name, count):
    """Name the bits of a port given as a bus or as escaped bits, as Verilog connection targets."""
    if name in ports and ports[name][2] and ports[name][1] == count:
        return [f"{name}[{bit}]" for bit in range(count)], True
    bits = [f"{name}[{bit}]" for bit in range(count)]
    if all(bit in ports for bit in bits):
        return bits, False
    raise ScanError(f"the netlist has no {count}-bit port {name}")


# Chain file reading

def read_chains(file):
    """Return chains as {chain: {"flops": [(name, inversion)], "port_inversion": value}}."""
    if not os.path.isfile(file):
        raise ScanError(f"missing chain file {file}")
    chains = {}
    closed = set()
    with open(file) as channel:
        for number, line in enumerate(channel, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            match = CHAIN_LINE_PATTERN.match(line)
            if not match:
                raise ScanError(f"unparsed line {number} of {file}: '{line}'")
            chain, position, inversion, name = int(match.group(1)), int(match.group(2)), int(match.group(3)), match.group(4)
            if chain in closed:
                raise ScanError(f"line {number} of {file} follows the scan_out line of chain {chain}")
            entry = chains.setdefault(chain, {"flops": [], "port_inversion": None})
            if position != len(entry["flops"]):
                raise ScanError(f"line {number} of {file} gives position {position} where {len(entry['flops'])} is next")
            if name.startswith("scan_out"):
                if name != f"scan_out[{chain}]":
                    raise ScanError(f"chain {chain} ends at {name} on line {number} of {file}")
                entry["port_inversion"] = inversion
                closed.add(chain)
            else:
                entry["flops"].append((name, inversion))
    if not chains:
        raise ScanError(f"no chain in {file}")
    if sorted(chains) != list(range(len(chains))):
        raise ScanError(f"chains {sorted(chains)} in {file} are not numbered from 0")
    for chain, entry in chains.items():
        if chain not in closed:
            raise ScanError(f"chain {chain} has no scan_out line in {file}")
        if not entry["flops"]:
            raise ScanError(f"chain {chain} has no flop in {file}")
    return chains


# Chain flops against the netlist

def locate_flops(chains, modules, top):
    """Map every chain flop to its hierarchical path in the netlist and check that every scan flop is on a chain."""
    top_instances = modules[top]["instances"]
    blocks = {name: cell for name, cell in top_instances.items() if cell in modules}

    # Check that each block instance connects ports that its module has, as bus or as bits alike
    for block, cell in blocks.items():
        missing = sorted(modules[top]["connections"].get(block, set()) - set(modules[cell]["ports"]))
        if missing:
            raise ScanError(f"{block} connects {len(missing)} ports that module {cell} lacks, such as "
                            f"{', '.join(missing[:3])}")
    paths = {}
    for chain, entry in chains.items():
        for name, _ in entry["flops"]:
            if name in paths:
                raise ScanError(f"{name} is on two chains")
            cell = top_instances.get(name)
            path = [name]
            if cell is None and "/" in name:
                block, inner = name.split("/", 1)
                if block in blocks:
                    cell = modules[blocks[block]]["instances"].get(inner)
                    path = [block, inner]
            if cell is None:
                raise ScanError(f"chain {chain} flop {name} is not in the netlist")
            if not cell.startswith("SDFH"):
                raise ScanError(f"chain {chain} flop {name} is a {cell}, not a scan flop")
            paths[name] = path

    # Count scan flops of the top and of every hardened block instance
    total = sum(1 for cell in top_instances.values() if cell.startswith("SDFH"))
    for block, cell in blocks.items():
        total += sum(1 for inner in modules[cell]["instances"].values() if inner.startswith("SDFH"))
    if total != len(paths):
        raise ScanError(f"the netlist has {total} scan flops and the chains hold {len(paths)}")
    return paths, sorted(blocks)


# Cell models

# The kit's models have no delay, while the clock reaches the flops through buffers and clock gates in different
# numbers of zero-delay steps. Whether a flop takes its neighbour's old or new bit would then depend on Icarus's
# event order, so each kit scan flop, renamed with the suffix _kit, is wrapped with 20 ps on its output.
SCAN_FLOP_WRAPPER = """
module {name} (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire state_n;

  {name}_kit flop (.QN(state_n), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = state_n;
endmodule
"""


def read_kit_models(kit_dir):
    sources = {}
    for kind, name in list(KIT_MODEL_FILES.items()) + [("SEQ", KIT_SEQUENTIAL_FILE)]:
        source = os.path.join(kit_dir, name)
        if not os.path.isfile(source):
            raise ScanError(f"missing kit model {source}")
        with open(source) as channel:
            sources[kind] = channel.read()
    return sources


def write_flavours(model_dir, sources):
    """Write every model file once per threshold flavour."""
    files = []
    for tag in THRESHOLD_TAGS:
        for kind, text in sources.items():
            target = os.path.join(model_dir, f"{kind}_{tag}.v")
            with open(target, "w") as channel:
                channel.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{tag}"))
            files.append(target)
    return files


def write_icarus_models(model_dir, kit_dir):
    """Write the kit's models once per threshold flavour, with the scan flops wrapped for their delay."""
    os.makedirs(model_dir, exist_ok=True)
    sources = read_kit_models(kit_dir)

    # Drop the gates that only feed timing-check conditions, which the simulation leaves out. They are most of
    # the flops' gates and would slow every shift.
    sequential = re.sub(r"(\t// Additional timing gates\n).*?(?=\tspecify\n)", r"\1", sources["SEQ"], flags=re.DOTALL)
    sequential, renamed = re.subn(r"^module (SDFHx\d+_ASAP7_75t)_R ", r"module \1_R_kit ", sequential, flags=re.MULTILINE)
    if renamed == 0:
        raise ScanError(f"no SDFH model in {KIT_SEQUENTIAL_FILE}")
    scan_flops = re.findall(r"^module (SDFHx\d+_ASAP7_75t)_R_kit ", sequential, flags=re.MULTILINE)
    primitives = {}
    for text in re.findall(r"^primitive .*?^endprimitive\n", sequential, flags=re.MULTILINE | re.DOTALL):
        primitives.setdefault(text.split()[1], text)
    cells = re.sub(r"^primitive .*?^endprimitive\n", "", sequential, flags=re.MULTILINE | re.DOTALL)
    sources["SEQ"] = cells

    # Write every file in each flavour, and the flops' primitives once
    files = write_flavours(model_dir, sources)
    target = os.path.join(model_dir, "primitives.v")
    with open(target, "w") as channel:
        channel.write("".join(primitives.values()))
    files.append(target)
    target = os.path.join(model_dir, "scan_flops.v")
    with open(target, "w") as channel:
        channel.write("`timescale 1ns/1ps\n")
        for tag in THRESHOLD_TAGS:
            for flop in scan_flops:
                channel.write(SCAN_FLOP_WRAPPER.format(name=f"{flop}_{tag}"))
    files.append(target)
    return files


# With the kit's sequential primitives, Verilator lets a flop behind a longer clock path take its neighbour's new
# bit. Each storage primitive is therefore replaced by a module of scan_shift_cells.v with a nonblocking update,
# connected by the primitive's argument positions. The error primitives only flag unknown clocks and are dropped.
STORAGE_MODELS = {
    "altos_dff": ("scan_shift_flop", ("q", None, "clock", "d", None)),
    "altos_latch": ("scan_shift_latch", ("q", None, "enable", "d")),
    "altos_dff_sr_0": ("scan_shift_flop_set_reset", ("q", None, "clock", "d", "set", "reset", None)),
}
ERROR_PRIMITIVES = {"altos_dff_err", "altos_dff_sr_err"}
PRIMITIVE_PATTERN = re.compile(r"^(\s*)(altos_\w+)\s*\(([^()]*)\);\n", re.MULTILINE)


def verilator_sequential(text):
    """Keep the function of the kit's sequential cells, on the pins themselves and with modelled storage."""
    text = re.sub(r"^primitive .*?^endprimitive\n", "", text, flags=re.MULTILINE | re.DOTALL)
    module_count = len(re.findall(r"^module ", text, flags=re.MULTILINE))
    text, stripped = re.subn(r"^\t// Timing\n.*?(?=^endmodule)", "", text, flags=re.MULTILINE | re.DOTALL)
    if stripped != module_count:
        raise ScanError(f"{stripped} of {module_count} modules in {KIT_SEQUENTIAL_FILE} have a timing section")

    # Take the pins for the timing checks' delayed copies, which nothing drives once the checks are gone
    text = re.sub(r"^\treg notifier;\n", "", text, flags=re.MULTILINE)
    text = text.replace("delayed_", "")

    # Replace each storage primitive by its model
    count = 0

    def replace(match):
        nonlocal count
        indent, primitive, arguments = match.groups()
        if primitive in ERROR_PRIMITIVES:
            return ""
        if primitive not in STORAGE_MODELS:
            raise ScanError(f"no Verilator model of the primitive {primitive} in {KIT_SEQUENTIAL_FILE}")
        model, ports = STORAGE_MODELS[primitive]
        values = [value.strip() for value in arguments.split(",")]
        if len(values) != len(ports):
            raise ScanError(f"{primitive} has {len(values)} arguments in {KIT_SEQUENTIAL_FILE}, "
                            f"expected {len(ports)}")
        count += 1
        connections = ", ".join(f".{port}({value})" for port, value in zip(ports, values) if port)
        return f"{indent}{model} storage_{count} ({connections});\n"

    text = PRIMITIVE_PATTERN.sub(replace, text)
    if count < module_count or re.search(r"\baltos_|\bspecify\b|\bnotifier\b", text):
        raise ScanError(f"the Verilator models of {KIT_SEQUENTIAL_FILE} keep a primitive or timing check")
    return text


def write_verilator_models(model_dir, kit_dir, checks_dir):
    """Write the kit's combinational models as they are and its sequential ones on the storage models."""
    os.makedirs(model_dir, exist_ok=True)
    sources = read_kit_models(kit_dir)
    sources["SEQ"] = verilator_sequential(sources["SEQ"])
    return write_flavours(model_dir, sources) + [os.path.join(checks_dir, "scan_shift_cells.v")]


# Testbench setup

def choose_probes(chains):
    probes = []
    for chain, entry in chains.items():
        length = len(entry["flops"])
        positions = sorted({round(step * (length - 1) / (PROBES_PER_CHAIN - 1)) for step in range(PROBES_PER_CHAIN)})
        for position in positions:
            probes.append((chain, position))
    return probes


def write_setup(build_dir, chain_count, cycles, probe_count, pattern_file, sample_file):
    with open(os.path.join(build_dir, "scan_shift_setup.svh"), "w") as channel:
        channel.write(f"localparam int CHAIN_COUNT = {chain_count};\n")
        channel.write(f"localparam int CYCLES = {cycles};\n")
        channel.write(f"localparam int PROBE_COUNT = {probe_count};\n")
        channel.write(f"localparam string PATTERN_FILE = \"{pattern_file}\";\n")
        channel.write(f"localparam string SAMPLE_FILE = \"{sample_file}\";\n")


def write_dut(build_dir, top, ports, clock, settings, chain_count, probes, chains, paths):
    """Instantiate the netlist with the scan ports on the bench, the given ports set and every other input low."""
    connections = []
    used = set()
    for name, bench in (("scan_in", "scan_in"), ("scan_out", "scan_out")):
        bits, is_bus = port_bits(ports, name, chain_count)
        if is_bus:
            connections.append(f".{name}({bench})")
            used.add(name)
        else:
            for bit, port in enumerate(bits):
                connections.append(f".{escaped(port)}({bench}[{bit}])")
                used.add(port)
    fixed = {"scan_en": "scan_en", clock: "scan_clock"}
    fixed.update({name: f"1'b{value}" for name, value in settings.items()})
    for name, bench in fixed.items():
        if name not in ports or ports[name][0] != "input" or ports[name][1] != 1:
            raise ScanError(f"the netlist has no one-bit input {name}")
        connections.append(f".{escaped(name)}({bench})")
        used.add(name)
    for name, (direction, width, _) in sorted(ports.items()):
        if name not in used and direction == "input":
            connections.append(f".{escaped(name)}({width}'b0)")

    with open(os.path.join(build_dir, "scan_shift_dut.svh"), "w") as channel:
        channel.write(f"{top} dut (\n    " + ",\n    ".join(connections) + "\n  );\n\n")
        for index, (chain, position) in enumerate(probes):
            name = chains[chain]["flops"][position][0]
            path = ".".join(escaped(part) for part in paths[name])
            channel.write(f"  assign probe[{index}] = dut.{path}.QN;\n")


# Simulation

SIMULATORS = {
    "icarus": {"tools": ("iverilog", "vvp"), "version": ["iverilog", "-V"], "logic": "four-state"},
    "verilator": {"tools": ("verilator", "make"), "version": ["verilator", "--version"],
                  "logic": "two-state, flops and latches start random"},
}

# Lines of the simulation log besides the bench's own, which the run accepts
SIMULATOR_LINES = {
    "icarus": re.compile(r"\S+:\d+: \$finish called at \d+ \(\w+\)"),
    "verilator": re.compile(r"- (\S+:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t: .*"
                            r"|Verilator: \$finish at \S+; walltime [\d.]+ s; speed .*"
                            r"|Verilator: cpu [\d.]+ s on \d+ threads?; allocated \d+ \w+)"),
}
BENCH_LINES = re.compile(r"scan: (shifting (\d+) cycles into (\d+) chains|cycle (\d+) of (\d+)|shift done|error .*)")


def run(command, log, echo=False, environment=None):
    """Run a tool with its output in a log, echoing the bench's own lines."""
    with open(log, "w") as channel:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       env=environment)
        except OSError as error:
            raise ScanError(f"cannot start {command[0]}: {error}")
        for line in process.stdout:
            channel.write(line)
            if echo and line.startswith("scan:"):
                print(line, end="", flush=True)
        return process.wait()


def simulator_version(simulator):
    command = SIMULATORS[simulator]["version"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.strip().splitlines()
    if result.returncode != 0 or not lines:
        raise ScanError(f"{' '.join(command)} failed with exit code {result.returncode}")
    return lines[0].strip()


def compile_command(simulator, build, checks_dir, netlists, extras, models, executable, jobs):
    bench = os.path.join(checks_dir, "scan_shift_tb.sv")
    if simulator == "icarus":
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", executable, "-I", build, bench]
        command += netlists + extras
        for file in models:
            command += ["-l", file]
        return command

    # Verilate and build the C++ with the given jobs, at the optimization of Verilator's own makefile
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "--Mdir",
               os.path.join(build, "verilator"), "-o", executable, "--build-jobs", str(jobs), "--verilate-jobs",
               str(jobs), "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-I" + build, bench]
    command += netlists + extras
    for file in models:
        command += ["-v", file]
    return command


def simulate_command(simulator, executable, seed):
    if simulator == "icarus":
        return ["vvp", "-n", executable]
    return [executable, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]


def read_simulation_log(log, simulator, cycles, chain_count):
    """Accept the bench's lines and the simulator's closing lines, and nothing else."""
    with open(log) as channel:
        lines = channel.read().splitlines()
    done = 0
    for number, line in enumerate(lines, 1):
        match = BENCH_LINES.fullmatch(line)
        if match is None:
            if SIMULATOR_LINES[simulator].fullmatch(line):
                continue
            raise ScanError(f"unparsed line {number} of {log}: '{line}'")
        if match.group(1).startswith("error"):
            raise ScanError(f"the bench stopped: {line}")
        if match.group(2) and (int(match.group(2)), int(match.group(3))) != (cycles, chain_count):
            raise ScanError(f"the bench shifts {match.group(2)} cycles into {match.group(3)} chains, "
                            f"expected {cycles} and {chain_count}")
        if match.group(5) and int(match.group(5)) != cycles:
            raise ScanError(f"the bench counts to {match.group(5)} cycles, expected {cycles}")
        done += match.group(1) == "shift done"
    if done != 1:
        raise ScanError("the bench did not finish its shift")


def judge(chains, pattern, samples, probes, probe_values):
    """Compare scan_out with the pattern delayed by each chain's length, and the probed flops with their bits."""
    chain_count = len(chains)
    cycles = len(pattern)
    failures = []
    failing = set()
    for chain, entry in chains.items():
        length = len(entry["flops"])
        inversion = entry["port_inversion"]
        stream = [sample[chain_count - 1 - chain] for sample in samples]
        unknown = [cycle for cycle in range(length, cycles) if stream[cycle] not in "01"]
        wrong = [cycle for cycle in range(length, cycles)
                 if stream[cycle] in "01" and int(stream[cycle]) != pattern[cycle - length][chain] ^ inversion]
        compared = cycles - length
        if not unknown and not wrong:
            report(f"chain {chain}: {compared} bits out of scan_out[{chain}] after {length} cycles, "
                   f"inversion {inversion}, as the chain file gives")
            continue
        message = f"chain {chain}: {len(wrong)} wrong and {len(unknown)} unknown of {compared} bits at scan_out[{chain}]"
        if unknown:
            message += f", first unknown at cycle {unknown[0]}"
        if wrong:
            message += f", first wrong at cycle {wrong[0]}"
        failures.append(message)
        failing.add(chain)

        # Find the length and inversion that the chain shows instead
        known_cycles = [cycle for cycle in range(cycles) if stream[cycle] in "01"]
        for shown in range(1, cycles - FLUSH_MARGIN):
            known = known_cycles[bisect.bisect_left(known_cycles, shown):]
            for shown_inversion in (0, 1):
                if len(known) >= FLUSH_MARGIN and all(
                        int(stream[cycle]) == pattern[cycle - shown][chain] ^ shown_inversion for cycle in known):
                    failures.append(f"chain {chain}: scan_out[{chain}] shows the pattern after {shown} cycles with "
                                    f"inversion {shown_inversion}, the chain file gives {length} and {inversion}")
                    break
            else:
                continue
            break

    # A flop holds the bit that entered its chain as many cycles before the last edge as its position
    wrong_probes = 0
    for index, (chain, position) in enumerate(probes):
        name, inversion = chains[chain]["flops"][position]
        expected = 1 ^ pattern[cycles - 1 - position][chain] ^ inversion
        value = probe_values[index]
        if value != str(expected):
            wrong_probes += 1
            failing.add(chain)
            if wrong_probes <= PROBE_ERRORS_SHOWN:
                failures.append(f"chain {chain} position {position} {name}: QN is {value}, expected {expected}")
    report(f"{len(probes) - wrong_probes} of {len(probes)} probed flops hold their bit after the last edge")
    if wrong_probes > PROBE_ERRORS_SHOWN:
        report(f"{wrong_probes - PROBE_ERRORS_SHOWN} more probed flops are wrong")
    return failures, failing


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, the top first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain file of the top")
    parser.add_argument("--clock", required=True, help="input that takes the scan clock")
    parser.add_argument("--set", action="append", default=[], help="PORT=0|1 held through the shift")
    parser.add_argument("--extra", action="append", default=[], help="model file of a macro")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1, help="seed of the pattern and of Verilator's initial state")
    parser.add_argument("--simulator", choices=sorted(SIMULATORS), default="verilator",
                        help="verilator (two-state) or icarus (four-state)")
    parser.add_argument("--jobs", type=int, default=len(os.sched_getaffinity(0)),
                        help="compile jobs of Verilator, by default the processors that the run may use")
    arguments = parser.parse_args()
    start = time.time()

    # Tools and kit
    simulator = arguments.simulator
    for tool in SIMULATORS[simulator]["tools"]:
        if shutil.which(tool) is None:
            raise ScanError(f"{tool} is not on PATH")
    if arguments.seed < 1 or arguments.jobs < 1:
        raise ScanError("--seed and --jobs must be positive")
    simulator_name = simulator_version(simulator)
    report(f"simulator {simulator_name}, {SIMULATORS[simulator]['logic']}"
           + (f", {arguments.jobs} compile jobs" if simulator == "verilator" else ""))
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ScanError("FLOW_HOME is not set")
    kit_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    settings = {}
    for item in arguments.set:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise ScanError(f"cannot read --set {item}")
        settings[name] = value
    for file in arguments.extra:
        if not os.path.isfile(file):
            raise ScanError(f"missing model {file}")

    # Chains and netlists
    chains = read_chains(arguments.chains)
    lengths = [len(chains[chain]["flops"]) for chain in sorted(chains)]
    report(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops in {arguments.chains}")
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise ScanError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    for name in ("scan_in", "scan_out"):
        width = port_width(modules[arguments.top]["ports"], name)
        if width != len(chains):
            raise ScanError(f"{arguments.top} has {width} {name} bits for {len(chains)} chains")
    paths, blocks = locate_flops(chains, modules, arguments.top)
    cell_count = len(modules[arguments.top]["instances"])
    for block in blocks:
        cell_count += len(modules[modules[arguments.top]["instances"][block]]["instances"]) - 1
    report(f"{len(paths)} chain flops found in {arguments.top}, {cell_count} cells"
           + (f", {len(blocks)} hardened blocks" if blocks else ""))

    # Pattern, longer than the longest chain by the margin after the flush
    os.makedirs(arguments.build, exist_ok=True)
    build = os.path.abspath(arguments.build)
    cycles = 2 * max(lengths) + FLUSH_MARGIN
    generator = random.Random(arguments.seed)
    pattern = [[generator.getrandbits(1) for _ in chains] for _ in range(cycles)]
    pattern_file = os.path.join(build, "pattern.mem")
    sample_file = os.path.join(build, "samples.txt")
    with open(pattern_file, "w") as channel:
        for bits in pattern:
            channel.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    # Bench files
    probes = choose_probes(chains)
    write_setup(build, len(chains), cycles, len(probes), pattern_file, sample_file)
    write_dut(build, arguments.top, modules[arguments.top]["ports"], arguments.clock, settings, len(chains),
              probes, chains, paths)
    checks_dir = os.path.dirname(os.path.abspath(__file__))
    if simulator == "icarus":
        models = write_icarus_models(os.path.join(build, "cells"), kit_dir)
        executable = os.path.join(build, "scan_shift.vvp")
    else:
        models = write_verilator_models(os.path.join(build, "cells"), kit_dir, checks_dir)
        executable = os.path.join(build, "scan_shift_sim")

    # Compile, never running an executable of an earlier build
    report(f"compiling, log {arguments.build}/compile.log")
    if os.path.exists(executable):
        os.remove(executable)
    # Keep a calling make's flags and variables out of Verilator's own make
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    compiled = time.time()
    command = compile_command(simulator, build, checks_dir, arguments.netlist, arguments.extra, models, executable,
                              arguments.jobs)
    status = run(command, os.path.join(build, "compile.log"), environment=environment)
    if status != 0 or not os.path.isfile(executable):
        with open(os.path.join(build, "compile.log")) as channel:
            errors = [line.rstrip() for line in channel if "rror" in line or "nknown" in line]
        for line in errors[:10]:
            print(line)
        raise ScanError(f"compilation failed with exit code {status}")
    compile_time = time.time() - compiled
    report(f"compiled in {compile_time:.0f} s")

    # Simulate
    report(f"simulating, log {arguments.build}/simulation.log")
    if os.path.exists(sample_file):
        os.remove(sample_file)
    simulated = time.time()
    status = run(simulate_command(simulator, executable, arguments.seed), os.path.join(build, "simulation.log"),
                 echo=True)
    if status != 0:
        raise ScanError(f"simulation failed with exit code {status}")
    simulation_time = time.time() - simulated
    report(f"simulated in {simulation_time:.0f} s")
    read_simulation_log(os.path.join(build, "simulation.log"), simulator, cycles, len(chains))

    # Samples
    if not os.path.isfile(sample_file):
        raise ScanError(f"missing sample file {sample_file}")
    with open(sample_file) as channel:
        lines = channel.read().split("\n")[:-1]
    if len(lines) != cycles + len(probes):
        raise ScanError(f"{len(lines)} lines in {sample_file}, expected {cycles + len(probes)}")
    samples = lines[:cycles]
    probe_values = []
    for cycle, sample in enumerate(samples):
        if not re.fullmatch(f"[01xzXZ]{{{len(chains)}}}", sample):
            raise ScanError(f"unparsed sample of cycle {cycle}: '{sample}'")
    for index, line in enumerate(lines[cycles:]):
        match = re.fullmatch(r"probe (\d+) ([01xzXZ])", line)
        if not match or int(match.group(1)) != index:
            raise ScanError(f"unparsed probe line '{line}'")
        probe_values.append(match.group(2))

    # Verdict
    failures, failing = judge(chains, pattern, samples, probes, probe_values)
    for failure in failures:
        report(f"error {failure}")
    failing_chains = len(failing)
    print(f"METRIC {arguments.top}_scan_failing_chains {failing_chains}")
    summary = f"{len(chains)} chains of {', '.join(str(length) for length in lengths)} flops"
    times = (f"in {time.time() - start:.0f} s ({compile_time:.0f} s compile, {simulation_time:.0f} s simulation) "
             f"with {simulator_name}")
    if failing:
        report(f"FAIL {failing_chains} of {summary} {times}")
        return 1
    report(f"PASS {summary}, {cycles} cycles, {times}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        report(f"FAIL {error}")
        sys.exit(1)
    except Exception as error:
        report(f"FAIL the script stopped on {type(error).__name__}: {error}")
        raise
