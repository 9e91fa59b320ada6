#!/bin/sh
# ============================================================================
# route.sh  ECO route: plain, with the clock wires fixed, or held
# ============================================================================
# Usage: ECO_ROUTE=plain|fixed|held OPENROAD="openroad -no_init -exit" SOURCE=<checkpoint>
#        TARGET=<checkpoint> BUILD_DIR=<ECO folder> sh eco/route.sh
set -e
: "${OPENROAD:?OPENROAD must name the OpenROAD command}"
here=$(dirname "$0")
case "${ECO_ROUTE:-plain}" in
plain)
    $OPENROAD "$here/route.tcl"
    ;;
fixed)
    CLOCK_WIRES=fixed $OPENROAD "$here/route.tcl"
    ;;
held)
    for pass in split held splice; do
        echo "route.sh: pass $pass of $SOURCE to $TARGET"
        PASS=$pass $OPENROAD "$here/route_held.tcl"
    done
    ;;
*)
    echo "ECO_ROUTE must be plain, fixed or held, not $ECO_ROUTE"
    exit 1
    ;;
esac
