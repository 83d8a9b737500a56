#!/usr/bin/env python3
"""Cells of a final DEF that its start did not have, fillers aside, one a line.

usage: added.py FINAL.def START_CELLS.txt
"""

import re
import sys

final_path, start_path = sys.argv[1:3]
start = set(line.strip() for line in open(start_path) if line.strip())
inside = False
found = 0
for line in open(final_path):
    if line.startswith('COMPONENTS'):
        inside = True
        continue
    if line.startswith('END COMPONENTS'):
        break
    match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
    if inside and match and match.group(1) not in start and not match.group(2).startswith('sg13g2_fill'):
        print(match.group(1))
        found += 1
if not inside or not found:
    sys.exit('added.py: no components or no added cell in %s' % final_path)
