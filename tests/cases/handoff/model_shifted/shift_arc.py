#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# shift_arc.py
# Copies a timing model with one pin's setup moved
# ------------------------------------------------------------------------------

import re
import sys

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit(f"shift_arc: unbalanced group at {start}")


def shifted(values):
    numbers = re.sub(r"[-\d.]+", lambda number: f"{float(number.group(0)) + shift:.2f}", values.group(2))
    return values.group(1) + numbers + values.group(3)


start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"shift_arc: no pin {pin} in {source}")
end = group_end(text, start)
body = text[start:end]

# Every setup group of the pin, early and late, is moved.
moved = 0
for group in re.finditer(r"timing\(\) \{", body):
    group_text = body[group.start():group_end(body, group.start())]
    if "timing_type : setup_rising" not in group_text:
        continue
    new_text = re.sub(r'(values\()([^)]*)(\))', shifted, group_text)
    body = body.replace(group_text, new_text)
    moved += 1
if not moved:
    sys.exit(f"shift_arc: no setup group on {pin}")

open(target, "w").write(text[:start] + body + text[end:])
print(f"shift_arc: {moved} setup groups of {pin} moved by {shift} ps into {target}")
