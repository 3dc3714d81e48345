#!/usr/bin/env python3
# Scan shift flush

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORE_CHAINS = 8
CHAINS = 9
BALANCE_LIMIT = 0.05
PASS_CELL = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
GATE_CELL = re.compile(r"sg13g2_\w*lgcp_\d+$")
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)


def step(message):
    print(f"scan_flush: {message}", flush=True)


def fail(message):
    step(message)
    step("FAIL")
    sys.exit(1)


def shown(path):
    relative = os.path.relpath(path)
    return str(path) if relative.startswith("..") else relative


def need_tool(name):
    if shutil.which(name) is None:
        fail(f"{name} not found on PATH")


class Netlist:
    """Flat gate-level netlist: ports, instances and pin connections by bit."""

    def __init__(self, text, cell_outputs):
        self.cell_outputs = cell_outputs
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}
        self.modules = 0
        self.parse(self.tokens(text))

    @staticmethod
    def tokens(text):
        position = 0
        result = []
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read the netlist near {text[position:position + 40]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "attribute"):
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            result.append((kind, value))
        return result

    def parse(self, tokens):
        statement = []
        for token in tokens:
            if token == ("symbol", ";"):
                self.statement(statement)
                statement = []
            elif token == ("name", "endmodule"):
                statement = []
            else:
                statement.append(token)

    @staticmethod
    def split_range(tokens):
        if len(tokens) >= 5 and tokens[0][1] == "[" and tokens[2][1] == ":" and tokens[4][1] == "]":
            return (int(tokens[1][1]), int(tokens[3][1])), tokens[5:]
        return None, tokens

    def declare(self, kind, tokens):
        bits, rest = self.split_range(tokens)
        for kind_token, value in rest:
            if kind_token != "name":
                continue
            self.ranges[value] = bits
            names = self.bus_bits(value)
            if kind == "input":
                self.inputs.update(names)
            elif kind == "output":
                self.outputs.update(names)

    def bus_bits(self, name):
        bits = self.ranges.get(name)
        if bits is None:
            return [name]
        step_sign = -1 if bits[0] > bits[1] else 1
        return [f"{name}[{index}]" for index in range(bits[0], bits[1] + step_sign, step_sign)]

    def expression(self, tokens):
        """Bits of a connection, most significant first."""
        if not tokens:
            return []
        if tokens[0][1] == "{":
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token[1] == "{":
                    depth += 1
                elif token[1] == "}":
                    depth -= 1
                if token[1] == "," and depth == 0:
                    bits += self.expression(part)
                    part = []
                else:
                    part.append(token)
            return bits + self.expression(part)
        if tokens[0][0] == "constant":
            width, _, value = tokens[0][1].partition("'")
            value = value.lstrip("sS")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            count = int(width) if width else 32
            try:
                number = int(digits, base)
            except ValueError:
                return ["constX"] * count
            return [f"const{(number >> index) & 1}" for index in range(count - 1, -1, -1)]
        name = tokens[0][1]
        if len(tokens) == 4 and tokens[1][1] == "[":
            return [f"{name}[{tokens[2][1]}]"]
        if len(tokens) == 6 and tokens[1][1] == "[" and tokens[3][1] == ":":
            high, low = int(tokens[2][1]), int(tokens[4][1])
            step_sign = -1 if high > low else 1
            return [f"{name}[{index}]" for index in range(high, low + step_sign, step_sign)]
        return self.bus_bits(name)

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0][1]
        if head == "module":
            self.modules += 1
        elif head in ("input", "output", "inout"):
            self.declare(head, tokens[1:])
        elif head in ("wire", "tri", "supply0", "supply1"):
            self.declare("wire", tokens[1:])
        elif head == "assign":
            equal = next(index for index, token in enumerate(tokens) if token[1] == "=")
            left = self.expression(tokens[1:equal])
            right = self.expression(tokens[equal + 1:])
            for target, source in zip(left, right):
                self.aliases[target] = source
        elif tokens[0][0] == "name" and len(tokens) > 2 and tokens[1][0] == "name" and tokens[2][1] == "(":
            self.instance(tokens[0][1], tokens[1][1], tokens[3:-1])
        else:
            raise ValueError(f"cannot read the netlist statement starting {' '.join(t[1] for t in tokens[:6])}")

    def instance(self, cell, name, tokens):
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index][1] != ".":
                index += 1
                continue
            pin = tokens[index + 1][1]
            depth = 0
            end = index + 2
            while True:
                if tokens[end][1] == "(":
                    depth += 1
                elif tokens[end][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.expression(tokens[index + 3:end])
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            index = end + 1
        self.instances[name] = (cell, pins)

    def drivers(self):
        result = {}
        for name, (cell, pins) in self.instances.items():
            outputs = self.cell_outputs.get(cell)
            if outputs is None:
                raise ValueError(f"no model for cell {cell} ({name})")
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    result[net] = (name, pin)
        return result


def cell_outputs(paths):
    """Output pins of every cell and macro model."""
    outputs = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"(?s)\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text):
            pins = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);",
                                           match.group(3)):
                pins.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            outputs[match.group(1)] = pins
    return outputs


def trace_back(netlist, drivers, net, through_flops, marks=None):
    """Follow a net back through buffers and inverters, and through scan flip-flops when asked. Marks, when
    given, receives for each flip-flop the inversions counted from the start up to its output."""
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return None, flops, inversions, f"loop at {net}"
        seen.add(net)
        if net in netlist.inputs:
            return net, flops, inversions, None
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net not in drivers:
            return None, flops, inversions, f"{net} has no driver"
        name, pin = drivers[net]
        cell, pins = netlist.instances[name]
        kind = PASS_CELL.match(cell)
        if kind:
            inversions += kind.group(1) == "inv"
            net = pins.get("A")
        elif GATE_CELL.match(cell) and not through_flops:
            net = pins.get("CLK")
        elif through_flops and "SCD" in pins and pin in ("Q", "Q_N"):
            flops.append(name)
            inversions += pin == "Q_N"
            if marks is not None:
                marks.append(inversions)
            net = pins["SCD"]
        else:
            return None, flops, inversions, f"reached {cell} {name} pin {pin}"
        if net is None:
            return None, flops, inversions, f"{cell} {name} has an open input"


def flop_cells(path):
    """State variable and clock edge of every flip-flop in a Liberty file."""
    text = path.read_text()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'(?m)^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    cells = {}
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        match = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,[^)]*\)\s*\{[^}]*?\bclocked_on\s*:\s*"([^"]+)"', text[start:end])
        if match:
            cells[name] = (match.group(1), "falling" if match.group(2).replace(" ", "").startswith("!") else "rising")
    return cells


def bench_settings(path):
    """Values that the shift bench holds on its inputs, and the period of each clock in ns."""
    text = path.read_text()
    if not re.search(r"`timescale\s+1\s*ns\s*/", text):
        fail(f"{shown(path)} does not count time in ns")
    held = {match.group(1): int(match.group(2))
            for match in re.finditer(r"(?m)^\s*logic\s+(\w+)\s*=\s*1'b([01])\s*;", text)}
    periods = {match.group(2): 2 * float(match.group(1))
               for match in re.finditer(r"(?m)^\s*always\s+#([\d.]+)\s+(\w+)\s*=", text)}
    return held, periods


def read_description(path):
    """Chains and shift settings of a scan chain description. A line that does not read fails the check."""
    description = {"design": None, "count": None, "controls": {}, "clocks": {}, "chains": {}}
    chain = None
    lines = path.read_text().splitlines()
    header = r"# Scan chains of \S+, written by scripts/scan_chains\.py from (\S+)"
    match = re.fullmatch(header, lines[0] if lines else "")
    if not match:
        fail(f"{shown(path)} does not begin with the scan_chains.py header")
    description["source"] = match.group(1)
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if chain is None:
            if words[0] in ("design", "chains") and len(words) == 2:
                description["design" if words[0] == "design" else "count"] = words[1]
                continue
            if words[0] == "control" and len(words) == 3 and words[2] in ("0", "1"):
                description["controls"][words[1]] = int(words[2])
                continue
            if (words[0] == "clock" and len(words) == 7 and words[2] == "period" and words[4] == "ns"
                    and words[6] == "MHz" and re.fullmatch(r"[\d.]+", words[3])):
                description["clocks"][words[1]] = float(words[3])
                continue
            if (words[0] == "chain" and len(words) == 2 and words[1].isdigit()
                    and int(words[1]) not in description["chains"]):
                chain = {"flops": []}
                description["chains"][int(words[1])] = chain
                continue
        else:
            if words == ["end"]:
                missing = {"scan_in", "scan_out", "clock", "length", "inverted"} - chain.keys()
                if missing:
                    fail(f"line {number} of {shown(path)} ends a chain without {', '.join(sorted(missing))}")
                chain = None
                continue
            if words[0] in ("scan_in", "scan_out") and len(words) == 2:
                chain[words[0]] = words[1]
                continue
            if words[0] == "clock" and len(words) == 3 and words[2] in ("rising", "falling"):
                chain["clock"] = (words[1], words[2])
                continue
            if words[0] == "length" and len(words) == 2 and words[1].isdigit():
                chain["length"] = int(words[1])
                continue
            if words[0] == "scan_out_inverted" and len(words) == 2 and words[1] in ("yes", "no"):
                chain["inverted"] = words[1] == "yes"
                continue
            if (words[0].isdigit() and int(words[0]) == len(chain["flops"]) + 1
                    and (len(words) == 3 or (len(words) == 4 and words[3] == "inverted"))):
                chain["flops"].append((words[1], words[2], len(words) == 4))
                continue
        fail(f"cannot read line {number} of {shown(path)}: {line.strip()}")
    if chain is not None:
        fail(f"{shown(path)} ends inside a chain")
    return description


def compare_description(description, chains, polarities, traced_clocks, cells, held, periods):
    """Differences between a description and the traced chains, and the controls and clocks of the bench."""
    problems = []
    if description["count"] != str(CHAINS) or sorted(description["chains"]) != list(range(CHAINS)):
        problems.append(f"the description gives chains {sorted(description['chains'])}, not 0 to {CHAINS - 1}")
    for port, value in description["controls"].items():
        if held.get(port) != value:
            problems.append(f"the description holds {port} at {value}, the bench at {held.get(port)}")
    for port, period in description["clocks"].items():
        if periods.get(port) != period:
            problems.append(f"the description runs {port} at {period:g} ns, the bench at {periods.get(port)} ns")
    for port in ("scan_en", "test_mode", "rst_n", "ring_rst_n"):
        if port not in description["controls"]:
            problems.append(f"the description does not give the shift value of {port}")
    for port in ("clk", "ring_clk"):
        if port not in description["clocks"]:
            problems.append(f"the description does not give the shift period of {port}")
    described_flops = set()
    for index, (flops, inverted) in enumerate(chains):
        chain = description["chains"].get(index)
        if chain is None:
            continue
        listed = [name for name, _, _ in chain["flops"]]
        described_flops.update(listed)
        for key in ("scan_in", "scan_out"):
            if chain[key] != f"{key}[{index}]":
                problems.append(f"chain {index}: {key} {chain[key]} in the description, {key}[{index}] traced")
        if chain["clock"] != traced_clocks[index]:
            problems.append(f"chain {index}: clock {' '.join(chain['clock'])} in the description, "
                            f"{' '.join(traced_clocks[index])} traced")
        if chain["length"] != len(listed):
            problems.append(f"chain {index}: length {chain['length']} in the description, which lists {len(listed)} "
                            f"flip-flops")
        if chain["length"] != len(flops):
            problems.append(f"chain {index}: length {chain['length']} in the description, {len(flops)} traced")
        moved = [position for position, (name, traced) in enumerate(zip(listed, flops), start=1) if name != traced]
        if moved:
            position = moved[0]
            problems.append(f"chain {index}: {len(moved)} positions differ, first {position}: {listed[position - 1]} "
                            f"in the description, {flops[position - 1]} traced")
        traced_polarity = dict(zip(flops, polarities[index]))
        for name, cell, flop_inverted in chain["flops"]:
            if cells.get(name) not in (None, cell):
                problems.append(f"chain {index}: {name} is {cell} in the description, {cells[name]} in the netlist")
            if name in traced_polarity and traced_polarity[name] != flop_inverted:
                problems.append(f"chain {index}: {name} is {'inverted' if flop_inverted else 'not inverted'} in the "
                                f"description, not so traced")
        if chain["inverted"] != bool(inverted):
            problems.append(f"chain {index}: scan_out {'inverted' if chain['inverted'] else 'not inverted'} in the "
                            f"description, not so traced")
    unknown = sorted(described_flops - set(cells))
    if unknown:
        problems.append(f"{len(unknown)} flip-flops of the description are not in the netlist, such as {unknown[0]}")
    absent = sorted(set(cells) - described_flops)
    if absent:
        problems.append(f"{len(absent)} scan flip-flops of the netlist are in no chain of the description, "
                        f"such as {absent[0]}")
    return problems


def position_bit(pass_index, position, bits):
    """Bit that a pass loads into a chain position: the position's number, then its complement."""
    return ((position >> (pass_index % bits)) & 1) ^ (pass_index >= bits)


def write_passes(path, cycles):
    """Streams that load every chain position with its number, one bit per pass, then with the complement."""
    bits = cycles.bit_length()
    lines = []
    for pass_index in range(2 * bits):
        for shift in range(cycles):
            lines.append(str(position_bit(pass_index, cycles - shift, bits)) * CHAINS)
    path.write_text("\n".join(lines) + "\n")
    return 2 * bits, bits


def write_state_include(path, names, states):
    """Bench lines that gather the state of every named flip-flop into flop_state."""
    lines = [f"wire [{len(names) - 1}:0] flop_state;"]
    for index, (name, state) in enumerate(zip(names, states)):
        reference = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "
        lines.append(f"assign flop_state[{index}] = dut.{reference}.{state};")
    path.write_text("\n".join(lines) + "\n")


def flush_mismatches(observed, expected, length, cycles):
    """Bits checked, mismatches and the first mismatching shift of a scan_out against its delayed scan_in."""
    checked = 0
    mismatches = 0
    first = None
    for shift in range(max(length, 1), cycles + 1):
        checked += 1
        if observed[shift - 1] != expected[shift - length]:
            mismatches += 1
            first = first or shift
    return checked, mismatches, first


def write_pattern(path, cycles):
    """A marker that carries the chain number, then 0011 repeated, on every scan input."""
    streams = []
    for index in range(CHAINS):
        marker = "1110" + "".join(bit + "0" for bit in f"{index:04b}")
        body = "0011" * (cycles // 4 + 1)
        streams.append((marker + body)[:cycles + 1])
    lines = []
    for cycle in range(cycles + 1):
        lines.append("".join(streams[index][cycle] for index in reversed(range(CHAINS))))
    path.write_text("\n".join(lines) + "\n")
    return streams


def write_netlist(database, target):
    need_tool("openroad")
    script = target.with_suffix(".tcl")
    # Leave out the filler and decap cells. They have no signal pins, and the half million of them in a
    # finished database slow the simulator down.
    lines = [
        f"read_db {database}",
        "set spacers {}",
        "foreach library [[ord::get_db] getLibs] {",
        "  foreach master [$library getMasters] {",
        "    if {[$master getType] eq \"CORE_SPACER\"} {",
        "      lappend spacers [$master getName]",
        "    }",
        "  }",
        "}",
        f"write_verilog -remove_cells $spacers {target}",
    ]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not target.is_file():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"openroad could not write a netlist from {shown(database)}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and flush a pattern through them")
    parser.add_argument("netlist", help="netlist with stitched chains (.v) or placed database (.odb)")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "scan_flush"), help="build folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each of build and simulation")
    parser.add_argument("--chains", help="scan chain description (scan_chains.py) to compare and to check in "
                                         "simulation")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = pathlib.Path(pdk) / "ihp-sg13g2" / "libs.ref"
    cell_models = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = [kit / "sg13g2_sram" / "verilog" / name for name in (
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    )]
    gate_model = ROOT / "tb" / "sg13g2_slgcp_1_model.v"
    bench = ROOT / "tests" / "scan_flush_tb.sv"
    for path in [cell_models, liberty, gate_model, bench, *sram]:
        if not path.is_file():
            fail(f"{shown(path)} is missing")
    build = pathlib.Path(args.build).absolute()
    build.mkdir(parents=True, exist_ok=True)
    edges = flop_cells(liberty)
    description = None
    if args.chains:
        description_path = pathlib.Path(args.chains).absolute()
        if not description_path.is_file():
            fail(f"chain description {shown(description_path)} is missing")
        description = read_description(description_path)
        step(f"read {shown(description_path)}, written from {description['source']}")

    # read the netlist
    netlist_path = pathlib.Path(args.netlist).absolute()
    if not netlist_path.is_file():
        fail(f"netlist {shown(netlist_path)} is missing")
    if netlist_path.suffix == ".odb":
        step(f"writing Verilog from {shown(netlist_path)}, filler and decap cells left out")
        written = build / "netlist.v"
        write_netlist(netlist_path, written)
        netlist_path = written
    step(f"reading {shown(netlist_path)}")
    start = time.time()
    try:
        netlist = Netlist(netlist_path.read_text(), cell_outputs([cell_models, *sram[1::2]]))
        drivers = netlist.drivers()
    except ValueError as error:
        fail(str(error))
    if netlist.modules != 1:
        fail(f"the netlist has {netlist.modules} modules, a flat netlist is needed")
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins}
    plain_flops = [name for name, (cell, _) in netlist.instances.items()
                   if re.match(r"sg13g2_d(fr|lh|ll)", cell)]
    step(f"{len(netlist.instances)} instances, {len(scan_flops)} scan flip-flops, {len(plain_flops)} other "
         f"flip-flops and latches, read in {time.time() - start:.1f} s")

    # trace each chain from scan_out back to scan_in
    problems = []
    chains = []
    polarities = []
    for index in range(CHAINS):
        port = f"scan_out[{index}]"
        if port not in netlist.outputs:
            fail(f"the netlist has no port {port}")
        marks = []
        start_port, flops, inversions, problem = trace_back(netlist, drivers, port, True, marks)
        flops.reverse()
        polarities.append([(inversions - mark) % 2 == 1 for mark in reversed(marks)])
        if problem:
            problems.append(f"chain {index}: {problem} after {len(flops)} flip-flops")
        elif start_port != f"scan_in[{index}]":
            problems.append(f"chain {index}: {port} traces back to {start_port}")
        elif not flops:
            problems.append(f"chain {index}: no flip-flop between scan_in and {port}")
        chains.append((flops, inversions % 2))

    # clock of every chain
    clocks = []
    traced_clocks = []
    for index, (flops, _) in enumerate(chains):
        roots = set()
        edge_set = set()
        for name in flops:
            cell, pins = netlist.instances[name]
            root, _, inversions, problem = trace_back(netlist, drivers, pins.get("CLK"), False)
            roots.add(f"{root or 'none'}{' inverted' if inversions % 2 else ''}")
            edge = edges.get(cell, (None, "unknown"))[1]
            if inversions % 2:
                edge = {"rising": "falling", "falling": "rising"}.get(edge, edge)
            edge_set.add((root or "none", edge))
        traced_clocks.append(sorted(edge_set)[0] if len(edge_set) == 1 else ("mixed", "edges"))
        expected = "ring_clk" if index == CORE_CHAINS else "clk"
        clocks.append(", ".join(sorted(roots)) or "-")
        if flops and {root.split()[0] for root in roots} != {expected}:
            problems.append(f"chain {index}: clocked by {', '.join(sorted(roots))}, not {expected}")

    # chain table
    print(f"  {'chain':>5}  {'length':>6}  {'inverted':>8}  clock")
    for index, (flops, inverted) in enumerate(chains):
        print(f"  {index:>5}  {len(flops):>6}  {'yes' if inverted else 'no':>8}  {clocks[index]}")
    core_lengths = [len(flops) for flops, _ in chains[:CORE_CHAINS]]
    if min(core_lengths) > 0:
        spread = (max(core_lengths) - min(core_lengths)) / max(core_lengths)
        step(f"clk chains {min(core_lengths)} to {max(core_lengths)} flip-flops, spread {100 * spread:.2f}% "
             f"(limit {100 * BALANCE_LIMIT:.0f}%)")
        if spread > BALANCE_LIMIT:
            problems.append(f"clk chains differ by {100 * spread:.2f}%")
    on_chains = [name for flops, _ in chains for name in flops]
    if len(on_chains) != len(set(on_chains)):
        problems.append("a flip-flop is on more than one chain")
    stranded = sorted(scan_flops - set(on_chains))
    step(f"{len(set(on_chains))} scan flip-flops on chains, {len(stranded)} off every chain")
    if stranded:
        problems.append(f"{len(stranded)} scan flip-flops are off every chain, such as {stranded[0]}")
    if problems:
        for problem in problems:
            print("  " + problem)
        fail("the chains do not trace from scan_in to scan_out")

    # compare the description with the traced chains and with the bench's settings
    differences = []
    if description:
        held, periods = bench_settings(bench)
        cells = {name: netlist.instances[name][0] for name in scan_flops}
        differences = compare_description(description, chains, polarities, traced_clocks, cells, held, periods)
        for difference in differences:
            print("  " + difference)
        step(f"description against the traced chains: {len(differences)} differences")
        missing_edges = sorted({cells[name] for name in scan_flops} - edges.keys())
        if missing_edges:
            fail(f"the Liberty file has no flip-flop model of {', '.join(missing_edges)}")

    # cell models from the kit's Liberty, with the clock gate written by hand
    need_tool("yosys")
    need_tool("verilator")
    models = build / "cells.v"
    script = build / "cells.ys"
    script.write_text(f"read_liberty -ignore_miss_func {liberty}\nwrite_verilog -noattr {models}\n")
    result = subprocess.run(["yosys", "-q", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not models.is_file():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail("yosys could not write cell models from the Liberty file")
    if re.search(r"(?m)^module sg13g2_slgcp_1\b", models.read_text()):
        fail("the Liberty models already define sg13g2_slgcp_1")

    # stimulus
    longest = max(len(flops) for flops, _ in chains)
    if description:
        longest = max([longest] + [max(chain["length"], len(chain["flops"]))
                                   for chain in description["chains"].values()])
    cycles = 2 * longest + 64
    streams = write_pattern(build / "pattern.txt", cycles)
    result_path = build / "result.txt"
    result_path.unlink(missing_ok=True)
    defines = []
    run_arguments = []
    states_path = build / "states.txt"
    states_path.unlink(missing_ok=True)

    # Read every scan flip-flop's state after each pass. One pattern would leave any two flip-flops
    # that hold the same bit interchangeable, so each position is loaded with its number, bit by bit,
    # and then with the complement, which tells every position of a chain from every other.
    if description:
        state_names = sorted(scan_flops)
        state_variables = [edges[netlist.instances[name][0]][0] for name in state_names]
        model_text = models.read_text()
        for cell in sorted({netlist.instances[name][0] for name in state_names}):
            body = re.search(rf"(?s)^module {cell}\(.*?^endmodule", model_text, re.MULTILINE)
            if not body or not re.search(rf"\breg {edges[cell][0]};", body.group()):
                fail(f"the model of {cell} has no state variable {edges[cell][0]}")
        write_state_include(build / "flop_states.svh", state_names, state_variables)
        passes, bits = write_passes(build / "passes.txt", longest)
        if passes * longest > 65536:
            fail(f"{passes} passes of {longest} shifts do not fit the bench")
        defines = ["+define+FLOP_STATES", f"+incdir+{build}"]
        run_arguments = [f"+passes={passes}", f"+pass_cycles={longest}", f"+pass_pattern={build / 'passes.txt'}",
                         f"+states={states_path}"]

    # build
    step("building the simulation with Verilator")
    start = time.time()
    obj = build / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "-j", "2", "+define+FUNCTIONAL", *defines, "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_flush_tb", "--Mdir", str(obj), "-o", "scan_flush_tb",
               *map(str, sram), str(gate_model), str(models), str(netlist_path), str(bench)]
    log = build / "build.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"Verilator build ran past {args.timeout} s")
    if result.returncode != 0:
        print("".join(log.read_text().splitlines(keepends=True)[-20:]))
        fail(f"Verilator build failed, see {shown(log)}")
    step(f"built in {time.time() - start:.0f} s")

    # shift
    step(f"shifting {cycles} cycles at 40 ns with scan_en and test_mode at 1")
    if description:
        step(f"then {passes} passes of {longest} shifts, each followed by reading {len(state_names)} flip-flops")
    start = time.time()
    try:
        result = subprocess.run([str(obj / "scan_flush_tb"), f"+pattern={build / 'pattern.txt'}",
                                 f"+result={result_path}", f"+cycles={cycles}", *run_arguments,
                                 "+verilator+rand+reset+2", "+verilator+seed+7"],
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    (build / "run.log").write_text(result.stdout + result.stderr)
    if (result.returncode != 0 or "SCAN_FLUSH DONE" not in result.stdout
            or (description and "SCAN_STATES DONE" not in result.stdout)):
        print(result.stdout[-1000:] + result.stderr[-1000:])
        fail(f"simulation did not finish (exit {result.returncode})")
    step(f"shifted in {time.time() - start:.1f} s")

    # compare every scan_out with its scan_in, delayed by the chain length
    lines = result_path.read_text().split()
    if len(lines) != cycles or any(not re.fullmatch(r"[01]{9}", line) for line in lines):
        fail(f"cannot read {shown(result_path)}: {len(lines)} lines for {cycles} cycles")
    failures = 0
    print(f"  {'chain':>5}  {'length':>6}  {'bits checked':>12}  {'mismatches':>10}  marker seen after")
    for index, (flops, inverted) in enumerate(chains):
        length = len(flops)
        observed = "".join(line[CHAINS - 1 - index] for line in lines)
        if inverted:
            observed = observed.translate(str.maketrans("01", "10"))
        expected = streams[index]
        checked, mismatches, first = flush_mismatches(observed, expected, length, cycles)
        seen = observed.find(expected[:32])
        print(f"  {index:>5}  {length:>6}  {checked:>12}  {mismatches:>10}  {seen + 1 if seen >= 0 else 'never'}")
        if mismatches:
            failures += 1
            print(f"         first mismatch at shift {first}")
    if failures:
        fail(f"{failures} chains do not flush")
    if not description:
        step("PASS")
        return

    # flush again with the description's lengths and inversions, where the marker must come out
    # exactly after the stated length
    step("flush against the description")
    print(f"  {'chain':>5}  {'length':>6}  {'bits checked':>12}  {'mismatches':>10}  marker seen after")
    for index, chain in sorted(description["chains"].items()):
        if index >= CHAINS:
            continue
        length = chain["length"]
        observed = "".join(line[CHAINS - 1 - index] for line in lines)
        if chain["inverted"]:
            observed = observed.translate(str.maketrans("01", "10"))
        expected = streams[index]
        checked, mismatches, first = flush_mismatches(observed, expected, length, cycles)
        seen = observed.find(expected[:32])
        print(f"  {index:>5}  {length:>6}  {checked:>12}  {mismatches:>10}  {seen + 1 if seen >= 0 else 'never'}")
        if mismatches or seen + 1 != length:
            failures += 1
            print(f"         chain {index}: the flush does not match length {length}"
                  + (f", first mismatch at shift {first}" if mismatches else ""))

    # compare every flip-flop's state after each pass with the bit its described position predicts
    states = states_path.read_text().split() if states_path.is_file() else []
    if len(states) != passes or any(not re.fullmatch(r"[01]+", line) or len(line) != len(state_names)
                                    for line in states):
        fail(f"cannot read {shown(states_path)}: {len(states)} lines for {passes} passes")
    column = {name: len(state_names) - 1 - offset for offset, name in enumerate(state_names)}
    step(f"states after {passes} passes against the description's order")
    print(f"  {'chain':>5}  {'listed':>6}  {'read':>6}  {'wrong':>6}  first wrong position")
    for index, chain in sorted(description["chains"].items()):
        wrong = []
        read = 0
        for position, (name, _, inverted) in enumerate(chain["flops"], start=1):
            if name not in column:
                continue
            read += 1
            observed = [states[pass_index][column[name]] for pass_index in range(passes)]
            predicted = [str(position_bit(pass_index, position, bits) ^ inverted) for pass_index in range(passes)]
            if observed != predicted:
                wrong.append(position)
        print(f"  {index:>5}  {len(chain['flops']):>6}  {read:>6}  {len(wrong):>6}  {wrong[0] if wrong else '-'}")
        if wrong:
            failures += 1
            name = chain["flops"][wrong[0] - 1][0]
            print(f"         chain {index}: {name} at position {wrong[0]} does not hold that position's bits")
    if differences or failures:
        fail(f"the description differs from the netlist ({len(differences)} differences found by tracing, "
             f"{failures} chains wrong in simulation)")
    step("PASS")


if __name__ == "__main__":
    main()
