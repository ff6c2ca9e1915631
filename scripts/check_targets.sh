#!/usr/bin/env bash
# Cell and power targets

# Run from the repository root: scripts/check_targets.sh [DATABASE.odb [NETLIST.v [PARASITICS.spef]]]
# The netlist must be the one the database writes, so that the activity names its cell pins. The parasitics
# are those that signoff extracts from the same database at the corner of its power check (typical).
set -uo pipefail
design=${1:-build/flow/8_final.odb}
netlist=${2:-build/flow/final.v}
parasitics=${3:-build/signoff/forsythia_mfm/parasitics/TT.spef}
work=${TARGETS_DIR:-build/checks/targets}
time_limit=${TARGETS_TIME_LIMIT:-5400}
threads=${THREADS:-4}
started=$SECONDS

fail() {
  echo "check_targets: FAIL, $* ($((SECONDS - started)) s)"
  exit 1
}

step() {
  echo "check_targets: $* ($((SECONDS - started)) s)"
}

# Name the reason a step stopped
stopped() {
  [ "$1" -eq 124 ] && fail "$2 ran past $time_limit s"
  fail "$2 stopped with status $1, see $3"
}

# Take a figure that the bench printed
figure() {
  sed -n "s/^FIGURE $1 \([0-9][0-9]*\)\$/\1/p" "$2" | tail -1
}

# Check the tools and the inputs
for tool in openroad yosys verilator make g++ timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in "$design" "$netlist" "$parasitics" tb/forsythia_mfm_tb.sv tests/cases/workload/stimulus.hex; do
  [ -f "$file" ] || fail "$file is missing"
  [ -r "$file" ] || fail "$file cannot be read"
done

# Check that the parasitics were extracted from this database
# A SPEF left from an earlier build would be read without complaint wherever the net names still match.
spef_design=$(head -c 4096 "$parasitics" | sed -n 's/^\*DESIGN[[:space:]]*"\{0,1\}\([^"[:space:]]*\).*/\1/p' | head -1)
[ "$spef_design" = forsythia_mfm ] || fail "$parasitics is no SPEF of forsythia_mfm, its *DESIGN line names '$spef_design'"
[ "$parasitics" -nt "$design" ] || fail "$parasitics is older than $design, so it was not extracted from it"

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# Count the cells by threshold and measure the utilization
step "counting the cells of $design"
TARGETS_DESIGN=$design TARGETS_WORK=$work TARGETS_PHASE=cells timeout "$time_limit" \
  openroad -no_init -no_splash -exit scripts/check_targets.tcl > "$work/cells.log" 2>&1 \
  || stopped $? "the cell count" "$work/cells.log"
grep -E '^(check_targets|PASS|FAIL)' "$work/cells.log"
slvt=$(grep -E '^(PASS|FAIL) slvt_share:' "$work/cells.log")
utilization=$(grep -E '^check_targets: utilization ' "$work/cells.log")
[ -n "$slvt" ] && [ -n "$utilization" ] || fail "the cell count gave no SLVT share or utilization, see $work/cells.log"

# Read the parasitics ahead of the simulation
# A SPEF that fails here would otherwise be found only after the bench has been built and run.
step "reading the parasitics of $parasitics"
TARGETS_DESIGN=$design TARGETS_WORK=$work TARGETS_PHASE=parasitics TARGETS_SPEF=$parasitics timeout "$time_limit" \
  openroad -no_init -no_splash -exit scripts/check_targets.tcl > "$work/parasitics.log" 2>&1 \
  || stopped $? "the parasitics check" "$work/parasitics.log"
grep -E '^(check_targets|PASS|FAIL)' "$work/parasitics.log"
refused=$(grep -E '^FAIL idle_power_ratio:' "$work/parasitics.log")
if [ -n "$refused" ]; then
  [[ $slvt == PASS* ]] || fail "${slvt#FAIL } and ${refused#FAIL }"
  fail "${refused#FAIL }"
fi
grep -q '^check_targets: every loaded net annotated' "$work/parasitics.log" \
  || fail "the parasitics check gave no result, see $work/parasitics.log"

# Build the bench on the netlist
step "writing cell models"
SIM_MODELS=$work/models timeout "$time_limit" yosys -q -c scripts/sim_models.tcl > "$work/models.log" 2>&1 \
  || stopped $? "the cell models" "$work/models.log"
step "building the workload bench on $netlist with $threads jobs"
# Yosys names most cells _N_, and Verilator traces such names only with --trace-underscore. The code that
# runs once is compiled without optimization to shorten the build.
timeout "$time_limit" verilator --cc --exe --build -j "$threads" --timing --trace --trace-underscore --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module forsythia_mfm_tb --Mdir "$work/obj" -o bench -MAKEFLAGS OPT_SLOW=-O0 \
  tb/forsythia_mfm_tb.sv "$netlist" "$work/models/cells.v" "$work/models/clock_gates.v" \
  "$work/models/fakeram_256x64.v" scripts/check_targets.cpp > "$work/build.log" 2>&1 \
  || stopped $? "the bench build" "$work/build.log"

# Run the workload once to learn its windows
step "running the workload for its windows"
timeout "$time_limit" "$work/obj/bench" +test=workload > "$work/workload.log" 2>&1 \
  || stopped $? "the workload run" "$work/workload.log"
grep -q '^BENCH PASS' "$work/workload.log" || fail "the workload run did not pass on the netlist, see $work/workload.log"
for name in load_start_ns load_end_ns idle_start_ns idle_end_ns; do
  value=$(figure $name "$work/workload.log")
  [ -n "$value" ] || fail "the workload run printed no FIGURE $name"
  declare "$name=$value"
done
step "load window $load_start_ns to $load_end_ns ns, idle window $idle_start_ns to $idle_end_ns ns"

# Run it again and record the activity of each window
step "recording the activity"
timeout "$time_limit" "$work/obj/bench" +test=workload +activity_dir="$work" \
  +window_load="$load_start_ns,$load_end_ns" +window_idle="$idle_start_ns,$idle_end_ns" > "$work/activity.log" 2>&1 \
  || stopped $? "the activity run" "$work/activity.log"
grep '^check_targets:' "$work/activity.log"
grep -q '^BENCH PASS' "$work/activity.log" || fail "the activity run did not pass, see $work/activity.log"
for name in load_start_ns load_end_ns idle_start_ns idle_end_ns; do
  [ "$(figure $name "$work/activity.log")" = "${!name}" ] || fail "FIGURE $name moved between the two runs"
done
ls -l "$work/load.vcd" "$work/idle.vcd" | awk '{printf "check_targets: %s, %.0f MB\n", $NF, $5 / 1e6}'

# Report the power of each window
step "reporting power with the parasitics of $parasitics"
TARGETS_DESIGN=$design TARGETS_WORK=$work TARGETS_PHASE=power TARGETS_SPEF=$parasitics timeout "$time_limit" \
  openroad -no_init -no_splash -exit scripts/check_targets.tcl > "$work/power.log" 2>&1 \
  || stopped $? "the power report" "$work/power.log"
grep -E '^(check_targets|PASS|FAIL)' "$work/power.log"
[ -f "$work/power_groups.txt" ] && sed 's/^/check_targets:   /' "$work/power_groups.txt"
ratio=$(grep -E '^(PASS|FAIL) idle_power_ratio:' "$work/power.log")
[ -n "$ratio" ] || fail "the power report gave no ratio, see $work/power.log"

# Judge both targets
failures=()
[[ $slvt == PASS* ]] || failures+=("${slvt#FAIL }")
[[ $ratio == PASS* ]] || failures+=("${ratio#FAIL }")
if [ ${#failures[@]} -gt 0 ]; then
  fail "$(printf '%s and ' "${failures[@]}" | sed 's/ and $//')"
fi
slvt_share=$(sed -n 's/.*SLVT (\([0-9.]*%\).*/\1/p' <<< "$slvt")
utilization=${utilization%%,*}
echo "check_targets: PASS, SLVT $slvt_share of cells, ${utilization#check_targets: },\
 ${ratio#PASS idle_power_ratio: } ($((SECONDS - started)) s)"
