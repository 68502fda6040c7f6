# Zero-delay cell models from Liberty

import gzip
import re
import sys


def fail(message):
    print(f"Power: FAIL {message}")
    sys.exit(1)


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Split a Liberty file into nested groups of (kind, name, attributes, children)
def parse_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # A simple attribute ends at its semicolon or, where the kit's files leave that out, at the line's end
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*);?', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            if len(stack) == 1:
                fail("unbalanced braces in a Liberty file")
            stack.pop()
        else:
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
    return root


# Translate a Liberty function into a fully bracketed Verilog expression.
# Liberty binds ^ tighter than AND, unlike Verilog, so every operation is bracketed.
def translate(function, names):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                fail(f"unbalanced brackets in function {function}")
        elif token == "!":
            value = f"(~{primary()})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token in names:
            value = names[token]
        else:
            fail(f"unknown name {token} in function {function}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    result = either()
    if position != len(tokens):
        fail(f"cannot read function {function}")
    return result


def cell_model(cell):
    _, name, attributes, children = cell
    pins = [child for child in children if child[0] == "pin"]
    inputs = [pin[1] for pin in pins if pin[2].get("direction") == "input"]
    outputs = [pin for pin in pins if pin[2].get("direction") == "output"]
    names = {pin: pin for pin in inputs}
    lines = [f"module {name} ({', '.join([pin[1] for pin in outputs] + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin[1]};" for pin in outputs]

    # Clock gate: a latch open while the clock is low, then an AND with the clock
    if attributes.get("clock_gating_integrated_cell", "").startswith("latch_posedge"):
        clock = [pin[1] for pin in pins if pin[2].get("clock_gate_clock_pin") == "true"]
        enables = [pin[1] for pin in pins if pin[2].get("clock_gate_enable_pin") == "true"
                   or pin[2].get("clock_gate_test_pin") == "true"]
        if len(clock) != 1 or not enables or len(outputs) != 1:
            fail(f"cannot read the clock gate {name}")
        lines.append("  reg enabled;")
        lines.append(f"  always @(*) if (!{clock[0]}) enabled <= {' | '.join(enables)};")
        lines.append(f"  assign {outputs[0][1]} = {clock[0]} & enabled;")
        lines.append("endmodule")
        return lines

    # Write flip-flops and latches with nonblocking assignments, as RTL does, so that a bench that samples an
    # output on the clock edge sees the value from before the edge. The state and its complement are named for
    # the output functions.
    for kind, state, group_attributes, _ in children:
        if kind not in ("ff", "latch"):
            continue
        state_names = [part.strip() for part in state.split(",")]
        lines.append(f"  reg {state_names[0]};")
        names[state_names[0]] = state_names[0]
        if len(state_names) > 1:
            names[state_names[1]] = f"(~{state_names[0]})"
        if kind == "ff":
            clock = translate(group_attributes["clocked_on"], names)
            next_state = translate(group_attributes["next_state"], names)
            events = [f"posedge {clock}" if re.fullmatch(r"\w+", clock) else f"posedge ({clock})"]
            clear = translate(group_attributes["clear"], names) if "clear" in group_attributes else None
            preset = translate(group_attributes["preset"], names) if "preset" in group_attributes else None
            if clear or preset:
                for index, signal in enumerate(value for value in (clear, preset) if value):
                    lines.append(f"  wire asynchronous_{index} = {signal};")
                    events.append(f"posedge asynchronous_{index}")
            body = f"{state_names[0]} <= {next_state};"
            if preset:
                body = f"if ({preset}) {state_names[0]} <= 1'b1; else {body}"
            if clear:
                body = f"if ({clear}) {state_names[0]} <= 1'b0; else {body}"
            if re.fullmatch(r"\(~\w+\)", clock):
                events[0] = f"negedge {clock[2:-1]}"
            elif not re.fullmatch(r"\w+", clock):
                fail(f"cannot read the clock {clock} of {name}")
            lines.append(f"  always @({' or '.join(events)}) {body}")
        else:
            enable = translate(group_attributes["enable"], names)
            data = translate(group_attributes["data_in"], names)
            lines.append(f"  always @(*) if ({enable}) {state_names[0]} <= {data};")

    # Output functions
    for _, pin, pin_attributes, _ in outputs:
        function = pin_attributes.get("function")
        if function is None:
            fail(f"output {pin} of {name} has no function")
        lines.append(f"  assign {pin} = {translate(function, names)};")
    lines.append("endmodule")
    return lines


if len(sys.argv) < 3:
    fail("usage: power_cells.py OUTPUT.v LIBERTY...")
output_file = sys.argv[1]
models = ["// Generated by flow/checks/power_cells.py from the kit's Liberty", "`timescale 1ns/1ps", ""]
count = 0
for path in sys.argv[2:]:
    library = parse_groups(read_liberty(path))
    for library_group in library[3]:
        for cell in library_group[3]:
            if cell[0] == "cell":
                models += cell_model(cell) + [""]
                count += 1
if count == 0:
    fail("no cells in the Liberty files")
with open(output_file, "w") as handle:
    handle.write("\n".join(models))
print(f"Power: {count} cell models written to {output_file}")
