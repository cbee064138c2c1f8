#!/bin/bash
# Change rounds on the updated kit

set -eo pipefail

# Count the figures of a timing report that miss: negative slack, slew,
# capacitance, banned cells, and clock pins over sign-off's 60 ps at the
# typical corner
misses() {
  awk '/_wns_ps / && $2 < 0 { count++ }
       /^(slew|capacitance)_violations / && $2 > 0 { count++ }
       /^banned_cells / && $2 > 0 { count++ }
       /^clock_slew_typical_ps / && $2 > 60 { count++ }
       END { print count + 0 }' "$1"
}

# Time each round's database in a session of its own, and change it while
# anything misses, at most three times
input="$ECO_FROZEN/6_final.odb"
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
  env ECO_ROUND=$round ECO_INPUT="$input" ECO_SPEF="$BUILD_DIR/eco_${round}_before.spef" ECO_OUTPUT="eco_$round" \
    $ROUTE_COMMAND flow/eco/level_eco.tcl
  input="$BUILD_DIR/eco_$round.odb"
done

# Hand the last round's database to the final stage, as a copy, since the
# first round may have found nothing to change in the frozen one
cp "$input" "$BUILD_DIR/5_3_eco.odb"
echo "flow> saved $BUILD_DIR/5_3_eco.odb from $input"
