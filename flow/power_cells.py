# Zero-delay cell models for the power simulation

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write Verilator models of the kit cells that a netlist uses")
parser.add_argument("liberty", help="the kit's standard-cell Liberty")
parser.add_argument("netlist", help="the stage's netlist")
parser.add_argument("output", help="SystemVerilog file to write")
args = parser.parse_args()


def find_groups(text, kind):
    """Yield (name, body) of each group of this kind, braces matched."""
    pattern = re.compile(r"\b%s\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{" % kind)
    for match in pattern.finditer(text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1).strip(), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"([^\"]*)\"" % name, body)
    return match.group(1) if match else None


def expression(function):
    """Liberty function to a SystemVerilog expression."""
    if function.strip() in ("0", "1"):
        return "1'b" + function.strip()
    text = function.replace("*", " & ").replace("+", " | ").replace("!", "~")
    return re.sub(r"\s+", " ", text).strip()


# Read the cells that the netlist instantiates
used = set(re.findall(r"^\s*(sg13g2_\w+)\s", open(args.netlist).read(), re.M))
print(f"power cells: {len(used)} kit cells used in {args.netlist}")
library = open(args.liberty).read()
library = re.sub(r"/\*.*?\*/", "", library, flags=re.S).replace("\\\n", " ")

modules = []
written = set()
for cell, body in find_groups(library, "cell"):
    if cell not in used:
        continue

    # The clock gate comes from the testbench's model of the cell
    if attribute(body, "clock_gating_integrated_cell"):
        written.add(cell)
        continue

    # Sort the pins, leaving out the scan view's copies in test_cell
    for _, test_body in find_groups(body, "test_cell"):
        body = body.replace(test_body, "")
    inputs = []
    outputs = []
    for pin, pin_body in find_groups(body, "pin"):
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body).group(1)
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs.append((pin, attribute(pin_body, "function")))
    lines = [f"module {cell} ("]
    lines.append(",\n".join([f"  input  logic {pin}" for pin in inputs] + [f"  output logic {pin}" for pin, _ in outputs]))
    lines.append(");")

    # Flip-flop with asynchronous clear
    flops = list(find_groups(body, "ff"))
    if flops:
        names, flop_body = flops[0]
        state = names.split(",")[0].strip()
        clocked = attribute(flop_body, "clocked_on")
        clear = attribute(flop_body, "clear")
        preset = attribute(flop_body, "preset")
        if clocked.strip("! ") != clocked.strip() or (clear and not clear.startswith("!")) or preset:
            sys.exit(f"power cells: {cell} has a flip-flop form that this generator does not write")
        reset = clear.strip("! ") if clear else None
        lines.append(f"  logic {state};")
        if reset:
            lines.append(f"  always_ff @(posedge {clocked} or negedge {reset})")
            lines.append(f"    if (!{reset}) {state} <= 1'b0;")
            lines.append(f"    else {state} <= {expression(attribute(flop_body, 'next_state'))};")
        else:
            lines.append(f"  always_ff @(posedge {clocked})")
            lines.append(f"    {state} <= {expression(attribute(flop_body, 'next_state'))};")
    elif list(find_groups(body, "latch")) or "statetable" in body:
        sys.exit(f"power cells: {cell} is a latch, which this generator does not write")

    # Outputs
    for pin, function in outputs:
        if function is None:
            sys.exit(f"power cells: output {cell}/{pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule\n")
    modules.append("\n".join(lines))
    written.add(cell)

# Check that every used cell has a model
missing = sorted(used - written)
if missing:
    sys.exit(f"power cells: no Liberty cell for {' '.join(missing)}")
with open(args.output, "w") as channel:
    channel.write("// Zero-delay kit cell models, written by flow/power_cells.py from " + args.liberty + "\n\n")
    channel.write("/* verilator lint_off DECLFILENAME */\n/* verilator lint_off MULTITOP */\n\n")
    channel.write("\n".join(modules))
print(f"power cells: {len(modules)} models written to {args.output}")
