# Deliberate design fault: the Coates clock gate is no longer held open while reset is active
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "rtl/tench_rld.sv"
with open(path) as stream:
    text = stream.read()

old = ".enable(coates_clock_enable | rst),"
if text.count(old) != 1:
    sys.exit(f"coates_gate_reset: the Coates gate enable is not found once in {path}")
with open(path, "w") as stream:
    stream.write(text.replace(old, ".enable(coates_clock_enable),"))
print(f"coates_gate_reset: reset removed from the Coates gate enable in {path}")
