#!/usr/bin/env python3
"""Sequential equivalence of one RTL mutant against the RTL, with ABC."""
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROOFS = Path("tests/proofs")

# Mutants
# Each edit is a text that must occur exactly once in its file. The survivors are mutants of the
# sign-off draws that no test catches, and the controls are mutants that the testbench catches,
# kept to show that each proof can fail.
MUTANTS = {
    # Survivor 27 (28 before the reset repairs): rise1 reads 1 in the select of open_value_next only. The assignment is moved
    # ahead of the branch, where nothing reads open_value_next before the branch writes the same
    # value again.
    "picker_rise1_high": {
        "region": "picker",
        "file": "rtl/tench_picker.sv",
        "old": "      if (rise1) begin\n",
        "new": "      open_value_next = compare_value1;\n      if (rise1) begin\n",
    },
    "picker_rise1_low": {
        "region": "picker",
        "file": "rtl/tench_picker.sv",
        "old": "        open_value_next = compare_value1;\n",
        "new": "",
    },
    # Survivor 29 of the default draw (30 before the reset repairs)
    "rl_state2_high": {
        "region": "rl",
        "file": "rtl/tench_rl.sv",
        "old": "assign clock_enable = (state != IDLE) || corr_full[ptr];",
        "new": "assign clock_enable = ({1'b1, state[1:0]} != IDLE) || corr_full[ptr];",
    },
    # Survivor 15 of the seed 1 draw. Only u_gate_rl is in the region, so editing the shared
    # module hits that one instance.
    "rl_gate_enable_high": {
        "region": "rl",
        "file": "rtl/tench_clock_gate.sv",
        "old": ".ENA(enable),",
        "new": ".ENA(1'b1),",
    },
    # Survivor 22 of the default draw: take_local no longer waits for the reset word. The word is
    # pending only in the first cycle after a reset, when the credit count and the FIFO are empty.
    "res_tx_announce_local": {
        "region": "res_tx",
        "file": "rtl/tench_res_tx.sv",
        "old": "assign take_local = out_room & ~announce & local_waiting",
        "new": "assign take_local = out_room & local_waiting",
    },
    "res_tx_no_announce": {
        "region": "res_tx",
        "file": "rtl/tench_res_tx.sv",
        "old": "      announce <= 1'b1;\n",
        "new": "      announce <= 1'b0;\n",
    },
    "rl_enable_low": {
        "region": "rl",
        "file": "rtl/tench_rl.sv",
        "old": "assign clock_enable = (state != IDLE) || corr_full[ptr];",
        "new": "assign clock_enable = 1'b0;",
    },
}


# Internal signals of the RL region that the lemmas read
PROBES = [
    ("u_rl.pass_read", "probe_pass_read"),
    ("u_rl.state", "probe_state"),
    ("u_rl.word", "probe_word"),
    ("u_rl.out_count", "probe_out_count"),
    ("u_rl.read_delay", "probe_read_delay"),
    ("u_rl.pair_valid", "probe_pair_valid"),
    ("u_rl.fetch_delay", "probe_fetch_delay"),
    ("u_rl.pick_start", "probe_pick_start"),
    ("u_rl.pick_valid", "probe_pick_valid"),
    ("u_rl.pick_last", "probe_pick_last"),
    ("u_picker.compare_valid", "probe_compare_valid"),
    ("u_picker.compare_last", "probe_compare_last"),
    ("u_picker.flush", "probe_flush"),
    ("u_picker.settle", "probe_settle"),
    ("u_rl.u_pass.pass_valid", "probe_pass_valid"),
    ("u_picker.done", "probe_done"),
    ("u_picker.insert_valid", "probe_insert_valid"),
]

# Flags of the RL region that the lemmas hold low whenever the gold clock stops, so that gold and
# mutant flags must match in every cycle
FLAGS = [
    "u_rl.kern_fetch",
    "u_rl.corr_ce",
    "u_rl.est0_ce",
    "u_rl.est1_ce",
    "u_rl.pkt_write",
    "u_rl.point_done",
    "u_rl.corr_release",
    "u_rl.u_pass.pass_valid",
    "u_picker.compare_valid",
    "u_picker.insert_valid",
]

# Comparison flops of the gold picker, left free in the idle stage to keep the datapath out of its
# cone
PICKER_COMPARES = ["rise0", "fall0", "rise1", "fall1", "above0", "above1"]


def run(command, log, timeout=None):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode


def yosys(out, name, text):
    script = out / f"{name}.ys"
    script.write_text(text)
    if run(["yosys", "-q", "-l", str(out / f"{name}.log"), "-s", str(script)], out / f"{name}.err") != 0:
        sys.exit(f"prove: yosys failed, see {out / name}.log")


def make_mutant(name, out):
    mutant = MUTANTS[name]
    source = Path(mutant["file"])
    text = source.read_text()
    if text.count(mutant["old"]) != 1:
        sys.exit(f"prove: the edit of {name} does not match {source} exactly once")
    path = out / "mutant" / source.name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text.replace(mutant["old"], mutant["new"]))
    return source, path


# Copies
# Units that a miter compares whole, with every input free
UNITS = {"picker": "tench_picker", "res_tx": "tench_res_tx"}


def copy_script(region, files, copy, path):
    sources = " ".join(str(file) for file in files)
    if region in UNITS:
        unit = UNITS[region]
        return f"""read_slang --threads 1 --top {unit} {sources}
hierarchy -top {unit}
flatten
memory -nomap
memory_map
opt_clean
select -assert-none t:$dlatch t:$adff t:$aldff t:$dffsr t:$mem*
select -assert-none t:$dff t:$dffe %u w:clk %co1:+[CLK] t:$dff t:$dffe %u %i %d
rename {unit} {copy}
write_rtlil {path}
"""
    # The region is cut from the block, so its ports and the gate's enable term are the block's own.
    # The SRAM wrappers run on the free clock and stay outside.
    renames = "\n".join(f"rename {wire} {probe}" for wire, probe in PROBES)
    exposes = " ".join(f"tench_rl_region/w:{probe}" for _, probe in PROBES)
    return f"""read_verilog -sv tb/asap7_cells.sv models/fakeram_256x64.sv models/fakeram7_128x64.sv
read_slang --threads 1 --keep-hierarchy --top tench_rld {sources}
hierarchy -top tench_rld
select -set gate_enable tench_rld/w:rl_clock_enable %co1 tench_rld/t:* %i
select -assert-count 1 @gate_enable
submod -name tench_rl_region tench_rld/u_rl tench_rld/u_picker tench_rld/u_gate_rl @gate_enable
hierarchy -top tench_rl_region
proc
flatten
memory_map

# Probes for the lemmas
cd tench_rl_region
rename u_gate_rl.u_icg.ENA gate_enable
{renames}
cd ..
expose tench_rl_region/w:gate_enable {exposes}

# Gate as a register enable
# The ICG latch is open while clk is low, and ENA and SE come from clk flops and a port, so the
# latch output at a rising edge is ENA | SE of that cycle.
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$adff t:$aldff t:$dffsr t:$mem*
select -assert-none t:$dff t:$dffe %u w:clk %co1:+[CLK] t:$dff t:$dffe %u %i %d
rename tench_rl_region {copy}
write_rtlil {path}
"""


# Only the strengthened miter keeps the assumption wire, which it reads as the guard of its checks.
# Elsewhere it would keep every flop behind the idle lemmas in the model.
def flatten_script(reads, top, out, name, drop=(), guard=False):
    drops = "".join(f"delete -port {top}/w:{port}\n" for port in drop)
    unkeep = "w:differs_*" if guard else "w:differs_* w:assumptions_hold"
    return f"""{reads}
hierarchy -check -top {top}
proc
flatten
hierarchy -top {top}
{drops}setattr -unset keep {unkeep}
opt_clean
write_json {out}/{name}_flat.json
dffunmap
formalff -clk2ff
select -assert-none t:$dff t:$dffe t:$dlatch t:$mem*
write_rtlil {out}/{name}_flat.il
"""


# Netlist text
def flops(lines):
    cells = []
    index = 0
    while index < len(lines):
        match = re.match(r"\s*cell \$ff (\S+)", lines[index])
        if match:
            end = index
            while lines[end].strip() != "end":
                end += 1
            width = q_line = None
            for position in range(index, end):
                width_match = re.match(r"\s*parameter \\WIDTH (\d+)", lines[position])
                if width_match:
                    width = int(width_match.group(1))
                if re.match(r"\s*connect \\Q ", lines[position]):
                    q_line = position
            q = lines[q_line].strip()[len("connect \\Q "):]
            cells.append({"name": match.group(1), "width": width, "q": q, "line": q_line})
            index = end
        index += 1
    return cells


def initialised_wires(lines):
    names = set()
    for index, line in enumerate(lines[:-1]):
        if line.strip().startswith("attribute \\init "):
            following = index + 1
            while lines[following].strip().startswith("attribute "):
                following += 1
            names.add(lines[following].split()[-1])
    return names


# Shared power-up state
# Flops without an init value power up arbitrary, and a formal tool gives each its own value. Each
# flop output is therefore taken from a power_up input in the first cycle, and the flops of the
# copies share one slice per pair, so both copies start from the same state.
def share_power_up(text, copies):
    lines = text.split("\n")
    if sum(line.startswith("module ") for line in lines) != 1:
        sys.exit("prove: the flat model must hold exactly one module")
    cells = flops(lines)
    initialised = initialised_wires(lines)
    # Copies pair up by flop cell name, which flatten prefixes with the instance
    def copy_of(cell):
        for copy in copies:
            for prefix in (f"$flatten\\{copy}.", f"\\{copy}."):
                if cell["name"].startswith(prefix):
                    return copy, cell["name"][len(prefix):]
        return None, None

    by_name = {copy_of(cell): cell for cell in cells if copy_of(cell)[0]}
    groups = []
    for cell in cells:
        copy, rest = copy_of(cell)
        if copy is None and cell["q"] in initialised:
            continue
        if copy is None:
            groups.append([cell])
            continue
        # A flop that only one copy keeps lies outside the other copy's checked cone
        partners = [by_name.get((other, rest)) for other in copies if other != copy]
        if copy != copies[0] and partners[0] is not None:
            continue
        group = [cell] + [partner for partner in partners if partner is not None]
        if any(member["width"] != cell["width"] for member in group):
            sys.exit(f"prove: flop {cell['name']} differs in width from its partner")
        if any(member["q"] in initialised for member in group):
            sys.exit(f"prove: copy flop {cell['name']} carries an init value")
        groups.append(group)

    ports = [int(match.group(1)) for match in re.finditer(r"\b(?:input|output|inout) (\d+) ", text)]
    total = sum(group[0]["width"] for group in groups)
    wires = [
        f"  wire width {total} input {max(ports) + 1} \\power_up",
        "  attribute \\init 1'0",
        "  wire \\power_up_done",
    ]
    added = [
        "  cell $ff \\power_up_done_ff",
        "    parameter \\WIDTH 1",
        "    connect \\D 1'1",
        "    connect \\Q \\power_up_done",
        "  end",
    ]
    offset = 0
    for group in groups:
        width = group[0]["width"]
        for cell in group:
            register = "\\flop:" + re.sub(r"[^A-Za-z0-9_.:\[\]$]", "_", cell["name"])
            wires.append(f"  wire width {width} {register}")
            lines[cell["line"]] = lines[cell["line"]].replace(f"connect \\Q {cell['q']}", f"connect \\Q {register}")
            added += [
                f"  cell $mux {register}_mux",
                f"    parameter \\WIDTH {width}",
                f"    connect \\A \\power_up [{offset + width - 1}:{offset}]",
                f"    connect \\B {register}",
                "    connect \\S \\power_up_done",
                f"    connect \\Y {cell['q']}",
                "  end",
            ]
        offset += width
    end = max(index for index, line in enumerate(lines) if line == "end")
    lines[end:end] = added
    start = next(index for index, line in enumerate(lines) if line.startswith("module "))
    lines[start + 1:start + 1] = wires
    return "\n".join(lines), groups


# Flop depth
# A flop outside any loop is as old as the oldest flop feeding it plus one edge. Flops in loops
# (state, counters, held words) get depth 0. The netlist is read before the RL gate's enable is
# turned into a hold mux, so that the gate does not close a loop around every flop.
FLOPS = ("$ff", "$dff", "$dffe")


def flop_depths(netlist, top, prefix):
    module = json.load(open(netlist))["modules"][top]
    cells = module["cells"]
    driver = {}
    flop_of_bit = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name
                        if cell["type"] in FLOPS:
                            flop_of_bit[bit] = name

    flop_names = {name for name, cell in cells.items() if cell["type"] in FLOPS}
    cone = {}

    def sources_of(name, ports):
        connections = cells[name]["connections"]
        directions = cells[name]["port_directions"]
        return {driver[bit] for port in ports if directions.get(port) == "input"
                for bit in connections[port] if isinstance(bit, int) and bit in driver}

    def fanin(start):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in cone:
                stack.pop()
                continue
            sources = sources_of(name, cells[name]["connections"])
            pending = [source for source in sources if source not in flop_names and source not in cone]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            result = set()
            for source in sources:
                result |= {source} if source in flop_names else cone[source]
            cone[name] = result
        return cone[start]

    names = [name for name in flop_names if f"{prefix}." in name]
    edges = {}
    for name in names:
        sources = set()
        for source in sources_of(name, ["D"]):
            sources |= {source} if source in flop_names else fanin(source)
        edges[name] = {source for source in sources if source in names}

    # Loops by Tarjan, without recursion
    index_of, low, on_stack, stack, looped = {}, {}, set(), [], set()
    counter = 0
    for root in names:
        if root in index_of:
            continue
        work = [(root, iter(sorted(edges[root])))]
        index_of[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, children = work[-1]
            advanced = False
            for child in children:
                if child not in index_of:
                    index_of[child] = low[child] = counter
                    counter += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(sorted(edges[child]))))
                    advanced = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], index_of[child])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == index_of[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.append(member)
                    if member == node:
                        break
                if len(component) > 1 or node in edges[node]:
                    looped.update(component)

    depth = {}
    remaining = set(names)
    while remaining:
        ready = [name for name in remaining if name in looped
                 or all(source in depth for source in edges[name] if source not in looped)]
        if not ready:
            sys.exit("prove: flop depths do not settle")
        for name in ready:
            if name in looped:
                depth[name] = 0
            else:
                depth[name] = 1 + max([depth.get(source, 0) for source in edges[name]], default=0)
            remaining.discard(name)
    return depth


# Strengthening
# Gold and mutant flops must match wherever the gold RL clock has run for at least the flop's
# depth, because both copies then clocked the same values through every stage. Flops in loops and
# the flags in FLAGS must match in every cycle. The miter asserts this next to its outputs, and the
# two together are inductive.
def add_strengthening(text, groups, depth, counter, guard):
    lines = text.split("\n")
    wires, added, checks = [], [], []
    for number, (gold, mutant) in enumerate(groups):
        name = gold["name"][1:] if gold["name"].startswith("\\") else gold["name"]
        level = depth.get(name)
        if level is None or level > 62:
            continue
        differs = f"$ghost$ne{number}"
        wires += [f"  wire {differs}", "  attribute \\keep 1", f"  wire \\ghost_{number}"]
        added += [
            f"  cell $ne $ghost$ne_cell{number}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {gold['width']}",
            f"    parameter \\B_WIDTH {gold['width']}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {gold['q']}",
            f"    connect \\B {mutant['q']}",
            f"    connect \\Y {differs}",
            "  end",
        ]
        if level == 0:
            added.append(f"  connect \\ghost_{number} {differs}")
        else:
            ready = f"$ghost$ready{number}"
            wires.append(f"  wire {ready}")
            added += [
                f"  cell $ge $ghost$ge{number}",
                "    parameter \\A_SIGNED 0",
                "    parameter \\B_SIGNED 0",
                "    parameter \\A_WIDTH 6",
                "    parameter \\B_WIDTH 6",
                "    parameter \\Y_WIDTH 1",
                f"    connect \\A {counter}",
                f"    connect \\B 6'{level:06b}",
                f"    connect \\Y {ready}",
                "  end",
                f"  cell $and $ghost$and{number}",
                "    parameter \\A_SIGNED 0",
                "    parameter \\B_SIGNED 0",
                "    parameter \\A_WIDTH 1",
                "    parameter \\B_WIDTH 1",
                "    parameter \\Y_WIDTH 1",
                f"    connect \\A {ready}",
                f"    connect \\B {differs}",
                f"    connect \\Y \\ghost_{number}",
                "  end",
            ]
        checks.append((number, f"\\ghost_{number}", gold["q"], level))

    ports = [int(match.group(1)) for match in re.finditer(r"\b(?:input|output|inout) (\d+) ", text)]
    wires += [f"  wire output {max(ports) + 1} \\ghost_fails", "  wire $ghost$any_y"]
    added += [
        "  cell $reduce_or $ghost$any",
        "    parameter \\A_SIGNED 0",
        f"    parameter \\A_WIDTH {len(checks)}",
        "    parameter \\Y_WIDTH 1",
        f"    connect \\A {{ {' '.join(check[1] for check in checks)} }}",
        "    connect \\Y $ghost$any_y",
        "  end",
        "  cell $and $ghost$guarded",
        "    parameter \\A_SIGNED 0",
        "    parameter \\B_SIGNED 0",
        "    parameter \\A_WIDTH 1",
        "    parameter \\B_WIDTH 1",
        "    parameter \\Y_WIDTH 1",
        "    connect \\A $ghost$any_y",
        f"    connect \\B {guard}",
        "    connect \\Y \\ghost_fails",
        "  end",
    ]
    end = max(index for index, line in enumerate(lines) if line == "end")
    lines[end:end] = added
    start = next(index for index, line in enumerate(lines) if line.startswith("module "))
    lines[start + 1:start + 1] = wires
    return "\n".join(lines), checks


# Products as shared unknowns
# Both copies multiply with the same circuits, so a product only has to match its partner's when
# the operands match. Each gold product becomes a free value, and the mutant's takes that value
# when its operands equal gold's and another free value otherwise. This allows more behaviour than
# the multipliers have, which keeps a proof sound, and it keeps the SAT problems small.
def abstract_products(text, copies):
    lines = text.split("\n")
    blocks = []
    index = 0
    while index < len(lines):
        match = re.match(r"\s*cell \$mul (\S+)", lines[index])
        if match:
            start = index
            while start > 0 and lines[start - 1].strip().startswith("attribute "):
                start -= 1
            end = index
            while lines[end].strip() != "end":
                end += 1
            ports = {}
            for position in range(index, end):
                port = re.match(r"\s*connect \\([ABY]) (.*)$", lines[position])
                if port:
                    ports[port.group(1)] = port.group(2).strip()
                width = re.match(r"\s*parameter \\Y_WIDTH (\d+)", lines[position])
                if width:
                    ports["width"] = int(width.group(1))
            blocks.append((start, end, match.group(1), ports))
            index = end
        index += 1

    def rest_of(name, copy):
        for prefix in (f"$flatten\\{copy}.", f"\\{copy}."):
            if name.startswith(prefix):
                return name[len(prefix):]
        return None

    gold = {rest_of(name, copies[0]): ports for _, _, name, ports in blocks if rest_of(name, copies[0])}
    ports_in = [int(match.group(1)) for match in re.finditer(r"\b(?:input|output|inout) (\d+) ", text)]
    next_port = max(ports_in) + 1
    wires, added = [], []
    for number, (_, _, name, ports) in enumerate(blocks):
        width = ports["width"]
        free = f"\\product_{number}"
        wires.append(f"  wire width {width} input {next_port} {free}")
        next_port += 1
        partner = gold.get(rest_of(name, copies[1])) if rest_of(name, copies[1]) else None
        if partner is None:
            added.append(f"  connect {ports['Y']} {free}")
            continue
        same = f"$product$same{number}"
        wires += [f"  wire {same}", f"  wire {same}_a", f"  wire {same}_b"]
        for operand in ("A", "B"):
            added += [
                f"  cell $eq $product$eq{number}{operand}",
                "    parameter \\A_SIGNED 0",
                "    parameter \\B_SIGNED 0",
                f"    parameter \\A_WIDTH {len(sig_bits(ports[operand], text))}",
                f"    parameter \\B_WIDTH {len(sig_bits(partner[operand], text))}",
                "    parameter \\Y_WIDTH 1",
                f"    connect \\A {ports[operand]}",
                f"    connect \\B {partner[operand]}",
                f"    connect \\Y {same}_{operand.lower()}",
                "  end",
            ]
        added += [
            f"  cell $and $product$and{number}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            "    parameter \\A_WIDTH 1",
            "    parameter \\B_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {same}_a",
            f"    connect \\B {same}_b",
            f"    connect \\Y {same}",
            "  end",
            f"  cell $mux $product$mux{number}",
            f"    parameter \\WIDTH {width}",
            f"    connect \\A {free}",
            f"    connect \\B {partner['Y']}",
            f"    connect \\S {same}",
            f"    connect \\Y {ports['Y']}",
            "  end",
        ]
    for start, end, _, _ in reversed(blocks):
        del lines[start:end + 1]
    end = max(index for index, line in enumerate(lines) if line == "end")
    lines[end:end] = added
    start = next(index for index, line in enumerate(lines) if line.startswith("module "))
    lines[start + 1:start + 1] = wires
    return "\n".join(lines), len(blocks)


def sig_bits(sig, text):
    """Width of an RTLIL signal: a wire, a slice, a constant or a concatenation."""
    sig = sig.strip()
    if sig.startswith("{"):
        parts = re.findall(r"\\\S+(?: \[\d+(?::\d+)?\])?|\$\S+(?: \[\d+(?::\d+)?\])?|\d+'[01xz]+", sig[1:-1])
        return [bit for part in parts for bit in sig_bits(part, text)]
    constant = re.fullmatch(r"(\d+)'[01xz]+", sig)
    if constant:
        return [0] * int(constant.group(1))
    sliced = re.fullmatch(r"(\S+) \[(\d+)(?::(\d+))?\]", sig)
    if sliced:
        high = int(sliced.group(2))
        low = int(sliced.group(3)) if sliced.group(3) else high
        return [0] * (high - low + 1)
    declared = re.search(r"^\s*wire (?:width (\d+) )?(?:(?:input|output|inout) \d+ )?(?:upto )?(?:signed )?" + re.escape(sig) + r"$",
                         text, re.M)
    if not declared:
        sys.exit(f"prove: no width for {sig}")
    return [0] * int(declared.group(1) or 1)


def aiger_script(top, out, name):
    return f"""read_rtlil {out}/{name}_shared.il
hierarchy -top {top}
select -assert-none t:$anyinit
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
aigmap
opt_clean
write_aiger -zinit -map {out}/{name}.aim -ywmap {out}/{name}.ywmap {out}/{name}.aig
"""


def vcd_values(vcd, prefix):
    names = {}
    values = {}
    for line in vcd.read_text().split("\n"):
        fields = line.split()
        if len(fields) >= 5 and fields[0] == "$var":
            if fields[4].startswith(prefix):
                names[fields[3]] = fields[4]
        elif line.startswith("b") and len(fields) == 2 and fields[1] in names:
            values[names[fields[1]]] = fields[0][1:]
        elif len(line) >= 2 and line[0] in "01xz" and line[1:] in names:
            values[names[line[1:]]] = line[0]
    return values


def replay(top, out, name, prefix, model=None):
    witness = ["yosys-witness", "aiw2yw", str(out / f"{name}.aiw"), str(out / f"{name}.ywmap"), str(out / f"{name}.yw")]
    script = f"""read_rtlil {out}/{model or name + '_shared'}.il
sim -r {out}/{name}.yw -scope {top} -vcd {out}/{name}.vcd
"""
    (out / f"{name}_replay.ys").write_text(script)
    if (run(witness, out / f"{name}_witness.log") != 0
            or run(["yosys", "-q", "-s", str(out / f"{name}_replay.ys")], out / f"{name}_replay.log") != 0):
        return None
    return vcd_values(out / f"{name}.vcd", prefix)


# Frames of k-induction
# ABC's ind unrolls this many frames, and the step case of the strengthened region miter already
# holds over two. The base case is a bounded search from reset over as many frames.
INDUCTION_DEPTH = 2


def abc(out, name, limit, steps):
    """Run the engines on one model within the limit, then give the verdict, the failing output and the frame."""
    deadline = time.time() + limit
    for step in steps:
        left = max(int(deadline - time.time()), 1)
        solve = {
            "bmc": f"bmc3 -F 40 -T {min(120, left)}",
            "base": f"bmc3 -F {INDUCTION_DEPTH} -T {left}",
            "step": f"orpos; ind -F {INDUCTION_DEPTH} -T {left} -v",
            "pdr": f"pdr -T {left}",
            "reach": f"reach -B 20000000 -F 200000 -T {left}",
        }[step]
        log = out / f"{name}_{step}.log"
        command = f"read_aiger {out}/{name}.aig; print_stats; {solve}; write_cex -a {out}/{name}.aiw"
        try:
            run(["yosys-abc", "-c", command], log, timeout=left + 60)
        except subprocess.TimeoutExpired:
            return "undecided", None, None
        text = log.read_text()
        if step in ("pdr", "reach") and re.search(r"^Property proved|^The miter is proved unreachable", text, re.M):
            return "proved", None, None
        if step == "step" and re.search(r"^Networks are equivalent", text, re.M):
            return "proved", None, None
        failed = re.search(r"Output (\d+) of miter .* was asserted in frame (-?\d+)", text)
        if failed:
            outputs = {}
            for line in (out / f"{name}.aim").read_text().split("\n"):
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "output":
                    outputs[int(fields[1])] = fields[-1]
            return "counterexample", outputs.get(int(failed.group(1)), failed.group(1)), int(failed.group(2))

        # The step case only counts once the base case has covered its frames
        if step == "base":
            covered = re.search(r"No output asserted in (\d+) frames", text)
            if not covered or int(covered.group(1)) < INDUCTION_DEPTH:
                return "undecided", None, None
    return "undecided", None, None


def check(out, name, top, reads, copies, deadline, engine="pdr", drop=(), strengthen=False):
    """Build one AIGER model, run the engines until the deadline, and describe a failure from its replay."""
    yosys(out, name, flatten_script(reads, top, out, name, drop, strengthen))
    text, groups = share_power_up((out / f"{name}_flat.il").read_text(), copies)
    if strengthen:
        # A bounded search on the plain miter first, where a difference shows as a real trace. On
        # the strengthened miter it would show as a failed strengthening or an abstract trace.
        concrete = f"{name}_concrete"
        (out / f"{concrete}_shared.il").write_text(text)
        yosys(out, f"{concrete}_aiger", aiger_script(top, out, concrete))
        verdict, output, frame = abc(out, concrete, int(deadline - time.time()), ["bmc"])
        if verdict == "counterexample":
            values = replay(top, out, concrete, "differs_") or {}
            signals = sorted(signal for signal, value in values.items() if "1" in value)
            return verdict, f"output {output} in frame {frame}: {' '.join(signals) or 'replay shows no signal'}"

        depth = flop_depths(out / f"{name}_flat.json", top, copies[0])
        for flag in FLAGS:
            *instances, signal = flag.split(".")
            cell = f"$flatten\\{copies[0]}." + "".join(f"\\{instance}." for instance in instances) + f"$driver${signal}"
            if cell not in depth:
                sys.exit(f"prove: no flop for the flag {flag}")
            depth[cell] = 0
        text, checks = add_strengthening(text, [group for group in groups if len(group) == 2], depth,
                                         "\\running", "\\assumptions_hold")
        text, _ = abstract_products(text, copies)
        (out / f"{name}_strengthening.txt").write_text(
            "".join(f"ghost_{number} depth {level} {q}\n" for number, _, q, level in checks))
    (out / f"{name}_shared.il").write_text(text)
    yosys(out, f"{name}_aiger", aiger_script(top, out, name))
    left = int(deadline - time.time())
    if left < 30:
        return "undecided", "no time left for the engine"
    steps = ["base", "step"] if engine == "induction" else [engine]
    verdict, output, frame = abc(out, name, left, steps if strengthen else ["bmc"] + steps)
    detail = ""
    if verdict == "counterexample":
        prefix = "ghost_" if output == "ghost_fails" else ("differs_" if copies else "fails_")
        values = replay(top, out, name, prefix) or {}
        signals = sorted(signal for signal, value in values.items() if "1" in value)
        detail = f"output {output} in frame {frame}: {' '.join(signals) or 'replay shows no signal'}"
        if output == "ghost_fails":
            verdict = "undecided"
            detail = "strengthening fails, " + detail
        elif strengthen:
            # The products were free values, so a trace that bmc did not find is not taken as real
            verdict = "undecided"
            detail = "abstract trace only, " + detail
    return verdict, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--build", default=os.environ.get("PROOF_BUILD", "build/proofs"))
    parser.add_argument("--limit", type=int, default=int(os.environ.get("PROOF_LIMIT", "1700")),
                        help="seconds for the whole proof, shared by its stages")
    arguments = parser.parse_args()

    name = arguments.mutant
    out = Path(arguments.build) / name
    out.mkdir(parents=True, exist_ok=True)
    region = MUTANTS[name]["region"]
    start = time.time()

    # Copies
    files = [Path(file) for file in json.load(open("design.json"))["files"]]
    source, mutant_file = make_mutant(name, out)
    for copy, copy_files in (("gold", files), ("mutant", [mutant_file if file == source else file for file in files])):
        yosys(out, copy, copy_script(region, copy_files, copy, out / f"{copy}.il"))

    stages = []
    if region in UNITS:
        reads = (f"read_rtlil {out}/gold.il\nread_rtlil {out}/mutant.il\n"
                 f"read_verilog -sv {PROOFS}/{region}_miter.sv")
        stages.append(dict(name="miter", top=f"{UNITS[region]}_miter", reads=reads, copies=["u_gold", "u_mutant"]))
    else:
        # Pass lemmas
        # The pass counter's absolute time differs between the copies, so the region miter uses
        # its pass length as the constant 25. That holds on each copy: the region sends every write
        # 25 RL clock edges after its read, and the counter then measures 25.
        for copy in ("gold", "mutant"):
            reads = (f"read_rtlil {out}/{copy}.il\nrename {copy} region\n"
                     f"read_slang --threads 1 {PROOFS}/rl_pass_timing.sv")
            stages.append(dict(name=f"timing_{copy}", top="tench_rl_pass_timing", reads=reads, engine="reach"))
        reads = ("read_slang --threads 1 --top tench_rl_pass rtl/tench_rl_pass.sv\n"
                 "expose tench_rl_pass/w:now tench_rl_pass/w:stamp tench_rl_pass/w:push_index "
                 "tench_rl_pass/w:pop_index\n"
                 f"read_slang --threads 1 {PROOFS}/rl_pass_fifo.sv")
        stages.append(dict(name="fifo_shadow", top="tench_rl_pass_fifo", reads=reads,
                           drop=["age_fails", "pass_fails"]))
        stages.append(dict(name="fifo_age", top="tench_rl_pass_fifo", reads=reads,
                           drop=["shadow_fails", "pass_fails"]))
        stages.append(dict(name="fifo_pass", top="tench_rl_pass_fifo", reads=reads,
                           drop=["shadow_fails", "age_fails"], engine="reach"))

        # Region miter, with the pass length that the lemmas give
        cut = ""
        for copy in ("gold", "mutant"):
            flop = f"{copy}/t:$dff {copy}/t:$dffe %u {copy}/w:u_rl.u_pass.pass_length %ci1 %i"
            cut += (f"select -assert-count 1 {flop}\ndelete {flop}\n"
                    f"cd {copy}\nconnect -set u_rl.u_pass.pass_length 8'd25\ncd ..\n")
        reads = (f"read_rtlil {out}/gold.il\nread_rtlil {out}/mutant.il\n{cut}opt_clean\n"
                 f"read_verilog -sv {PROOFS}/rl_region_miter.sv")
        copies = ["u_gold", "u_mutant"]

        stages.append(dict(name="lemmas", top="tench_rl_region_miter", reads=reads, copies=copies,
                           drop=["data_fails", "idle_fails"], engine="reach"))

        # Idle lemmas on the gold copy, with its picker comparisons free
        free = ""
        for signal in PICKER_COMPARES:
            flop = f"gold/t:$dff gold/t:$dffe %u gold/w:u_picker.{signal} %ci1 %i"
            free += f"select -assert-count 1 {flop}\ndelete {flop}\n"
        idle_reads = (f"read_rtlil {out}/gold.il\nread_rtlil {out}/mutant.il\n{cut}{free}opt_clean\n"
                      f"read_verilog -sv {PROOFS}/rl_region_miter.sv")
        stages.append(dict(name="idle", top="tench_rl_region_miter", reads=idle_reads, copies=copies,
                           drop=["data_fails", "lemma_fails"]))
        stages.append(dict(name="miter", top="tench_rl_region_miter", reads=reads, copies=copies,
                           drop=["lemma_fails", "idle_fails"], engine="induction", strengthen=True))

    verdict = "proved"
    for stage in stages:
        began = time.time()
        result, detail = check(out, stage["name"], stage["top"], stage["reads"], stage.get("copies", []),
                               start + arguments.limit - 30, stage.get("engine", "pdr"), stage.get("drop", ()),
                               stage.get("strengthen", False))
        print(f"{name}: {stage['name']}: {result} in {time.time() - began:.0f} s{': ' + detail if detail else ''}",
              flush=True)
        if result != "proved":
            verdict = result if stage["name"] == "miter" else "undecided"
            break

    print(f"{name}: {verdict} ({time.time() - start:.0f} s)", flush=True)
    return {"proved": 0, "counterexample": 1}.get(verdict, 2)


if __name__ == "__main__":
    sys.exit(main())
