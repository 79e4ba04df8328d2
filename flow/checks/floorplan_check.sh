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
FLOW_SCRIPTS=${FLOW_SCRIPTS:-$checks/../scripts}
export PLACED_ODB FLOORPLAN_ODB FLOW_SCRIPTS

openroad -no_init -no_splash -exit "$checks/floorplan_check.tcl"
