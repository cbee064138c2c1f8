#!/bin/bash
# Kit update on broken inputs

set -euo pipefail
kit=${1:?usage: tests/kit_update/bad_input.sh KIT_FOLDER}
python=${PYTHON:-python3}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failed=0

# Make a copy of the kit that points to the installed files, with one file
# of its own to break
copy_kit() {
  local copy=$1 own=$2
  mkdir -p "$copy/lib/NLDM"
  for entry in "$kit"/*; do
    [ "$(basename "$entry")" = lib ] || ln -s "$entry" "$copy/"
  done
  for entry in "$kit"/lib/NLDM/*; do
    ln -s "$entry" "$copy/lib/NLDM/"
  done
  rm "$copy/$own"
}

# Run the update on a broken copy and expect it to stop at the broken line
expect_failure() {
  local case_name=$1 own=$2 line=$3
  local copy=$scratch/$case_name/kit
  local log=$scratch/$case_name/log
  if cmp -s <(zcat -f "$kit/$own") <(zcat -f "$copy/$own"); then
    echo "bad_input: $case_name: the copy of $own is not broken"
    failed=1
    return
  fi
  echo "bad_input: $case_name: running the update on a broken $own"
  if "$python" flow/eco/kit_update.py --kit "$copy" --out "$scratch/$case_name/out" --jobs 2 > "$log" 2>&1; then
    echo "bad_input: $case_name: FAIL, the update accepted a broken $own"
    failed=1
  elif ! grep -q "error: $copy/$own:$line:" "$log"; then
    echo "bad_input: $case_name: FAIL, the update stopped without naming $own line $line:"
    tail -3 "$log"
    failed=1
  else
    echo "bad_input: $case_name: stopped as expected: $(grep 'error:' "$log" | sed "s|$scratch/||")"
  fi
}

# Layer RC with a capacitance that is not a number
copy_kit "$scratch/layer_rc/kit" setRC.tcl
sed 's/\(-layer M4 .*-capacitance \)\([0-9.E+-]*\)/\1\2pF/' "$kit/setRC.tcl" > "$scratch/layer_rc/kit/setRC.tcl"
line=$(grep -n -- "-layer M4 " "$kit/setRC.tcl" | cut -d: -f1)
expect_failure layer_rc setRC.tcl "$line"

# Extraction rules with a row of M3 cut short
copy_kit "$scratch/rules/kit" rcx_patterns.rules
line=$(( $(grep -n "^Metal 3 OVER 0$" "$kit/rcx_patterns.rules" | cut -d: -f1) + 2 ))
awk -v row="$line" 'NR == row { NF = 3 } { print }' "$kit/rcx_patterns.rules" > "$scratch/rules/kit/rcx_patterns.rules"
expect_failure rules rcx_patterns.rules "$line"

# SLVT Liberty with a cell header that lost its parentheses
liberty=lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
copy_kit "$scratch/liberty/kit" $liberty
sed 's/^\( *cell \)(\(DHLx1_ASAP7_75t_SL\))/\1\2/' "$kit/$liberty" > "$scratch/liberty/kit/$liberty"
line=$(grep -n "cell (DHLx1_ASAP7_75t_SL)" "$kit/$liberty" | cut -d: -f1)
expect_failure liberty $liberty "$line"

if [ $failed -ne 0 ]; then
  echo "bad_input: failed"
  exit 1
fi
echo "bad_input: passed, the update stopped on each of 3 broken inputs"
