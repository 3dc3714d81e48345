# Revision B frozen exceptions

import argparse
import pathlib
import re
import sys

import odb

parser = argparse.ArgumentParser(
    description="Name the mon_out pin buffers of the base database in revision B's [frozen] exceptions.")
parser.add_argument("base", help="routed base database (.odb)")
parser.add_argument("config", help="revision B's sign-off configuration (.toml)")
parser.add_argument("--check", action="store_true", help="fail where the configuration differs, write nothing")
args = parser.parse_args()

BEGIN = "# mon_out pin buffers of the base, written by eco/frozen_except.py"
END = "# end of the mon_out pin buffers"


def fail(message):
    print(f"frozen_except: {message}")
    print("frozen_except: FAIL")
    sys.exit(1)


# Read the base
print(f"frozen_except: reading {args.base}", flush=True)
database = odb.dbDatabase.create()
odb.read_db(database, args.base)
block = database.getChip().getBlock()

# Walk each mon_out bit back through its buffers to its register, as the ECO does
buffers = []
bits = 0
for bterm in block.getBTerms():
    if not re.fullmatch(r"mon_out\[\d+\]", bterm.getName()):
        continue
    bits += 1
    net = bterm.getNet()
    while True:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            fail(f"{bterm.getName()} has {len(drivers)} drivers on net {net.getName()}")
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if inst.findITerm("CLK") is not None:
            break
        if not re.match(r"sg13g2_(buf|dlygate)", master):
            fail(f"{bterm.getName()} reaches {inst.getName()} ({master}), neither buffer nor register")
        buffers.append(inst.getName())
        net = inst.findITerm("A").getNet()
if bits == 0:
    fail("the base has no mon_out port")
buffers.sort(key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
print(f"frozen_except: {bits} mon_out bits, {len(buffers)} pin buffers, {buffers[0]} to {buffers[-1]}", flush=True)

# Format the exception list, four names a line
lines = [BEGIN, "except = [", '  "mon_out*", "u_passthrough/mon_out*",']
for start in range(0, len(buffers), 4):
    lines.append("  " + " ".join(f'"{name}",' for name in buffers[start:start + 4]))
lines += ["]", END]
section = "\n".join(lines)

# Replace the list between its markers
config = pathlib.Path(args.config)
text = config.read_text()
pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.DOTALL)
if len(pattern.findall(text)) != 1:
    fail(f"{config} does not hold the markers of the list exactly once")
updated = pattern.sub(lambda match: section, text)
if args.check:
    if updated != text:
        fail(f"{config} does not name the base's {len(buffers)} pin buffers; run eco/frozen_except.py without --check")
    print(f"frozen_except: {config} names the base's {len(buffers)} pin buffers")
    print("frozen_except: PASS")
else:
    config.write_text(updated)
    print(f"frozen_except: wrote {len(buffers)} names to {config}")
