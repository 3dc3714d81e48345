# Power estimate of a stage database

import argparse
import json
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Workload power of a stage database at the typical corner")
parser.add_argument("database", help="the stage's database, such as build/flow/results/.../4_cts.odb")
parser.add_argument("--out", required=True, help="folder for the netlist, simulation, activity and report")
parser.add_argument("--spef", help="extracted typical parasitics; without it the wires are estimated")
parser.add_argument("--cores", type=int, default=3, help="threads for the Verilator build")
parser.add_argument("--run", default="workload", help="testbench run that gives the activity")
parser.add_argument("--activity", help="an activity file to use instead of simulating the stage")
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
out = os.path.abspath(args.out)
os.makedirs(out, exist_ok=True)
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
started = time.time()


def progress(text):
    print(f"power estimate {time.time() - started:6.0f} s: {text}", flush=True)


def run(command, log, **options):
    with open(log, "w") as channel:
        result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, cwd=root, **options)
    if result.returncode != 0:
        subprocess.run(["tail", "-n", "20", log])
        sys.exit(f"power estimate: {command[0]} failed, see {log}")


def add_counters(netlist):
    """Append toggle and high-time counters of every net to the netlist's module."""
    text = open(netlist).read()
    names = []
    references = []
    declaration = re.compile(r"^\s*(?:input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+ |\w+)\s*;", re.M)
    for high, low, token in declaration.findall(text):
        base = token.strip().lstrip("\\")
        if high:
            for bit in range(int(low), int(high) + 1):
                names.append(f"{base}[{bit}]")
                references.append(f"{token.strip()}[{bit}]")
        else:
            names.append(base)
            references.append(token)
    count = len(names)
    words = (count + 63) // 64
    padded = references + ["1'b0"] * (64 * words - count)
    word_assigns = "\n".join(
        f"  assign power_nets[{word}] = {{{', '.join(reversed(padded[64 * word:64 * word + 64]))}}};"
        for word in range(words))
    counters = f"""
  // Power estimate counters, added by flow/power_estimate.py
  localparam int POWER_NETS = {count};
  logic [63:0] power_nets [{words}];
{word_assigns}
  logic [63:0] power_last [{words}];
  int unsigned power_toggles [{words * 64}];
  int unsigned power_rise [{words * 64}];
  int unsigned power_high [{words * 64}];
  int unsigned power_samples = 0;

  // Sample every net each nanosecond and count its changes
  // Nets are read in words of 64 by a timed loop that stays rolled (--unroll-count 4): one wide
  // vector, unrolled loops or an event on the whole vector kept the Verilator front end busy for
  // over ten minutes. No net toggles twice within a nanosecond, since the closest clock edges are
  // 4.34 ns apart, and the high time is counted in whole samples.
  initial begin
    logic [63:0] changed;
    int bit_index;
    foreach (power_last[word])
      power_last[word] = '0;
    forever begin
      #1;
      power_samples++;
      for (int word = 0; word < {words}; word++) begin
        changed = power_nets[word] ^ power_last[word];
        if (changed != 64'd0) begin
          for (int position = 0; position < 64; position++) begin
            bit_index = word * 64 + position;
            if (changed[position]) begin
              power_toggles[bit_index]++;
              if (power_nets[word][position])
                power_rise[bit_index] = power_samples;
              else
                power_high[bit_index] += power_samples - power_rise[bit_index];
            end
          end
        end
        power_last[word] = power_nets[word];
      end
    end
  end

  // Write the counts at the end of the run
  final begin
    int channel;
    string file_name;
    int unsigned high_samples;
    if (!$value$plusargs("activity=%s", file_name))
      file_name = "activity.txt";
    channel = $fopen(file_name, "w");
    $fwrite(channel, "duration_ns %0d\\n", power_samples);
    for (int bit_index = 0; bit_index < POWER_NETS; bit_index++) begin
      high_samples = power_high[bit_index];
      if (power_last[bit_index / 64][bit_index % 64])
        high_samples += power_samples - power_rise[bit_index];
      $fwrite(channel, "%0d %0d %0d\\n", bit_index, power_toggles[bit_index], high_samples);
    end
    $fclose(channel);
  end

endmodule
"""
    position = text.rindex("endmodule")
    with open(netlist, "w") as channel:
        channel.write(text[:position] + counters.lstrip("\n") + text[position + len("endmodule"):])
    return names


def read_counts(counts_file, names, activity_file):
    """Write one line per net: name, toggles, share of the time high."""
    lines = open(counts_file).read().splitlines()
    if not lines or not lines[0].startswith("duration_ns "):
        sys.exit(f"power estimate: {counts_file} has no duration")
    duration = float(lines[0].split()[1])
    if len(lines) - 1 != len(names) or duration <= 0:
        sys.exit(f"power estimate: {counts_file} holds {len(lines) - 1} nets, the netlist {len(names)}")
    with open(activity_file, "w") as channel:
        channel.write(f"duration_s\t{duration * 1e-9:.9e}\n")
        for line in lines[1:]:
            index, toggles, high = line.split()
            channel.write(f"{names[int(index)]}\t{toggles}\t{min(1.0, float(high) / duration):.6f}\n")
    return duration * 1e-9


stage = os.path.basename(args.database).removesuffix(".odb")
activity_file = os.path.join(out, "activity.tsv")
if args.activity:
    activity_file = os.path.abspath(args.activity)
    progress(f"activity from {activity_file}, no simulation")
else:
    # Write the stage's netlist
    netlist = os.path.join(out, f"{stage}.v")
    progress(f"writing the netlist of {args.database}")
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as channel:
        channel.write(f"read_db {os.path.abspath(args.database)}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_splash", "-exit", script], os.path.join(out, "write_netlist.log"))

    names = add_counters(netlist)
    progress(f"{len(names)} nets counted")

    # Models of the cells that it uses
    cells = os.path.join(out, "power_cells.sv")
    liberty = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    run([sys.executable, "flow/power_cells.py", liberty, netlist, cells], os.path.join(out, "power_cells.log"))

    # Build the testbench around the netlist
    progress(f"building the simulation on {args.cores} threads")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-j", str(args.cores), "--unroll-count", "4", "+define+FUNCTIONAL",
               "--Mdir", os.path.join(out, "obj"), "-o", "simulation",
               os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
               os.path.join(sram, "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
               "tb/sg13g2_slgcp_1_model.v", cells, netlist, "tb/coconut_btr_tb.sv"]
    run(command, os.path.join(out, "build.log"))

    # Run the workload and keep its counts
    counts = os.path.join(out, "counts.txt")
    if os.path.exists(counts):
        os.remove(counts)
    period = json.load(open(os.path.join(root, "design.json")))["clocks"][0]["period_ns"]
    progress(f"running +test={args.run} on the netlist")
    log = os.path.join(out, "simulation.log")
    run([os.path.join(out, "obj", "simulation"), f"+test={args.run}", f"+period_ns={period}", f"+activity={counts}"], log)
    lines = [line.strip() for line in open(log) if not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        sys.exit(f"power estimate: the {args.run} run failed on the netlist, see {log}")
    for line in lines:
        if line.startswith("FIGURE"):
            progress(line)

    # Turn the counts into activity per net
    seconds = read_counts(counts, names, activity_file)
    progress(f"{len(names)} nets counted over {seconds * 1e6:.1f} us")

# Estimate power with the stage's wires
progress("estimating power")
environment = dict(os.environ, POWER_DB=os.path.abspath(args.database), POWER_ACTIVITY=activity_file,
                   POWER_REPORT=os.path.join(out, "power.json"), POWER_SPEF=os.path.abspath(args.spef) if args.spef else "")
command = ["openroad", "-threads", str(args.cores), "-no_splash", "-exit", "flow/power_estimate.tcl"]
log = os.path.join(out, "power_estimate.log")
with open(log, "w") as channel:
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, cwd=root, env=environment, text=True)
    channel.write(result.stdout)
print(result.stdout, end="")
if result.returncode != 0 or not os.path.exists(environment["POWER_REPORT"]):
    sys.exit(f"power estimate: the power run failed, see {log}")
progress(f"done, report in {environment['POWER_REPORT']}")
