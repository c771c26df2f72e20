#!/usr/bin/env bash
# Timing on both standard-cell Liberty revisions
set -uo pipefail

fail() {
  echo "timing_revisions: FAIL  $*"
  exit 1
}

# Check the inputs
for variable in FLOW_DB TIMING_SPEF_DIR TIMING_DATA_MAX_TRANSITION; do
  test -n "${!variable:-}" || fail "$variable is not set"
done
test -f "$FLOW_DB" || fail "no database $FLOW_DB"
test -d "$TIMING_SPEF_DIR" || fail "no parasitics folder $TIMING_SPEF_DIR"
command -v openroad > /dev/null || fail "openroad not found"
database=$(realpath "$FLOW_DB")
spef_dir=$(realpath "$TIMING_SPEF_DIR")
limit=$TIMING_DATA_MAX_TRANSITION
[[ $limit =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "TIMING_DATA_MAX_TRANSITION is not a number: $limit"

# Keep at most four cores busy
# Each session holds the database and one corner's parasitics, about 1.2 GB.
jobs=${TIMING_JOBS:-4}
threads=${TIMING_THREADS:-1}
[[ $jobs =~ ^[1-4]$ && $threads =~ ^[12]$ ]] || fail "TIMING_JOBS must be 1 to 4 and TIMING_THREADS 1 or 2"
(( jobs * threads <= 4 )) || fail "TIMING_JOBS x TIMING_THREADS must stay within 4 cores"

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${TIMING_DIR:-$root/build/checks/timing_revisions}")
cd "$root" || fail "cannot enter $root"
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

revisions=(0.1.3 0.1.4)
modes=(func shift)
corners=(slow typ fast)
started=$(date +%s)

# Run one session
session() {
  local revision=$1 mode=$2 corner=$3
  local name=${revision}_${mode}_${corner}
  local begin status
  begin=$(date +%s)
  TIMING_REVISION=$revision TIMING_MODE=$mode TIMING_CORNER=$corner FLOW_DB=$database TIMING_SPEF_DIR=$spef_dir \
    TIMING_OUT=$out/$name.rpt TIMING_DATA_MAX_TRANSITION=$limit \
    openroad -threads "$threads" -no_init -exit scripts/report_timing_revisions.tcl > "$out/$name.log" 2>&1
  status=$?
  echo "$status" > "$out/$name.status"
  if [ "$status" = 0 ]; then
    echo "timing_revisions: $name done in $(( $(date +%s) - begin )) s"
  else
    echo "timing_revisions: $name FAILED (exit $status), log in $out/$name.log"
    grep -E 'FAIL|Error' "$out/$name.log" | head -3
  fi
}

# Start the sessions, at most jobs at a time
echo "timing_revisions: 12 sessions, $jobs at a time with $threads thread(s) each, results in $out"
running=0
for revision in "${revisions[@]}"; do
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      if (( running >= jobs )); then
        wait -n
        running=$(( running - 1 ))
      fi
      echo "timing_revisions: starting revision $revision, mode $mode, $corner corner"
      session "$revision" "$mode" "$corner" &
      running=$(( running + 1 ))
    done
  done
done
wait

# Read one figure from a report
figure() {
  awk -v key="$2" '$1 == key { print $2; found = 1; exit } END { if (!found) exit 1 }' "$1"
}
number='^-?[0-9]+(\.[0-9]+)?$'

# Collect the table
table=$out/table.txt
errors=0
misses=0
format='%-9s %-6s %-6s %10s %10s %10s %12s %9s  %s\n'
{
  echo "# Setup and hold in ns on $database, parasitics $spef_dir, data transition limit $limit ns at slow"
  printf "$format" revision mode corner setup_wns setup_tns hold_wns data_slew_ns over_limit verdict
} > "$table"
for revision in "${revisions[@]}"; do
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      name=${revision}_${mode}_${corner}
      report=$out/$name.rpt
      reasons=()

      # Refuse a failed session or a report that cannot be read
      if [ "$(cat "$out/$name.status" 2> /dev/null)" != 0 ]; then
        reasons+=("session failed")
      elif [ ! -f "$report" ]; then
        reasons+=("no report")
      elif [ "$(figure "$report" revision)" != "$revision" ] || [ "$(figure "$report" mode)" != "$mode" ] \
        || [ "$(figure "$report" corner)" != "$corner" ]; then
        reasons+=("report is for another session")
      fi
      keys=(setup_wns setup_tns hold_wns)
      declare -A value=([setup_wns]=? [setup_tns]=? [hold_wns]=? [data_transition_worst]=- [data_transition_over]=-)
      if [ "$corner" = slow ]; then
        keys+=(data_transition_worst data_transition_over)
        value[data_transition_worst]=?
        value[data_transition_over]=?
      fi
      if [ ${#reasons[@]} = 0 ]; then
        for key in "${keys[@]}"; do
          value[$key]=$(figure "$report" "$key") || value[$key]=""
          if ! [[ ${value[$key]} =~ $number ]]; then
            reasons+=("$key missing or unreadable")
            value[$key]=?
          fi
        done
      fi

      # Judge the figures
      if [ ${#reasons[@]} = 0 ]; then
        verdict=met
        awk -v wns="${value[setup_wns]}" 'BEGIN { exit !(wns < 0) }' && verdict=MISS && reasons+=("setup")
        awk -v wns="${value[hold_wns]}" 'BEGIN { exit !(wns < 0) }' && verdict=MISS && reasons+=("hold")
        if [ "$corner" = slow ]; then
          awk -v slew="${value[data_transition_worst]}" -v limit="$limit" 'BEGIN { exit !(slew > limit) }' \
            && verdict=MISS && reasons+=("data transition")
        fi
        [ "$verdict" = MISS ] && misses=$(( misses + 1 ))
      else
        verdict=ERROR
        errors=$(( errors + 1 ))
      fi
      if [ ${#reasons[@]} -gt 0 ]; then
        verdict="$verdict ($(IFS=,; echo "${reasons[*]}" | sed 's/,/, /g'))"
      fi
      printf "$format" "$revision" "$mode" "$corner" "${value[setup_wns]}" "${value[setup_tns]}" "${value[hold_wns]}" \
        "${value[data_transition_worst]}" "${value[data_transition_over]}" "$verdict" >> "$table"
      unset value
    done
  done
done

# Report the result
cat "$table"
echo "timing_revisions: wall time $(( $(date +%s) - started )) s, table in $table"
if (( errors > 0 )); then
  fail "$errors of 12 sessions gave no complete figures, $misses missed"
fi
if (( misses > 0 )); then
  fail "$misses of 12 sessions miss setup, hold or the data transition limit"
fi
echo "timing_revisions: PASS  setup, hold and data transitions met on both revisions"
