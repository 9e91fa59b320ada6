#!/bin/sh
# ============================================================================
# route.sh  The three sessions of an ECO route (eco/route.tcl), in order
# ============================================================================
# Usage: OPENROAD="openroad -no_init -exit" SOURCE=<checkpoint> TARGET=<checkpoint> \
#        BUILD_DIR=<ECO folder> sh eco/route.sh
set -e
: "${OPENROAD:?OPENROAD must name the OpenROAD command}"
for pass in split held splice; do
    echo "route.sh: pass $pass of $SOURCE to $TARGET"
    PASS=$pass $OPENROAD "$(dirname "$0")/route.tcl"
done
