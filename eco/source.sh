#!/usr/bin/env bash
# ============================================================================
# source.sh  Patched copy of the sources for release 1.1
# ============================================================================
set -euo pipefail

copy=$1
patch_file=$(realpath "$2")

rm -rf "$copy"
mkdir -p "$copy"
cp -r design.json rtl models tb tests model "$copy"/
(cd "$copy" && patch -p1 --forward --no-backup-if-mismatch --quiet < "$patch_file")

# Design file of the copy
# Sign-off reads every path from the project's root, so the copy's design
# file names the copy's files, and each bench run reads the copy's cases.
python3 - "$copy" <<'PYTHON'
import json
import sys

copy = sys.argv[1].rstrip("/")
path = f"{copy}/design.json"
with open(path) as handle:
    design = json.load(handle)
design["files"] = [f"{copy}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
bench["data"] = [f"{copy}/{name}" for name in bench["data"]]
bench["plusargs"] = [f"{entry} +cases={copy}/tests/cases" for entry in bench["plusargs"]]
design["model"] = f"{copy}/{design['model']}"
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON
echo "patched copy in $copy"
