#!/usr/bin/env python3
# ============================================================================
# unlag.py  Scratch RTL copy with the store write lag removed
# ============================================================================

import pathlib
import shutil
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for path in source.glob("*.sv"):
    shutil.copy(path, target / path.name)

# Writes go to the macros in the cycle of their step
for name in ("fwd_store.sv", "bwd_store.sv"):
    text = (target / name).read_text()
    head, marker, tail = text.partition("// Macros")
    if not marker:
        sys.exit(f"{name}: no macro section")
    tail = tail.replace("lag_en2", "wr_en").replace("lag_addr", "wr_addr").replace("lag_data", "wr_data")
    (target / name).write_text(head + marker + tail)
