#!/bin/bash
# Functional change rounds on the updated kit

set -eo pipefail

# Count the figures of a timing report that miss, as the kit change's rounds do
misses() {
  awk '/_wns_ps / && $2 < 0 { count++ }
       /^(slew|capacitance)_violations / && $2 > 0 { count++ }
       /^banned_cells / && $2 > 0 { count++ }
       /^clock_slew_typical_ps / && $2 > 60 { count++ }
       END { print count + 0 }' "$1"
}

# Apply the edits and route every signal net again
echo "flow> round 0: functional change of $ECO_INPUT"
env ECO_OUTPUT=eco_0 $ROUTE_COMMAND flow/eco/warp_stall_change.tcl
input="$BUILD_DIR/eco_0.odb"

# Time each round's database in a session of its own, and mend it while
# anything misses, at most three times. These rounds route only the changed
# nets, as the kit change's later rounds do.
for round in 1 2 3; do
  echo "flow> round $round: timing of $input"
  env ECO_INPUT="$input" ECO_NAME="eco_${round}_before" $TIMING_COMMAND flow/eco/eco_timing.tcl
  figures="$BUILD_DIR/reports/eco_${round}_before.figures.txt"
  if ! grep -q '^banned_cells ' "$figures"; then
    echo "ERROR: $figures has no count of banned cells"
    exit 1
  fi
  count=$(misses "$figures")
  if [ "$count" -eq 0 ]; then
    echo "flow> round $round: nothing misses, no change"
    break
  fi
  echo "flow> round $round: $count figures miss, changing the database"
  env ECO_ROUND=$((round + 1)) ECO_INPUT="$input" ECO_SPEF="$BUILD_DIR/eco_${round}_before.spef" \
    ECO_OUTPUT="eco_$round" $ROUTE_COMMAND flow/eco/level_eco.tcl
  input="$BUILD_DIR/eco_$round.odb"
done

# Hand the last round's database to the final stage
cp "$input" "$BUILD_DIR/5_3_eco.odb"
echo "flow> saved $BUILD_DIR/5_3_eco.odb from $input"
