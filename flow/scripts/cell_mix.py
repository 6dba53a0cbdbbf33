#!/usr/bin/env python3
import re
import sys
from collections import Counter

cell = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\(")
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

masters = Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = cell.match(line)
        if match and match.group(1) not in keywords:
            masters[match.group(1)] += 1

standard = {name: count for name, count in masters.items() if "_ASAP7_75t_" in name}
total = sum(standard.values())
slvt = sum(count for name, count in standard.items() if name.endswith("_SL"))
flops = sum(count for name, count in standard.items() if name.startswith(("DFF", "SDF")))
print(f"standard cells {total}")
print(f"flops {flops}")
print(f"slvt cells {slvt} ({100.0 * slvt / max(total, 1):.1f} %)")
for name, count in sorted(masters.items()):
    if name not in standard:
        print(f"block {name} {count}")
