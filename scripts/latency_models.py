#!/usr/bin/env python3
"""LVT and SLVT copies of the kit's RVT cell models, which share their function: latency_models.py KIT_DIR OUT_DIR"""

import pathlib
import re
import sys

kit, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
sources = sorted(p for p in kit.glob("asap7sc7p5t_*_RVT_*.v"))
if not sources:
    sys.exit(f"no RVT cell models in {kit}")

# Modules alone: the primitives that they use stay in the RVT files
module = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
for flavour in ("L", "SL"):
    blocks = []
    for source in sources:
        text = source.read_text(encoding="utf-8", errors="replace")
        blocks += [re.sub(r"^module\s+(\w+)_ASAP7_75t_R\b", rf"module \1_ASAP7_75t_{flavour}", m.group(0))
                   for m in module.finditer(text)]
    (out / f"cells_{flavour}.v").write_text("`timescale 1ns/10ps\n`celldefine\n" + "\n\n".join(blocks)
                                           + "\n`endcelldefine\n", encoding="utf-8")
    print(f"{len(blocks)} {flavour} models")
