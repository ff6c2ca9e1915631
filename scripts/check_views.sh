#!/usr/bin/env bash
# Hand-off view check

# Run from the repository root: scripts/check_views.sh [VIEWS [DATABASE.odb [SIGNOFF_OUTPUT]]]
# VIEWS is the folder that make views writes. The database gives the die and its pins, and SIGNOFF_OUTPUT is the
# folder of the signoff run on the same build, whose report.json gives the slack of each mode and corner.
set -uo pipefail
views=${1:-build/views}
design=${2:-build/flow/8_final.odb}
signoff_output=${3:-build/signoff/forsythia_mfm}
work=${VIEWS_CHECK_DIR:-build/checks/views}
time_limit=${VIEWS_TIME_LIMIT:-3600}
sessions=${VIEWS_SESSIONS:-3}
top=forsythia_mfm
started=$SECONDS

# The views must give sign-off's worst slack within 2 ps. A timing model is judged port by port against the
# flat netlist under the same constraints within 10 ps, because it holds neither the slew of the clock at the
# block's pin nor the resistance of a port's net.
slack_tolerance=2
model_tolerance=10

fail() {
  echo "check_views: FAIL, $* ($((SECONDS - started)) s)"
  exit 1
}

step() {
  echo "check_views: $* ($((SECONDS - started)) s)"
}

# Check the tools and the inputs
for tool in openroad python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
inputs=("$views/$top.lef" "$views/$top.v" "$views/$top.spef" "$views/$top.gds" "$design" "$signoff_output/report.json")
for tag in SS TT FF; do
  inputs+=("$views/${top}_$tag.lib" "$views/${top}_${tag}_min.lib")
done
for mode in func shift; do
  inputs+=("$views/${top}_$mode.sdc")
done
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
step "views in $views, database $design, sign-off figures from $signoff_output, $sessions sessions at a time"

# Read the views as text
reader() {
  ${PYTHON:-python3} scripts/check_views.py "$@" | tee -a "$work/results.txt" | grep -E '^(check_views|FAIL)'
}
step "reading the Liberty, SDC and GDS files"
for tag in SS TT FF; do
  reader liberty "$views/${top}_$tag.lib" "$views/$top.v" $tag signoff/forsythia_mfm.toml
  reader liberty "$views/${top}_${tag}_min.lib" "$views/$top.v" ${tag}_min signoff/forsythia_mfm.toml
done
for mode in func shift; do
  reader sdc "$views/${top}_$mode.sdc" $mode "$views/$top.v"
done
PYTHON=${PYTHON_EXE:-python3} reader gds "$views/$top.gds" "$views/$top.lef"
reader derive "$views/${top}_func.sdc" "$work/ports_flat.sdc" "$work/ports_model.sdc"
reader wrapper "$views/$top.v" "$work/wrapper.v"

# Run the timing sessions a few at a time
# Each is a fresh openroad session with one corner, and each logs to a file of its own.
session() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$sessions" ]; do
    wait -n
  done
  (
    env "$@" THREADS=1 CHECK_VIEWS_WORK="$work" CHECK_VIEWS_DIR="$views" CHECK_VIEWS_DATABASE="$design" \
      timeout "$time_limit" openroad -no_init -no_splash -exit scripts/check_views.tcl > "$work/$name.log" 2>&1
    status=$?
    echo $status > "$work/$name.status"
    if [ $status -eq 0 ]; then
      grep "^check_views:" "$work/$name.log" | tail -1
    else
      echo "check_views: session $name stopped with status $status"
    fi
  ) &
}
step "starting $(( 1 + 6 + 6 )) sessions"
session abstract CHECK_VIEWS_PHASE=abstract
for tag in SS TT FF; do
  for mode in func shift; do
    session timing_${mode}_$tag CHECK_VIEWS_PHASE=timing CHECK_VIEWS_CORNER=$tag CHECK_VIEWS_MODE=$mode \
      CHECK_VIEWS_SDC="$views/${top}_$mode.sdc"
  done
  session flat_$tag CHECK_VIEWS_PHASE=flat CHECK_VIEWS_CORNER=$tag CHECK_VIEWS_SDC="$work/ports_flat.sdc"
  session model_$tag CHECK_VIEWS_PHASE=model CHECK_VIEWS_CORNER=$tag CHECK_VIEWS_SDC="$work/ports_model.sdc"
done
wait

# Check that every session ran and read the views cleanly
for log in "$work"/*.log; do
  name=$(basename "$log" .log)
  status=$(cat "$work/$name.status" 2>/dev/null || echo none)
  case $status in
    0) ;;
    124) echo "FAIL session/$name: ran past $time_limit s, see $log" | tee -a "$work/results.txt" ;;
    *) echo "FAIL session/$name: stopped with status $status, see $log" | tee -a "$work/results.txt" ;;
  esac
  warnings=$(sed -n '/^check_views: reading /,/^check_views: read /p' "$log" | grep -E 'WARNING|ERROR|Error' | head -1)
  if [ -n "$warnings" ]; then
    echo "FAIL session/$name: the views did not load cleanly: $warnings" | tee -a "$work/results.txt"
  fi
  if [[ $name == timing_* ]] && [ "$status" = 0 ]; then
    reader annotation "$log" "${name#timing_}" "$work/unloaded_${name#timing_}.txt"
  fi
done
if [ -s "$work/abstract.status" ] && [ "$(cat "$work/abstract.status")" = 0 ]; then
  reader abstract "$views/$top.lef" "$views/$top.v" "$work/database_pins.tsv"
fi

# Compare the timing models port by port
for tag in SS TT FF; do
  if [ -s "$work/ports_flat_$tag.txt" ] && [ -s "$work/ports_model_$tag.txt" ]; then
    reader ports "$work/ports_flat_$tag.txt" "$work/ports_model_$tag.txt" $tag $model_tolerance \
      signoff/forsythia_mfm.toml "$views/${top}_func.sdc" "$views/${top}_shift.sdc"
  else
    echo "FAIL lib/$tag/values: the port slacks of $tag are missing" | tee -a "$work/results.txt"
  fi
done

# Compare the models' clock-tree-path arcs with the flat clock insertion
# The model session holds the max library of the corner, whose clock arrival at the pin both libraries share.
for tag in SS TT FF; do
  if [ -s "$work/clock_tree_flat_$tag.txt" ] && [ -s "$work/clock_tree_model_$tag.txt" ]; then
    reader clock_tree "$views/${top}_$tag.lib" "$work/clock_tree_flat_$tag.txt" "$work/clock_tree_model_$tag.txt" \
      $tag $model_tolerance
    reader clock_tree "$views/${top}_${tag}_min.lib" "$work/clock_tree_flat_$tag.txt" "$work/clock_tree_model_$tag.txt" \
      ${tag}_min $model_tolerance
  else
    echo "FAIL lib/$tag/clock_tree: the clock arrivals of $tag are missing" | tee -a "$work/results.txt"
  fi
done

# Compare the worst slack with sign-off's
reader signoff "$signoff_output/report.json" "$work" $slack_tolerance constraints/forsythia_mfm.sdc

# Judge the whole
passed=$(grep -c '^PASS ' "$work/results.txt")
failed=$(grep -c '^FAIL ' "$work/results.txt")
if [ "$failed" -gt 0 ] || [ "$passed" -eq 0 ]; then
  fail "$failed of $((passed + failed)) checks failed: $(grep '^FAIL ' "$work/results.txt" | cut -d: -f1 | cut -c6- | head -8 | paste -sd, | sed 's/,/, /g')"
fi
echo "check_views: PASS, $passed checks, see $work/results.txt ($((SECONDS - started)) s)"
