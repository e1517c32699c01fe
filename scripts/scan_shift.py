#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py
# Shift test of the stitched lane or top netlist
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
os.chdir(ROOT)

DEFAULTS = {
    "lane": ("build/lane/6_final.v", "build/lane/reports/4_2_scan_chains.txt", "build/scan"),
    "top":  ("build/craterellus/6_final.v", "build/craterellus/reports/4_2_scan_chains.txt", "build/scan/top"),
}

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the lane or the top")
parser.add_argument("--level", choices=sorted(DEFAULTS), default="lane")
parser.add_argument("--netlist", help="netlist of the level")
parser.add_argument("--chains", help="chain report of the level")
parser.add_argument("--lane-netlist", default="build/lane/6_final.v", help="lane netlist for the top")
parser.add_argument("--lane-chains", default="build/lane/reports/4_2_scan_chains.txt",
                    help="lane chain report for the top")
parser.add_argument("--full", action="store_true",
                    help="top: simulate every cell, not only the shift cone")
parser.add_argument("--work", help="folder for models, logs and the simulation")
parser.add_argument("--fault", metavar="PATH",
                    help="write the netlist to PATH with one flop's SI rewired past its "
                         "predecessor, and simulate nothing")
args = parser.parse_args()

netlist_default, chains_default, work_default = DEFAULTS[args.level]
netlist = Path(args.netlist or netlist_default)
chains = Path(args.chains or chains_default)
out = Path(args.work or work_default)
out.mkdir(parents=True, exist_ok=True)


# The top closes every early exit with its verdict line as well
def fail(message):
    print(f"scan_shift.py: {message}", file=sys.stderr)
    if args.level == "top":
        print("SCAN FAIL")
    sys.exit(1)


# ==================================================================
# Netlists and chain lengths
# ==================================================================

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def read_lengths(path, expected):
    # A chain that changes branch has one line per branch
    lengths = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
            lengths[int(fields[0])] = lengths.get(int(fields[0]), 0) + int(fields[2])
    if sorted(lengths) != expected:
        fail(f"{path} does not give chains {expected}")
    return lengths


def read_netlist(path):
    text = path.read_text()
    flops = []
    drivers = {}
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        pins = dict(pin.findall(body))
        if cell.startswith("SDFH"):
            flops.append((name, pins, match.span()))
            drivers[pins["QN"].strip()] = ("flop", name)
        elif cell.startswith(("BUF", "HB")) and "Y" in pins:
            drivers[pins["Y"].strip()] = ("buffer", pins["A"].strip())
    return text, flops, drivers


lane_netlist = Path(args.lane_netlist)
lane_chains = Path(args.lane_chains)
for path in [netlist, chains] + ([lane_netlist, lane_chains] if args.level == "top" else []):
    if not path.is_file():
        fail(f"{path} is missing")

lengths = read_lengths(chains, [0, 1] if args.level == "lane" else [16, 17])
netlist_text, flops, drivers = read_netlist(netlist)

# Every flop of the netlist must be on one of its own chains
if len(flops) != sum(lengths.values()):
    fail(f"{len(flops)} scan flops in {netlist}, "
         f"but the chains hold {' + '.join(str(length) for length in lengths.values())}")

# Lane l takes scan_in[2l + k] into its own chain k
if args.level == "top":
    lanes = re.findall(r"^\s*lane\s+(\S+)\s+\(", netlist_text, re.M)
    if sorted(lanes) != [f"u_lane_{lane}" for lane in range(8)]:
        fail(f"{netlist} does not hold the eight lanes u_lane_0 to u_lane_7")
    lane_lengths = read_lengths(lane_chains, [0, 1])
    lane_text, lane_flops, _ = read_netlist(lane_netlist)
    if len(lane_flops) != lane_lengths[0] + lane_lengths[1]:
        fail(f"{len(lane_flops)} scan flops in {lane_netlist}, "
             f"but the chains hold {lane_lengths[0]} + {lane_lengths[1]}")
    for lane in range(8):
        for k in (0, 1):
            lengths[2 * lane + k] = lane_lengths[k]


def predecessor(net):
    while net in drivers:
        kind, value = drivers[net]
        if kind == "flop":
            return value
        net = value
    return None


if args.fault:
    # The 500th flop whose SI comes from a flop that itself follows a
    # flop reads that predecessor's SI instead, which shortens its chain
    by_name = {name: pins for name, pins, span in flops}
    candidates = []
    for name, pins, span in flops:
        previous = predecessor(pins["SI"].strip())
        if previous and predecessor(by_name[previous]["SI"].strip()):
            candidates.append((name, span, previous))
    if not candidates:
        fail(f"no stitched flop found in {netlist}")
    name, span, previous = candidates[min(499, len(candidates) - 1)]
    block = netlist_text[span[0]:span[1]]
    rewired = re.sub(r"\.SI\(\s*(\\\S+ |[^()\s]+)\s*\)", lambda match: f".SI({by_name[previous]['SI']})", block)
    Path(args.fault).write_text(netlist_text[:span[0]] + rewired + netlist_text[span[1]:])
    print(f"SCAN fault: {name.strip()} takes SI from ahead of {previous.strip()}")
    sys.exit(0)

# ==================================================================
# Cell models
# ==================================================================

# The kit models only the RVT cells. The L and SL copies are renamed
# at run time and share the R copy's primitives. Flop outputs get a
# 20 ps delay, since with zero-delay clock buffers a flop late on the
# tree would otherwise take its neighbour's new value.
#
# For the top each cell loses its timing section, the specify block
# and the gates that only feed its conditions, and the delayed inputs
# become the pins. Icarus ignores the block without -gspecify but
# still evaluates those gates on every edge.
model_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
sources = sorted(model_dir.glob("asap7sc7p5t_*.v")) + [model_dir / "empty.v"]
if len(sources) < 6:
    fail(f"cell models missing in {model_dir}")

models = []
for tag in ("R", "L", "SL"):
    text = "\n".join(source.read_text() for source in sources)
    text = re.sub(r"\bbuf \((QN?), ", r"buf #0.02 (\1, ", text)
    if tag == "R":
        cell_text = text
    if args.level == "top":
        text = re.sub(r"^\s*// Timing\b.*?(?=^endmodule)", "", text, flags=re.S | re.M)
        if "specify" in text:
            fail("timing sections of the cell models not recognised")
        text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    if tag != "R":
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{tag}")
    path = out / f"cells_{tag}.v"
    path.write_text(f"// Generated by scripts/scan_shift.py from the ASAP7 RVT models\n{text}")
    models.append(path)

# ==================================================================
# Shift cone of the top
# ==================================================================

# Both netlists in full take over half an hour in Icarus, so only the
# cells that can reach a scan output in shift mode are simulated
# unless --full is given. A flop that does not see scan_en then reads
# an undriven D and shows X at its chain's output.

declaration = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
connection = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+ |[^()\s]*)\s*\)", re.S)


def port_table(declarations):
    return {name.strip(): (direction, msb, lsb)
            for direction, msb, lsb, names in declarations for name in names.split(",")}


def pin_bits(cell, body, ports):
    # (bit, net, direction) of every connection, buses split MSB first
    result = []
    for name, value in connection.findall(body):
        if name not in ports:
            fail(f"{cell} has no pin {name}")
        direction, msb, lsb = ports[name]
        value = value.strip()
        nets = [item.strip() for item in value[1:-1].split(",")] if value.startswith("{") else [value]
        if not msb:
            result += [(name, net, direction) for net in nets if net]
            continue
        msb, lsb = int(msb), int(lsb)
        if len(nets) != abs(msb - lsb) + 1:
            fail(f"{cell} pin {name} takes {len(nets)} nets for {abs(msb - lsb) + 1} bits")
        step = -1 if msb >= lsb else 1
        result += [(f"{name}[{msb + step * index}]", net, direction) for index, net in enumerate(nets)]
    return result


def shift_cone(text, sinks, lane_inputs):
    # Cells behind the sinks, entering a scan flop through SI, SE and
    # CLK only and a lane through the inputs of its own cone
    cells = []
    driver = {}
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell == "module":
            continue
        base = re.sub(r"_ASAP7_75t_S?[RL]$", "", cell)
        if base not in library:
            fail(f"no simulation model for {cell} {name.strip()}")
        follow = []
        pairs = pin_bits(cell, body, library[base])
        for bit, net, direction in pairs:
            if direction == "output":
                driver[net] = (len(cells), bit)
            elif base.startswith("SDFH") and bit not in ("SI", "SE", "CLK"):
                continue
            elif cell == "lane" and bit not in lane_inputs:
                continue
            else:
                follow.append(net)
        cells.append((cell, match.span(), follow, {net for bit, net, direction in pairs}))

    kept = set()
    lane_outputs = set()
    undriven = set()
    pending = list(sinks)
    seen = set(pending)
    while pending:
        net = pending.pop()
        if net not in driver:
            undriven.add(net)
            continue
        index, bit = driver[net]
        if cells[index][0] == "lane":
            lane_outputs.add(bit)
        if index in kept:
            continue
        kept.add(index)
        for source in cells[index][2]:
            if source not in seen:
                seen.add(source)
                pending.append(source)

    pieces = []
    last = 0
    for index, (cell, span, follow, nets) in enumerate(cells):
        if index not in kept:
            pieces.append(text[last:span[0]])
            last = span[1]
    pieces.append(text[last:])

    # Nets of the cells left out go as well
    used = set().union(*(cells[index][3] for index in kept))
    result = re.sub(r"^\s*wire\s+(\\\S+|\w+)\s*;\n",
                    lambda match: match.group(0) if match.group(1) in used else "",
                    "".join(pieces), flags=re.M)
    return result, len(kept), len(cells), lane_outputs, undriven


macros = sorted(Path("rtl/macros").glob("fakeregfile_*.sv"))
if args.level == "top" and len(macros) != 2:
    fail("register file models missing in rtl/macros")

if args.level == "top" and not args.full:
    library = {}
    for base, body in re.findall(r"^module (\w+)_ASAP7_75t_R\b(.*?)^endmodule", cell_text, re.S | re.M):
        library[base] = port_table(declaration.findall(body))
    for macro in macros:
        library[macro.stem] = port_table(
            re.findall(r"(input|output)\s+logic\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)", macro.read_text()))
    lane_ports = port_table(declaration.findall(lane_text.split(");", 1)[1]))
    library["lane"] = lane_ports

    # A lane output that the top cone reaches joins the lane cone
    lane_sinks = {"scan_out[0]", "scan_out[1]"}
    while True:
        lane_cut, lane_kept, lane_cells, _, lane_undriven = shift_cone(lane_text, lane_sinks, set())
        lane_inputs = {bit for bit in lane_undriven
                       if lane_ports.get(re.sub(r"\[\d+\]$", "", bit), ("",))[0] == "input"}
        top_cut, top_kept, top_cells, reached, _ = shift_cone(
            netlist_text, {f"scan_out[{chain}]" for chain in range(18)}, lane_inputs)
        if reached <= lane_sinks:
            break
        lane_sinks |= reached

    print(f"scan_shift.py: shift cone of {top_kept} of {top_cells} top cells "
          f"and {lane_kept} of {lane_cells} lane cells, lane inputs {' '.join(sorted(lane_inputs))}")
    netlist_text = top_cut
    lane_netlist = out / "lane.v"
    lane_netlist.write_text(f"// Generated by scripts/scan_shift.py: shift cone of the lane netlist\n{lane_cut}")

# ==================================================================
# Simulation
# ==================================================================

if args.level == "lane":
    binary = out / "lane.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "lane_scan_tb",
               f"-Plane_scan_tb.LENGTH_DP={lengths[0]}", f"-Plane_scan_tb.LENGTH_ACC={lengths[1]}",
               *map(str, models), str(netlist), "tests/scan/lane_scan_tb.sv"]
    timeout = 1800
else:
    # The clock tree of the top names some buffers after the nets they
    # drive, which Verilog forbids in one scope. Those instances are
    # renamed in the copy, since nothing refers to an instance by name.
    nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;",
                          netlist_text, re.M))
    clashes = 0
    pieces = []
    last = 0
    for match in instance.finditer(netlist_text):
        if match.group(1) != "module" and match.group(2) in nets:
            pieces.append(netlist_text[last:match.start(2)])
            pieces.append(f"{match.group(2)}_cell")
            last = match.end(2)
            clashes += 1
    pieces.append(netlist_text[last:])
    if clashes:
        print(f"scan_shift.py: {clashes} instances named like a net are renamed for the simulation")
    netlist = out / "craterellus.v"
    netlist.write_text(f"// Generated by scripts/scan_shift.py from the top netlist\n{''.join(pieces)}")

    packed = sum(lengths[chain] << (16 * chain) for chain in range(18))
    binary = out / "craterellus.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "craterellus_scan_tb",
               f"-Pcraterellus_scan_tb.LENGTHS={16 * 18}'h{packed:x}",
               f"-Pcraterellus_scan_tb.LONGEST={max(lengths.values())}",
               *map(str, models), *map(str, macros), str(lane_netlist), str(netlist),
               "tests/scan/craterellus_scan_tb.sv"]
    timeout = 3600 if args.full else 900

compile_log = out / "compile.log"
with compile_log.open("w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
        print(compile_log.read_text()[-3000:])
        fail("compilation failed")

if args.level == "lane":
    runs = {"sim.log": []}
else:
    # Two runs share the top's chains on the two cores allowed: the
    # lanes with the bus chain, and the sample chain with the lane
    # clocks held low
    runs = {"sim_lanes.log": [f"+chains={0xffff | 1 << 17:x}"], "sim_sample.log": [f"+chains={1 << 16:x}"]}

start = time.monotonic()
processes = {name: subprocess.Popen(["vvp", "-n", str(binary), *plusargs], stdout=subprocess.PIPE,
                                    stderr=subprocess.PIPE, text=True)
             for name, plusargs in runs.items()}
lines = []
passed = True
for name, process in processes.items():
    try:
        stdout, stderr = process.communicate(timeout=max(1, timeout - (time.monotonic() - start)))
    except subprocess.TimeoutExpired:
        for other in processes.values():
            other.kill()
        fail("simulation timed out")
    (out / name).write_text(stdout + stderr)
    own = [line for line in stdout.splitlines() if line.startswith("SCAN")]
    passed = passed and process.returncode == 0 and bool(own) and own[-1] == "SCAN PASS"
    lines += own

if args.level == "lane":
    print("\n".join(lines))
else:
    # Chain lines in chain order, then one verdict for both runs
    print(f"scan_shift.py: simulation took {time.monotonic() - start:.0f} s")
    lines = [line for line in lines if line not in ("SCAN PASS", "SCAN FAIL")]
    lines.sort(key=lambda line: int(re.match(r"SCAN chain (\d+)", line).group(1))
               if re.match(r"SCAN chain \d+", line) else 99)
    print("\n".join(lines + ["SCAN PASS" if passed else "SCAN FAIL"]))
sys.exit(0 if passed else 1)
