#!/usr/bin/env python3
"""Netlist copy with one scan input moved"""

import re
import sys

source_path, broken_path = sys.argv[1:3]
with open(source_path) as source:
    text = source.read()

# Reconnect the SI of the middle scan flop to the QN of a flop seven places later in the file.
flops = list(re.finditer(r"\n\s*SDFH\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S))
if len(flops) < 16:
    sys.exit(f"scan_broken_chain: only {len(flops)} scan flops in {source_path}")
victim = flops[len(flops) // 2]
donor = flops[len(flops) // 2 + 7]
donor_output = re.search(r"\.QN\((.*?)\)", donor.group(2)).group(1)
statement = victim.group(0)
moved, count = re.subn(r"\.SI\((.*?)\)", lambda _: f".SI({donor_output})", statement, count=1)
if count != 1:
    sys.exit("scan_broken_chain: no SI connection found")
with open(broken_path, "w") as broken:
    broken.write(text[:victim.start()] + moved + text[victim.end():])
print(f"scan_broken_chain: SI of {victim.group(1).strip()} moved to the QN net {donor_output.strip()}")
