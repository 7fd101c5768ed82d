#!/usr/bin/env python3
# ==============================================================================
# drop_array_supply.py  DEF without the SRAM array supply connection
# ==============================================================================

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
options = parser.parse_args()

text = Path(options.def_file).read_text()
start = text.find("\nSPECIALNETS ")
end = text.find("\nEND SPECIALNETS", start)
connection = " ( * VDDARRAY! )"
count = text.count(connection, start, end)
if start < 0 or count != 1:
    print(f"FAIL  {count} connections '{connection.strip()}' among the special nets of {options.def_file}")
    sys.exit(1)

temporary = Path(f"{options.output}.fault")
temporary.write_text(text[:start] + text[start:end].replace(connection, "") + text[end:])
temporary.replace(options.output)
print(f"'{connection.strip()}' removed from the special nets")
