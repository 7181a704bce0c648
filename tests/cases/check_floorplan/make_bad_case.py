"""Cut bad.def, with planted faults, out of the flow's placed DEF.

bad.def and bad.expected in this folder are generated: run
``python3 tests/cases/check_floorplan/make_bad_case.py build/flow/placed.def
tests/cases/check_floorplan/bad.def`` after ``make place``, then the check on
it, and keep its FAIL lines as bad.expected once each planted fault shows.
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
head = text[:text.index("\nCOMPONENTS")]
head = re.sub(r"\nTRACKS[^\n]*", "", head)
head = re.sub(r"\nGCELLGRID[^\n]*", "", head)
head = head[:head.index("\nVIAS")] if "\nVIAS" in head else head
pins = text[text.index("\nPINS"):text.index("\nEND PINS")] + "\nEND PINS"
blockages = text[text.index("\nBLOCKAGES"):text.index("\nEND BLOCKAGES")] + "\nEND BLOCKAGES"

components = re.findall(r"^    - (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
macros = [c for c in components if c[1].startswith("RM_")]
flops = [c for c in components if c[1] == "sg13g2_sdfrbp_1"]

# planted faults: buffer B turned, report queue unmirrored
lines = []
for name, master, x, y, orient in macros:
    if "u_buffer_b" in name:
        orient = "E"
    if "u_queue_store" in name:
        orient = "N"
    lines.append(f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;")

clk_flops = [c for c in flops if "u_config_ring" not in c[0]][:33]
ring_flops = [c for c in flops if "u_config_ring.ring" in c[0]][:4]
meta = next(c for c in flops if "u_config_req_sync.meta" in c[0])
second = next(c for c in flops if "u_config_req_sync.q" in c[0])
cells = clk_flops + ring_flops + [meta, second]
for name, master, x, y, orient in cells:
    lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
# planted fault: a cell inside the halo of the context SRAM
context = next(c for c in macros if "u_context" in c[0])
lines.append(f"    - stray_buffer sg13g2_buf_1 + PLACED ( {int(context[2]) + 20000} {int(context[3]) - 20000} ) N ;")
for chain in range(9):
    lines.append(f"    - scan_out_buffer_{chain} sg13g2_buf_1 + PLACED ( 20000 {20000 + 3780 * chain} ) N ;")
components_text = f"\nCOMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS"

# chains: four clk flip-flops each, the ring chain with one clk flip-flop planted in it, chain 2 ending on a first stage
loads = {}
def join(driver, load):
    loads.setdefault(driver, []).append(load)

chains = [clk_flops[4 * chain:4 * chain + 4] for chain in range(8)]
chains[2] = chains[2][:3] + [meta]
chains[3] = [second, clk_flops[11]] + chains[3]
chains.append(ring_flops + [clk_flops[32]])
for chain, members in enumerate(chains):
    previous = ("PIN", f"scan_in[{chain}]")
    for member in members:
        join(previous, (member[0], "SCD"))
        previous = (member[0], "Q")
    join(previous, (f"scan_out_buffer_{chain}", "A"))
    join((f"scan_out_buffer_{chain}", "X"), ("PIN", f"scan_out[{chain}]"))
for member in clk_flops + [meta, second]:
    join(("PIN", "clk"), (member[0], "CLK"))
for member in ring_flops:
    join(("PIN", "ring_clk"), (member[0], "CLK"))
join((ring_flops[0][0], "Q"), (meta[0], "D"))
join((meta[0], "Q"), (second[0], "D"))
nets = []
for index, (driver, ends) in enumerate(loads.items()):
    name = driver[1] if driver[0] == "PIN" else ends[-1][1] if ends[-1][0] == "PIN" else f"net{index}"
    pins_of = " ".join(f"( {inst} {pin} )" for inst, pin in [driver] + ends)
    nets.append(f"    - {name} {pins_of} + USE SIGNAL ;")
named = {"clk", "ring_clk"} | {f"scan_in[{c}]" for c in range(9)} | {f"scan_out[{c}]" for c in range(9)}
for port in re.findall(r"^    - (\S+) \+ NET (\S+) ", pins, re.M):
    if port[0] not in named and port[0] not in ("VDD", "VSS"):
        nets.append(f"    - {port[0]} ( PIN {port[0]} ) + USE SIGNAL ;")
nets_text = f"\nNETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS"

# planted faults: two data pins swapped, one pin on TopMetal2
def swap(pins_text, one, other):
    first = re.search(rf"(    - {re.escape(one)} \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+ -?\d+)", pins_text, re.S)
    second = re.search(rf"(    - {re.escape(other)} \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+ -?\d+)", pins_text, re.S)
    a, b = first[2], second[2]
    pins_text = pins_text.replace(first[0], first[1] + "@@A", 1).replace(second[0], second[1] + "@@B", 1)
    return pins_text.replace("@@A", b).replace("@@B", a)

pins = swap(pins, "smp_data[3]", "smp_data[4]")
pins = re.sub(r"(    - cfg_so \+ NET cfg_so .*?\+ LAYER )Metal3", r"\1TopMetal2", pins, count=1, flags=re.S)

open(target, "w").write(head + components_text + pins + blockages + nets_text + "\nEND DESIGN\n")
