# Scan chain description

import argparse
import os
import pathlib
import re
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
CONTROLS = ("scan_en", "test_mode", "rst_n", "ring_rst_n")
CLOCKS = ("clk", "ring_clk")
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.DOTALL)


def step(message):
    print(f"scan_chains: {message}", flush=True)


def fail(message):
    step(message)
    step("FAIL")
    sys.exit(1)


def verilog_name(name):
    """Instance name as the written netlist gives it, without the database's escapes."""
    return re.sub(r"\\(.)", r"\1", name)


def liberty_groups(text):
    """Nested Liberty groups as (kind, arguments, attributes, subgroups)."""
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if token.strip() and not token.startswith(("/*", "//", "\\"))]
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            stack[-1][2][token] = tokens[index + 2].strip('"')
            index += 3
            continue
        if following != "(":
            raise ValueError(f"cannot read the Liberty file near {' '.join(tokens[index:index + 6])}")
        end = tokens.index(")", index)
        arguments = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
        if end + 1 < len(tokens) and tokens[end + 1] == "{":
            group = (token, arguments, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            index = end + 2
        else:
            stack[-1][2].setdefault(token, arguments)
            index = end + 1
    if len(stack) != 1:
        raise ValueError("the Liberty file ends inside a group")
    return root


def read_cells(path):
    """Roles of the kit's cells: buffers and inverters, clock gates and flip-flops."""
    root = liberty_groups(path.read_text())
    cells = {}
    for library in root[3]:
        for cell in library[3]:
            if cell[0] != "cell":
                continue
            pins = {group[1][0]: group[2] for group in cell[3] if group[0] == "pin"}
            inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
            outputs = {name: pin.get("function", "").replace(" ", "") for name, pin in pins.items()
                       if pin.get("direction") == "output"}
            flop = next((group for group in cell[3] if group[0] == "ff"), None)
            role = {"inputs": inputs, "outputs": outputs}
            if flop:
                clocked_on = flop[2].get("clocked_on", "").replace(" ", "")
                state, complement = flop[1][0], flop[1][1]
                role["kind"] = "flop"
                role["state"] = state
                role["edge"] = "falling" if clocked_on.startswith("!") else "rising"
                role["complement"] = {}
                for name, function in outputs.items():
                    if function in (state, f"({state})"):
                        role["complement"][name] = False
                    elif function in (complement, f"!{state}", f"!({state})"):
                        role["complement"][name] = True
                    else:
                        raise ValueError(f"{cell[1][0]} pin {name} gives {function}, not the flip-flop's state")
            elif "clock_gating_integrated_cell" in cell[2]:
                clock_pins = [name for name, pin in pins.items() if pin.get("clock_gate_clock_pin") == "true"]
                if not cell[2]["clock_gating_integrated_cell"].startswith("latch_posedge") or len(clock_pins) != 1:
                    continue
                role["kind"] = "gate"
                role["input"] = clock_pins[0]
            elif len(inputs) == 1 and len(outputs) == 1:
                function = next(iter(outputs.values()))
                if function in (inputs[0], f"({inputs[0]})"):
                    role["kind"] = "buffer"
                elif function in (f"!{inputs[0]}", f"!({inputs[0]})"):
                    role["kind"] = "inverter"
                else:
                    continue
                role["input"] = inputs[0]
            else:
                continue
            cells[cell[1][0]] = role
    return cells


def read_shift_constraints(path):
    """Case values and clock periods of the shift constraints."""
    variables = {}
    cases = {}
    periods = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        line = line.split("#")[0].strip()
        match = re.fullmatch(r"set\s+(\w+)\s+([-\d.]+)", line)
        if match:
            variables[match.group(1)] = match.group(2)
            continue
        expanded = re.sub(r"\$(\w+)", lambda found: variables.get(found.group(1), found.group(0)), line)
        if expanded.startswith("create_clock"):
            match = re.fullmatch(r"create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]", expanded)
            if not match or match.group(1) != match.group(3):
                fail(f"cannot read the clock on line {number} of {path}: {line}")
            periods[match.group(3)] = float(match.group(2))
        elif expanded.startswith("set_case_analysis"):
            match = re.fullmatch(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\s]+?)\}?\]", expanded)
            if not match:
                fail(f"cannot read the case analysis on line {number} of {path}: {line}")
            for port in match.group(2).split():
                cases[port] = int(match.group(1))
    return cases, periods


def read_shift_bench(path):
    """Values that the shift bench holds and the clock periods that it runs, in ns."""
    text = path.read_text()
    match = re.search(r"`timescale\s+1\s*ns\s*/", text)
    if not match:
        fail(f"{path} does not count time in ns")
    values = {}
    for match in re.finditer(r"(?m)^\s*logic\s+(\w+)\s*=\s*1'b([01])\s*;", text):
        values[match.group(1)] = int(match.group(2))
    periods = {}
    for match in re.finditer(r"(?m)^\s*always\s+#([\d.]+)\s+(\w+)\s*=", text):
        periods[match.group(2)] = 2 * float(match.group(1))
    return values, periods


parser = argparse.ArgumentParser(description="Write the scan chains of a database in shift order, with the "
                                             "shift settings that they need.")
parser.add_argument("database", help="final database (.odb)")
parser.add_argument("output", help="description to write")
parser.add_argument("--liberty", help="Liberty file of the standard cells (default: the kit's typical corner)")
parser.add_argument("--sdc", default=str(ROOT / "constraints" / "coconut_btr_shift.sdc"), help="shift constraints")
parser.add_argument("--bench", default=str(ROOT / "tests" / "scan_flush_tb.sv"), help="shift bench")
args = parser.parse_args()

# Read the kit's cells
if args.liberty:
    liberty = pathlib.Path(args.liberty)
else:
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    liberty = (pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib"
               / "sg13g2_stdcell_typ_1p20V_25C.lib")
for path in (liberty, pathlib.Path(args.sdc), pathlib.Path(args.bench), pathlib.Path(args.database)):
    if not path.is_file():
        fail(f"{path} is missing")
step(f"reading {liberty}")
try:
    cells = read_cells(liberty)
except ValueError as error:
    fail(str(error))
kinds = [role.get("kind") for role in cells.values()]
step(f"{kinds.count('flop')} flip-flops, {kinds.count('gate')} clock gates, "
     f"{kinds.count('buffer') + kinds.count('inverter')} buffers and inverters among the cells")

# Read the database
step(f"reading {args.database}")
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()
if block is None:
    fail(f"{args.database} holds no block")
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
scan_flops = [inst for inst in block.getInsts()
              if cells.get(inst.getMaster().getName(), {}).get("kind") == "flop" and inst.findITerm("SCD")]
other_flops = [inst for inst in block.getInsts()
               if cells.get(inst.getMaster().getName(), {}).get("kind") == "flop" and not inst.findITerm("SCD")]
step(f"{len(scan_flops)} scan flip-flops, {len(other_flops)} other flip-flops")
if other_flops:
    fail(f"{len(other_flops)} flip-flops have no scan input, such as {verilog_name(other_flops[0].getName())}")


def role_of(inst):
    return cells.get(inst.getMaster().getName(), {})


def reached_from(net, inverted):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    pending = [(net, inverted, 0)]
    seen = set()
    while pending:
        net, inverted, depth = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if depth > 64:
            fail(f"more than 64 buffers after net {net.getName()}")
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName(), inverted))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            role = role_of(inst)
            if role.get("kind") == "flop" and pin == "SCD":
                found.append(("flop", inst, inverted))
            elif role.get("kind") in ("buffer", "inverter") and pin == role["input"]:
                output = inst.findITerm(next(iter(role["outputs"])))
                pending.append((output.getNet(), inverted ^ (role["kind"] == "inverter"), depth + 1))
    return found


def driving_port(iterm, through_gates):
    """Input port that drives a pin through buffers and inverters, and clock gates when asked, and whether
    an odd number of inverters lies between them."""
    passing = ("buffer", "inverter", "gate") if through_gates else ("buffer", "inverter")
    inverted = False
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None, inverted
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), inverted
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if len(drivers) != 1:
            return None, inverted
        inst = drivers[0].getInst()
        role = role_of(inst)
        if role.get("kind") not in passing:
            return None, inverted
        inverted ^= role["kind"] == "inverter"
        iterm = inst.findITerm(role["input"])
    return None, inverted


# Follow each chain from its scan_in port
indices = sorted(int(match.group(1)) for match in map(re.compile(r"scan_in\[(\d+)\]").fullmatch, ports) if match)
if not indices or indices != list(range(len(indices))):
    fail(f"the database's scan_in ports are numbered {indices}")
chains = []
placed = set()
for index in indices:
    port = f"scan_in[{index}]"
    if ports[port].getNet() is None:
        fail(f"{port} is not connected")
    flops = []
    found = reached_from(ports[port].getNet(), False)
    while True:
        if len(found) != 1:
            where = verilog_name(flops[-1][0].getName()) if flops else port
            names = [item[1] if item[0] == "port" else verilog_name(item[1].getName()) for item in found[:4]]
            fail(f"chain {index}: {where} leads to {len(found)} scan inputs or ports {names}")
        kind, target, inverted = found[0]
        if kind == "port":
            break
        if target.getName() in placed:
            fail(f"chain {index}: {verilog_name(target.getName())} is reached twice")
        placed.add(target.getName())
        flops.append((target, inverted))

        # Go on from every output of the flip-flop, Q_N as the complement of its state
        found = []
        for pin, complement in role_of(target)["complement"].items():
            net = target.findITerm(pin).getNet()
            if net is not None:
                found += reached_from(net, inverted ^ complement)
    if target != f"scan_out[{index}]":
        fail(f"chain {index}: {port} leads to {target}")
    chains.append({"scan_in": port, "scan_out": target, "flops": flops, "inverted": inverted})
    step(f"chain {index}: {len(flops)} flip-flops from {port} to {target}")
missing = [inst for inst in scan_flops if inst.getName() not in placed]
if missing:
    fail(f"{len(missing)} scan flip-flops are on no chain, such as {verilog_name(missing[0].getName())}")

# Find the clock port and edge of every chain
for index, chain in enumerate(chains):
    clocks = set()
    for inst, _ in chain["flops"]:
        root, inverted = driving_port(inst.findITerm("CLK"), True)
        if root is None:
            fail(f"chain {index}: the clock of {verilog_name(inst.getName())} reaches no port")
        edge = role_of(inst)["edge"]
        if inverted:
            edge = "falling" if edge == "rising" else "rising"
        clocks.add((root, edge))
    if len(clocks) != 1:
        fail(f"chain {index}: clocked by {', '.join(' '.join(clock) for clock in sorted(clocks))}")
    chain["clock"] = clocks.pop()
    step(f"chain {index}: {chain['clock'][0]}, {chain['clock'][1]} edge")

# Check that scan_en selects the scan input of every flip-flop
for inst in scan_flops:
    root, inverted = driving_port(inst.findITerm("SCE"), False)
    if root != "scan_en" or inverted:
        fail(f"the scan enable of {verilog_name(inst.getName())} comes from {root}{' inverted' if inverted else ''}")
step(f"scan_en reaches the scan enable of all {len(scan_flops)} scan flip-flops")

# Take the shift settings from the shift constraints and the shift bench
cases, periods = read_shift_constraints(pathlib.Path(args.sdc))
held, bench_periods = read_shift_bench(pathlib.Path(args.bench))
for port in CONTROLS + CLOCKS:
    if port not in ports or ports[port].getIoType() != "INPUT":
        fail(f"the database has no input port {port}")
for port in CONTROLS:
    if port not in cases:
        fail(f"{args.sdc} sets no case value on {port}")
    if held.get(port) != cases[port]:
        fail(f"{port}: the shift constraints hold {cases[port]}, the bench {held.get(port)}")
for port in CLOCKS:
    if port not in periods:
        fail(f"{args.sdc} has no clock on {port}")
    if bench_periods.get(port) != periods[port]:
        fail(f"{port}: the shift constraints give a {periods[port]} ns period, the bench {bench_periods.get(port)} ns")
step("shift settings: " + ", ".join(f"{port} {cases[port]}" for port in CONTROLS) + ", "
     + ", ".join(f"{port} {periods[port]:g} ns" for port in CLOCKS))

# Write the description
lines = [
    f"# Scan chains of {block.getName()}, written by scripts/scan_chains.py from {os.path.abspath(args.database)}",
    "# Flip-flops are listed in shift order, from scan_in to scan_out. A flip-flop marked inverted",
    "# captures the complement of the bit at scan_in, and scan_out_inverted says the same of scan_out.",
    "",
    f"design {block.getName()}",
    f"chains {len(chains)}",
    "",
    "# Shift mode: hold these inputs and run both clocks at this period",
]
lines += [f"control {port} {cases[port]}" for port in CONTROLS]
lines += [f"clock {port} period {periods[port]:g} ns {1000 / periods[port]:g} MHz" for port in CLOCKS]
for index, chain in enumerate(chains):
    lines += [
        "",
        f"chain {index}",
        f"  scan_in {chain['scan_in']}",
        f"  scan_out {chain['scan_out']}",
        f"  clock {chain['clock'][0]} {chain['clock'][1]}",
        f"  length {len(chain['flops'])}",
        f"  scan_out_inverted {'yes' if chain['inverted'] else 'no'}",
    ]
    for position, (inst, inverted) in enumerate(chain["flops"], start=1):
        lines.append(f"  {position} {verilog_name(inst.getName())} {inst.getMaster().getName()}"
                     + (" inverted" if inverted else ""))
    lines.append("end")
pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
step(f"wrote {len(chains)} chains, {len(placed)} flip-flops, to {args.output}")
