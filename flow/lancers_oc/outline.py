#!/usr/bin/env python3
# Top outline from the partition sizes
import re
import sys


def size(lef, macro):
    text = open(lef).read()
    body = re.search(rf"MACRO\s+{macro}\b(.*?)END\s+{macro}\b", text, re.S)
    if not body:
        sys.exit(f"outline.py: no MACRO {macro} in {lef}")
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1)).groups()
    return float(width), float(height)


bank_lef, collector_lef = sys.argv[1], sys.argv[2]
channel, west_strip = float(sys.argv[3]), float(sys.argv[4])
bank_width, bank_height = size(bank_lef, "rf_bank")
collector_width, collector_height = size(collector_lef, "operand_collector")

# Two banks side by side behind a strip of the top's own on the west, and a band of the collector's height
# between the two rows
# One M5 track pitch of four lets the east banks snap their pins to the tracks.
width = west_strip + 2 * bank_width + channel + 0.192
height = 2 * bank_height + collector_height + 2 * channel

# Round up to the placement site and the row height
site_width = 0.054
row_height = 0.270
width = -(-round(width / site_width, 6) // 1) * site_width
height = -(-round(height / row_height, 6) // 1) * row_height
print(f"0 0 {width:.3f} {height:.3f}")
