#!/usr/bin/env python3
# ==============================================================================
# ask_bist_clock_margin.py  BIST clock check with a larger margin asked
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("makefile")
parser.add_argument("margin", type=float, help="least slack asked, in ns")
options = parser.parse_args()

path = Path(options.makefile)
text, count = re.subn(r"^(BIST_CLOCK_MARGIN\s*\?=\s*)\S+$", rf"\g<1>{options.margin:.1f}", path.read_text(), flags=re.M)
if count != 1:
    print(f"FAIL  {path} sets BIST_CLOCK_MARGIN {count} times, expected once")
    sys.exit(1)
path.write_text(text)
print(f"{path}: BIST_CLOCK_MARGIN {options.margin:.1f} ns")
