#!/bin/sh
# Usage: floorplan_check.sh PLACED.odb [FLOORPLAN.odb]
# The floorplan database defaults to 2_floorplan.odb beside the placed one.
set -u

if [ $# -lt 1 ]; then
    echo "usage: $0 PLACED.odb [FLOORPLAN.odb]" >&2
    exit 1
fi

checks=$(dirname "$0")
PLACED_ODB=$1
FLOORPLAN_ODB=${2:-$(dirname "$1")/2_floorplan.odb}
# The flow's procedures and stage scripts, and the block's set-up that
# holds the layer ranges; the set-up reads FLOW_HOME and FLOW_LIB
FLOW_LIB_DIR=${FLOW_LIB_DIR:-$checks/../lib}
FLOW_SETUP=${FLOW_SETUP:-$checks/../block/setup.tcl}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
FLOW_LIB=${FLOW_LIB:-$(dirname "$1")/lib}
export PLACED_ODB FLOORPLAN_ODB FLOW_LIB_DIR FLOW_SETUP FLOW_HOME FLOW_LIB

openroad -no_init -no_splash -exit "$checks/floorplan_check.tcl"
