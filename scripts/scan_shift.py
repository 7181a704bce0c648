#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

CHAINS = 9
BENCH = pathlib.Path("tb/scan/scan_shift_tb.sv")


def fail(message):
    print(f"scan shift: {message}")
    sys.exit(1)


def cut_chain(text, register):
    # Synthesis appends the kind of flip-flop to a register's name after a dollar sign.
    pattern = re.compile(r"^\s*\S+\s+\\?" + re.escape(register) + r"(\$\S*)?\s+\((.*?)\);", re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        fail(f"{len(matches)} flip-flops are named {register}")
    body, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", matches[0].group(2))
    if count != 1:
        fail(f"{register} has no scan input")
    return text[:matches[0].start(2)] + body + text[matches[0].end(2):]


parser = argparse.ArgumentParser(description="Shifts a random pattern through every scan chain of a netlist.")
parser.add_argument("--netlist", required=True, type=pathlib.Path)
parser.add_argument("--report", required=True, type=pathlib.Path, help="log of the flow with the chain lengths")
parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
parser.add_argument("--work", required=True, type=pathlib.Path)
parser.add_argument("--cut", metavar="REGISTER", help="tie the scan input of REGISTER low in a copy of the netlist")
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

# expected lengths
if not args.report.is_file() or not args.netlist.is_file():
    fail(f"{args.report} or {args.netlist} is missing")
found = re.findall(r"chain lengths ((?:\d+ *)+)$", args.report.read_text(), re.M)
if not found or len(found[-1].split()) != CHAINS:
    fail(f"{args.report} gives no lengths of {CHAINS} chains")
lengths = [int(length) for length in found[-1].split()]

# every scan flip-flop must lie on a chain
text = args.netlist.read_text()
flops = len(re.findall(r"\.SCD\(", text))
if flops != sum(lengths):
    fail(f"the netlist holds {flops} scan flip-flops, the chains {sum(lengths)}")

args.work.mkdir(parents=True, exist_ok=True)
netlist = args.netlist
if args.cut:
    netlist = args.work / "cut.v"
    netlist.write_text(cut_chain(text, args.cut))

# simulation
files = args.work / "files.f"
files.write_text("\n".join([*args.models, str(netlist), str(BENCH)]) + "\n")
command = shlex.split(args.simulator.format(top=BENCH.stem, files=files))
command += [f"+length{chain}={length}" for chain, length in enumerate(lengths)] + [f"+seed={args.seed}"]
log = args.work / "scan_shift.log"
with log.open("w") as output:
    result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)

lines = log.read_text().splitlines()
print("\n".join(line for line in lines if line.startswith("scan:")))
closing = [re.match(r"scan: (\d+) passed, (\d+) failed", line) for line in lines]
closing = [match for match in closing if match]
if result.returncode != 0 or not closing or closing[-1].group(1) != str(CHAINS):
    fail(f"{netlist} fails, see {log}")
print(f"scan shift: {CHAINS} chains of {' '.join(map(str, lengths))} shift in {netlist}")
