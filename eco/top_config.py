#!/usr/bin/env python3
# =============================================================================
# top_config.py : sign-off configuration of the ECO top
# =============================================================================
# Writes signoff/rtu_top_eco.toml from signoff/rtu_top.toml: the patched
# design, the release's top layout with the ECO partition's views and GDS,
# and a [frozen] table that holds the top's own layout to the release's.
import sys

source, output = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

replacements = [
    ("# rtu_top.toml : sign-off configuration of the routing unit top",
     "# rtu_top_eco.toml : sign-off of the top with the ECO partition"),
    ('design   = "design.json"', 'design   = "build/eco/design.json"'),
    ('def   = "build/rtu_top/final.def"', 'def   = "build/rtu_top_eco/final.def"'),
    ('gds   = "build/rtu_top/final.gds"', 'gds   = "build/rtu_top_eco/final.gds"'),
    ('lef  = "build/rtu_port/$port_views/rtu_port.lef"',
     'lef  = "build/rtu_port_eco/$port_views/rtu_port.lef"'),
    ('gds  = "build/rtu_port/final.gds"', 'gds  = "build/rtu_port_eco/final.gds"'),
    ('lib  = { slow = "build/rtu_port/$port_views/rtu_port_SS.lib", '
     'typical = "build/rtu_port/$port_views/rtu_port_TT.lib", '
     'fast = "build/rtu_port/$port_views/rtu_port_FF.lib" }',
     'lib  = { slow = "build/rtu_port_eco/$port_views/rtu_port_SS.lib", '
     'typical = "build/rtu_port_eco/$port_views/rtu_port_TT.lib", '
     'fast = "build/rtu_port_eco/$port_views/rtu_port_FF.lib" }'),
]
for old, new in replacements:
    if old not in text:
        sys.exit(f"top_config: '{old}' not found in {source}")
    text = text.replace(old, new)

frozen = '''
# -----------------------------------------------------------------------------
# ECO on the routed release 1.0
# -----------------------------------------------------------------------------
# The top's round only adds buffers on header wires that the released
# partition left unread: no cell of the release moves or changes, and pins,
# clock tree and outline stay as released.
[frozen]
start  = "build/rtu_top/final.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "top round of the flow-hash ECO"

# Two header wires were under the setup margin at the start of the round,
# each with at most a setup and a hold buffer (runs/rtu_eco.rst)
[[goal]]
figure = "cells_added"
max    = 4

[[goal]]
figure = "cells_moved"
max    = 0
'''
marker = "# -----------------------------------------------------------------------------\n# Modes"
if marker not in text:
    sys.exit(f"top_config: no modes section in {source}")
text = text.replace(marker, frozen.lstrip("\n") + "\n" + marker, 1)

banner_end = text.index("\n\n") + 1
note = ("# Written by eco/top_config.py from signoff/rtu_top.toml (make eco-config);\n"
        "# do not edit by hand.\n")
text = text[:banner_end] + note + text[banner_end:]

with open(output, "w") as handle:
    handle.write(text)
