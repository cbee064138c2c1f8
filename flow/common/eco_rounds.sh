#!/bin/bash
# Change stage rounds

set -eo pipefail

# Make the first round's planned edits and route them
env ECO_ROUND=1 $ROUTE_COMMAND flow/common/eco.tcl
cp "$BUILD_DIR/5_3_eco.odb" "$BUILD_DIR/5_3_eco_round1.odb"

# Time the routed result again, since the route may have moved every wire
env ECO_ROUND=2 $TIMING_COMMAND flow/common/eco_plan.tcl

# Mend what moved, if anything did
if [ -s "$BUILD_DIR/5_3_eco_plan_2.txt" ]; then
  env ECO_ROUND=2 $ROUTE_COMMAND flow/common/eco.tcl
else
  echo "flow> round 2: nothing left to mend"
fi
