#!/usr/bin/env python3
"""Kit cell models for the project's gate-level simulations of a netlist.

    scripts/gate_models.py NETLIST BUILD

Writes BUILD/cells.v, the models of the kit's typical Liberty through Yosys, and BUILD/netlist.v, a
copy of NETLIST for those models. Yosys leaves out the clock gates, whose function is a state table,
so we write those here, and cells without Liberty (taps, fill) get empty modules.

The aclk divider's cell gets a twin whose flop is a blocking assignment, and the netlist's copy names
the twin. Written as the other flops are, the divider's output would change in the same update as
every clk flop, and the aclk flops at a shared edge would take the clk flops' new values, where the
hold check makes the silicon take the old ones. As in the RTL, aclk then rises in the same step as clk.
Latches take D by a nonblocking assignment, for the same reason: a flop on the edge at which a latch
opens takes the latch's old value. Verilator gives such a flop the new value while the latch's block
is written as always @*, so its sensitivity list names the enable and D.
"""
import gzip
import re
import subprocess
import sys

DIVIDER = "u_clock_reset.aclk_divided$_DFF_P_"
SRAMS = {"fakeram_256x64", "fakeram7_128x64"}


def fail(message):
    print(f"gate_models: FAIL {message}")
    sys.exit(1)


netlist, build = sys.argv[1], sys.argv[2]

# Kit models through Yosys
listing = subprocess.run(["tclsh"], input="source flow/tench_rld/setup.tcl\nsource flow/lib/kit.tcl\n"
                         "puts [concat {*}[lmap flavour $vt_flavours {kit_files TC_NLDM_LIB_FILES_T $flavour}]]\n",
                         capture_output=True, text=True)
libraries = listing.stdout.split()
if listing.returncode != 0 or not libraries:
    fail("the kit's Liberty list could not be read")
reads = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
with open(f"{build}/cells.log", "w") as log:
    if subprocess.run(["yosys", "-q", "-p", f"{reads}write_verilog -noattr {build}/cells_raw.v"],
                      stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        fail(f"Yosys could not read the kit's Liberty, log in {build}/cells.log")

# Clock gates of the kit
gates = set()
for library in libraries:
    opener = gzip.open if library.endswith(".gz") else open
    with opener(library, "rt") as stream:
        gates.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+?)\"?\s*\)", stream.read()))

# Kit models
with open(f"{build}/cells_raw.v") as stream:
    raw = stream.read()
modules = {match.group(1): match.group(0)
           for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\n", raw, re.M | re.S)}
if not modules:
    fail(f"no module in {build}/cells_raw.v")
flop_assignment = re.compile(r"(always @\(posedge \w+\)\s*\n\s*\S+) <= ")

# Latches
latch_assignment = re.compile(r"always @\*(\s*\n\s*if \(!?(\w+)\) \S+) = ")
latches = [name for name in modules if re.match(r"D[HL]Lx", name)]
if not latches:
    fail("the kit's Liberty gave no latch model")
for name in latches:
    modules[name], count = latch_assignment.subn(
        lambda match: f"always @({match.group(2)} or D){match.group(1)} <= ", modules[name])
    if count == 0:
        fail(f"the latch model {name} has no assignment to make nonblocking")

# The divider's cell, renamed in the netlist copy
with open(netlist) as stream:
    text = stream.read()
divider = re.compile(r"^(\s*)(\w+)(\s+\\" + re.escape(DIVIDER) + r"\s*\()", re.M)
found = divider.findall(text)
if len(found) != 1:
    fail(f"{netlist} has {len(found)} instances named {DIVIDER}, expected one")
divider_cell = found[0][1]
if divider_cell not in modules or not flop_assignment.search(modules[divider_cell]):
    fail(f"the divider's cell {divider_cell} has no flop model")
twin = f"{divider_cell}_clock_root"
twin_model = flop_assignment.sub(lambda match: match.group(1) + " = ", modules[divider_cell])
twin_model = re.sub(rf"^module\s+{divider_cell}\b", f"module {twin}", twin_model, flags=re.M)
text = divider.sub(lambda match: match.group(1) + twin + match.group(3), text)
with open(f"{build}/netlist.v", "w") as stream:
    stream.write(text)

used = set(re.findall(r"^\s*(\w+)\s+\\?[\w.$\[\]\\]+\s*\(", text, re.M))
used -= {"module", "input", "output", "wire", "assign", twin}
modelled = set(modules) | gates | SRAMS

with open(f"{build}/cells.v", "w") as stream:
    stream.write("// verilator tracing_off\n")
    for name in sorted(modules):
        stream.write(modules[name])
    stream.write(twin_model)
    for gate in sorted(gates):
        stream.write(f"\nmodule {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                     "  reg open_q;\n"
                     "  always @* if (!CLK) open_q = ENA | SE;\n"
                     "  assign GCLK = CLK & open_q;\n"
                     "endmodule\n")
    for cell in sorted(used - modelled):
        stream.write(f"\nmodule {cell} ();\nendmodule\n")
print(f"cell models: {len(used & modelled)} kinds modelled, divider {twin}, "
      f"empty: {' '.join(sorted(used - modelled)) or 'none'}")
