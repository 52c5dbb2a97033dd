#!/usr/bin/env python3
# =============================================================================
# lvt_aliases.py : LVT cell models as wrappers of the RVT ones
# =============================================================================
"""lvt_aliases.py OUTPUT MODEL [MODEL...]

Writes one module NAME_ASAP7_75t_L for every NAME_ASAP7_75t_R module of the
given model files, with the same ports, holding one instance of the RVT cell.
"""

import re
import sys

HEADER = re.compile(r"^module\s+(\w+_ASAP7_75t_)R\s*\(([^)]*)\)\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def aliases(text):
    for match in HEADER.finditer(text):
        stem, ports = match.group(1), [p.strip() for p in match.group(2).split(",")]
        body = text[match.end():text.index("endmodule", match.end())]
        lines = [f"module {stem}L ({', '.join(ports)});"]
        for direction, names in DIRECTION.findall(body):
            lines.append(f"  {direction} {names.strip()};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {stem}R rvt ({connections});")
        lines.append("endmodule")
        yield "\n".join(lines)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    modules = []
    for path in sys.argv[2:]:
        with open(path) as model:
            modules.extend(aliases(model.read()))
    with open(sys.argv[1], "w") as output:
        output.write("\n\n".join(modules) + "\n")
    print(f"lvt aliases: {len(modules)} cells")


if __name__ == "__main__":
    main()
