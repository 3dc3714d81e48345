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


def trace_back(netlist, drivers, net, through_flops):
    """Follow a net back through buffers and inverters, and through scan flip-flops when asked."""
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
            net = pins["SCD"]
        else:
            return None, flops, inversions, f"reached {cell} {name} pin {pin}"
        if net is None:
            return None, flops, inversions, f"{cell} {name} has an open input"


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
    for index in range(CHAINS):
        port = f"scan_out[{index}]"
        if port not in netlist.outputs:
            fail(f"the netlist has no port {port}")
        start_port, flops, inversions, problem = trace_back(netlist, drivers, port, True)
        flops.reverse()
        if problem:
            problems.append(f"chain {index}: {problem} after {len(flops)} flip-flops")
        elif start_port != f"scan_in[{index}]":
            problems.append(f"chain {index}: {port} traces back to {start_port}")
        elif not flops:
            problems.append(f"chain {index}: no flip-flop between scan_in and {port}")
        chains.append((flops, inversions % 2))

    # clock of every chain
    clocks = []
    for index, (flops, _) in enumerate(chains):
        roots = set()
        for name in flops:
            root, _, inversions, problem = trace_back(netlist, drivers, netlist.instances[name][1].get("CLK"), False)
            roots.add(f"{root or 'none'}{' inverted' if inversions % 2 else ''}")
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
    cycles = 2 * longest + 64
    streams = write_pattern(build / "pattern.txt", cycles)
    result_path = build / "result.txt"
    result_path.unlink(missing_ok=True)

    # build
    step("building the simulation with Verilator")
    start = time.time()
    obj = build / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "-j", "2", "+define+FUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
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
    start = time.time()
    try:
        result = subprocess.run([str(obj / "scan_flush_tb"), f"+pattern={build / 'pattern.txt'}",
                                 f"+result={result_path}", f"+cycles={cycles}", "+verilator+rand+reset+2",
                                 "+verilator+seed+7"],
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    (build / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SCAN_FLUSH DONE" not in result.stdout:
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
        checked = 0
        mismatches = 0
        first = None
        for shift in range(length, cycles + 1):
            checked += 1
            if observed[shift - 1] != expected[shift - length]:
                mismatches += 1
                first = first or shift
        seen = observed.find(expected[:32])
        print(f"  {index:>5}  {length:>6}  {checked:>12}  {mismatches:>10}  {seen + 1 if seen >= 0 else 'never'}")
        if mismatches:
            failures += 1
            print(f"         first mismatch at shift {first}")
    if failures:
        fail(f"{failures} chains do not flush")
    step("PASS")


if __name__ == "__main__":
    main()
