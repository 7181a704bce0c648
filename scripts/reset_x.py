#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import shlex
import subprocess
import sys

BENCH = pathlib.Path("tb/reset/reset_x_tb.sv")
OUTPUTS = 3


def fail(message):
    print(f"reset x: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Runs a netlist from unknown flip-flops and SRAM words through both resets.")
parser.add_argument("--netlist", required=True, type=pathlib.Path)
parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
parser.add_argument("--work", required=True, type=pathlib.Path)
parser.add_argument("--control", nargs="+", required=True, help="name patterns of the registers to watch")
parser.add_argument("--drop-reset", metavar="REGISTER", help="tie the reset of REGISTER off in a copy of the netlist")
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

if not args.netlist.is_file():
    fail(f"{args.netlist} is missing")
text = args.netlist.read_text()

# Flip-flops are the cells with a clock and a Q pin. Synthesis appends their kind after a dollar sign.
instances = re.compile(r"^\s*\S+\s+(\\?([^\s$]+)(\$\S*)?)\s+\((.*?)\);", re.M | re.S)
flops = [match for match in instances.finditer(text) if ".CLK(" in match.group(4) and ".Q(" in match.group(4)]
watched = [match for match in flops if any(fnmatch.fnmatchcase(match.group(2), pattern) for pattern in args.control)]
if not watched:
    fail(f"no register of {args.netlist} matches {' '.join(args.control)}")

args.work.mkdir(parents=True, exist_ok=True)
netlist = args.netlist
if args.drop_reset:
    chosen = [match for match in flops if match.group(2) == args.drop_reset]
    if len(chosen) != 1:
        fail(f"{len(chosen)} flip-flops are named {args.drop_reset}")
    body, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", chosen[0].group(4))
    if count != 1:
        fail(f"{args.drop_reset} has no reset")
    netlist = args.work / "dropped.v"
    netlist.write_text(text[:chosen[0].start(4)] + body + text[chosen[0].end(4):])

# probes on the Q pins of the watched registers
lines = [f"localparam int PROBES = {len(watched)};", "wire [PROBES-1:0] probe;"]
lines += [f"assign probe[{index}] = dut.{match.group(1)} .Q;" for index, match in enumerate(watched)]
names = ", ".join(f'"{match.group(2)}"' for match in watched)
lines += [f"localparam string PROBE_NAMES [PROBES] = '{{{names}}};"]
(args.work / "probes.svh").write_text("\n".join(lines) + "\n")

# simulation
files = args.work / "files.f"
files.write_text("\n".join([f"+incdir+{args.work}", *args.models, str(netlist), str(BENCH)]) + "\n")
command = shlex.split(args.simulator.format(top=BENCH.stem, files=files)) + [f"+seed={args.seed}"]
log = args.work / "reset_x.log"
with log.open("w") as output:
    result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)

lines = log.read_text().splitlines()
print("\n".join(line for line in lines if line.startswith("reset:")))
closing = [re.match(r"reset: (\d+) passed, (\d+) failed", line) for line in lines]
closing = [match for match in closing if match]
if result.returncode != 0 or not closing or closing[-1].group(1) != str(len(watched) + OUTPUTS):
    fail(f"{netlist} fails, see {log}")
print(f"reset x: fc_valid, rpt_valid, cfg_so and {len(watched)} registers stay known in {netlist}")
