#!/usr/bin/env python3
# ==============================================================================
# gate_sram_read.py  DEF with a gate between an SRAM read and its register
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--pin", default="u_core.u_list_ram.u_macro A_DOUT[0]")
options = parser.parse_args()

# The net of the pin loses its capture flop's D to a new NAND gate, whose
# output drives that D.
text = Path(options.def_file).read_text()
match = re.search(r"\n    - (\S+) \( " + re.escape(options.pin) + r" \) \( (\S+) D \)", text)
if not match:
    print(f"FAIL  no net from {options.pin} straight to a D pin in {options.def_file}")
    sys.exit(1)
net, flop = match.group(1), match.group(2)

components = re.search(r"\nCOMPONENTS (\d+) ;\n", text)
nets = re.search(r"\nNETS (\d+) ;\n", text)
if not components or not nets:
    print(f"FAIL  no COMPONENTS or NETS section in {options.def_file}")
    sys.exit(1)

location = re.search(r"\n    - " + re.escape(flop) + r" \S+ \+ \w+ (\( -?\d+ -?\d+ \) \w+) ;", text)
if not location:
    print(f"FAIL  no placement of {flop}")
    sys.exit(1)

gate = f"    - fault_read_gate sg13g2_nand2_1 + PLACED {location.group(1)} ;\n"
text = text.replace(match.group(0), f"\n    - {net} ( {options.pin} ) ( fault_read_gate A )", 1)
text = text.replace("\nEND NETS", f"\n    - fault_read_net ( fault_read_gate Y ) ( {flop} D ) + USE SIGNAL ;\nEND NETS", 1)
text = text.replace("\nEND COMPONENTS", "\n" + gate.rstrip("\n") + "\nEND COMPONENTS", 1)
text = text.replace(components.group(0), f"\nCOMPONENTS {int(components.group(1)) + 1} ;\n", 1)
text = text.replace(nets.group(0), f"\nNETS {int(nets.group(1)) + 1} ;\n", 1)

temporary = Path(f"{options.output}.fault")
temporary.write_text(text)
temporary.replace(options.output)
print(f"fault_read_gate put between {options.pin} and {flop}/D")
