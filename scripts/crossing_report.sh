#!/usr/bin/env bash
# Clock-crossing report of the hand-off views

# Run from the repository root: scripts/crossing_report.sh [VIEWS [SDC]]
# VIEWS is the folder that make views writes, and SDC the constraints to time with (the views' func SDC by
# default). Each corner runs in an OpenROAD session of its own, and each searches all paths between clk and
# s_axil_aclk in both directions, for setup and for hold, from the registers and SRAMs of the launching clock
# and from every startpoint, input ports included. The
# report passes when every search found paths and none has negative slack. It fails on a missing input, a
# session that stops or runs out of time, a missing result, and a direction without any path, because this
# block has crossings both ways (toggles and status from one domain to the other).
set -uo pipefail
views=${1:-build/views}
top=forsythia_mfm
sdc=${2:-$views/${top}_func.sdc}
work=${CROSSING_DIR:-build/checks/crossing}
time_limit=${CROSSING_TIME_LIMIT:-1800}
started=$SECONDS

fail() {
  echo "crossing_report: FAIL, $* ($((SECONDS - started)) s)"
  exit 1
}

for tool in openroad timeout awk; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in "$views/$top.v" "$views/$top.spef" "$sdc"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
echo "crossing_report: $views/$top.v and $views/$top.spef with $sdc, corners SS TT FF side by side"

for tag in SS TT FF; do
  (
    env THREADS=1 CROSSING_CORNER=$tag CROSSING_VIEWS="$views" CROSSING_WORK="$work" CROSSING_SDC="$sdc" \
      timeout "$time_limit" openroad -no_init -no_splash -exit scripts/crossing_report.tcl > "$work/$tag.log" 2>&1
    echo $? > "$work/$tag.status"
    grep "^crossing_report:" "$work/$tag.log" | tail -1
  ) &
done
wait

problems=()
for tag in SS TT FF; do
  status=$(cat "$work/$tag.status" 2>/dev/null || echo none)
  case $status in
    0) ;;
    124) problems+=("the $tag session ran past $time_limit s") ;;
    *) problems+=("the $tag session stopped with status $status, see $work/$tag.log") ;;
  esac
  if [ "$status" = 0 ]; then
    rows=$(awk -F'\t' 'NR > 1' "$work/crossing_$tag.tsv" 2>/dev/null | wc -l)
    [ "$rows" -eq 8 ] || problems+=("$work/crossing_$tag.tsv has $rows results, not 8")
  fi
done

# Table and judgement
results=$(cat "$work"/crossing_*.tsv 2>/dev/null | awk -F'\t' '$1 != "corner"')
printf '%-6s %-28s %-6s %-10s %10s %8s  %s\n' corner direction check scope slack_ps paths "worst path" \
  | tee "$work/results.txt"
while IFS=$'\t' read -r tag launch capture check scope slack count start end; do
  [ -n "$tag" ] || continue
  printf '%-6s %-28s %-6s %-10s %10s %8s  %s\n' "$tag" "$launch to $capture" "$check" "$scope" "$slack" "$count" \
    "$start to $end" | tee -a "$work/results.txt"
  if [ "$slack" = none ]; then
    problems+=("no $check path from $launch to $capture ($scope) at $tag")
  elif ! [[ $slack =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    problems+=("unreadable slack '$slack' at $tag")
  elif awk -v s="$slack" 'BEGIN { exit !(s < 0) }'; then
    problems+=("$check from $launch to $capture ($scope) at $tag: $slack ps")
  fi
done <<< "$results"

if (( ${#problems[@]} )); then
  message=$(printf '%s; ' "${problems[@]}")
  fail "${message%; }"
fi
echo "crossing_report: PASS, both directions at SS, TT and FF, see $work/results.txt ($((SECONDS - started)) s)"
