#!/usr/bin/env python3
# ============================================================================
# except.py  Frozen-placement exceptions from the cone step's removals
# ============================================================================

import re
import sys
from pathlib import Path

removed_path, config_path = (Path(argument) for argument in sys.argv[1:3])
names = [line.split()[0] for line in removed_path.read_text().splitlines() if line.strip()]
if not names:
    sys.exit(f"no removed cell in {removed_path}")

# Eight names a line, in the order the cone step wrote them
rows = [", ".join(f'"{name}"' for name in names[start:start + 8]) for start in range(0, len(names), 8)]
listing = "except = [\n    " + ",\n    ".join(rows) + ",\n]"

config = config_path.read_text()
pattern = re.compile(r"^except = \[.*?\]$", re.MULTILINE | re.DOTALL)
if len(pattern.findall(config)) != 1:
    sys.exit(f"{config_path} must hold exactly one except list")
config_path.write_text(pattern.sub(lambda match: listing, config))
print(f"{len(names)} removed cells written to the except list of {config_path}")
