# Tile parameter removal

import re
import sys

# The hardened tile keeps its own parameters, so the top's netlist may not override them;
# the OpenROAD Verilog reader also refuses parameters on a macro instance
netlist = open(sys.argv[1]).read()
pattern = re.compile(r"xform_tile #\(\n(?:\s*\.\w+\(\d+'b[01]+\),?\n)*\s*\) ")
netlist, count = pattern.subn("xform_tile ", netlist)
open(sys.argv[2], "w").write(netlist)
print(f"dropped parameters from {count} tile instances")
