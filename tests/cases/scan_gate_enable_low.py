# the first clock gate's test enable tied low, so that its flops hold still in shift
import re
import sys

netlist = open(sys.argv[1]).read()
gate = re.search(r"sg13g2_slgcp_1\s+\S+\s*\(.*?\);", netlist, re.S)
cut = re.sub(r"\.SCE\([^()]*\)", ".SCE(1'b0)", gate.group(0))
if cut == gate.group(0):
    sys.exit("no clock gate with a test enable")
open(sys.argv[2], "w").write(netlist[:gate.start()] + cut + netlist[gate.end():])
print(gate.group(0).split()[1])
