#!/usr/bin/env bash
# Clock tree report

# Run from the repository root: scripts/clock_report.sh DATABASE.odb [SPEF_FOLDER]
# SPEF_FOLDER holds SS.spef, TT.spef and FF.spef as signoff writes them. Without it each corner estimates
# its parasitics from the global routes, or from placement when the database has none.
set -uo pipefail
started=$SECONDS
build=${BUILD_DIR:-build/flow}
work=$build/clock_report
report=$build/reports/clock_report.txt
time_limit=${CLOCK_REPORT_TIME_LIMIT:-900}
threads=${THREADS:-3}
tags=(SS TT FF)
declare -A corner_of=([SS]=slow [TT]=typical [FF]=fast)

# Limits on clk at SS, in ps
skew_limit=40
insertion_limit=350

fail() {
  echo "clock_report: FAIL ($*)"
  if [ -d "${report%/*}" ]; then
    echo "clock_report: FAIL ($*)" >> "$report"
  fi
  exit 1
}

step() {
  echo "clock_report: $* ($((SECONDS - started)) s)"
}

# Read the arguments
[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: $0 DATABASE.odb [SPEF_FOLDER]"
design=$1
spef_folder=${2:-}

# Check the tools and the inputs
mkdir -p "$work" "${report%/*}" || fail "cannot make $work"
rm -f "$report" "$work"/*
for tool in openroad timeout sha256sum awk; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in "$design" flow/settings.tcl constraints/forsythia_mfm.sdc scripts/clock_report.tcl; do
  [ -f "$file" ] || fail "$file is missing"
done
if [ -n "$spef_folder" ]; then
  [ -d "$spef_folder" ] || fail "SPEF folder $spef_folder is missing"
  for tag in "${tags[@]}"; do
    [ -s "$spef_folder/$tag.spef" ] || fail "$spef_folder/$tag.spef is missing or empty"
    [ "$spef_folder/$tag.spef" -nt "$design" ] || fail "$spef_folder/$tag.spef is older than $design"
  done
fi

# Run the corners side by side
# Each session holds one corner, so the thread budget is shared out between them.
session_threads=$((threads / ${#tags[@]}))
[ $session_threads -ge 1 ] || session_threads=1
step "$design, corners ${tags[*]} side by side, each with THREADS=$session_threads and $time_limit s"
declare -A tag_of
running=()
for tag in "${tags[@]}"; do
  spef=
  [ -n "$spef_folder" ] && spef=$spef_folder/$tag.spef
  BUILD_DIR=$build THREADS=$session_threads CLOCK_CORNER=${corner_of[$tag]} CLOCK_DATABASE=$design CLOCK_SPEF=$spef \
    CLOCK_RECORDS=$work/$tag.tsv CLOCK_SECTION=$work/$tag.txt timeout "$time_limit" \
    openroad -no_init -no_splash -exit scripts/clock_report.tcl > "$work/$tag.log" 2>&1 &
  tag_of[$!]=$tag
  running+=($!)
done

# Show each session's progress while waiting for it
declare -A status shown
for tag in "${tags[@]}"; do
  shown[$tag]=0
done
while [ ${#running[@]} -gt 0 ]; do
  sleep 2
  still=()
  for pid in "${running[@]}"; do
    tag=${tag_of[$pid]}
    new=$(grep '^clock_report:' "$work/$tag.log" | tail -n +$((shown[$tag] + 1)))
    if [ -n "$new" ]; then
      echo "$new"
      shown[$tag]=$((shown[$tag] + $(wc -l <<< "$new")))
    fi
    if kill -0 "$pid" 2> /dev/null; then
      still+=("$pid")
    else
      wait "$pid"
      status[$tag]=$?
      step "$tag session ended with status ${status[$tag]}"
    fi
  done
  running=("${still[@]}")
done

# Check each session and read its records
# Every line of the records must parse, and every clock needs its summary rows, or the corner fails.
failures=()
summaries=()
declare -A seconds parasitics_of design_line
for tag in "${tags[@]}"; do
  code=${status[$tag]}
  if [ "$code" -eq 124 ]; then
    failures+=("$tag, ran past $time_limit s")
    continue
  elif [ "$code" -ne 0 ]; then
    cause=$(grep -m1 '^\[ERROR' "$work/$tag.log")
    [ -n "$cause" ] || cause=$(grep '^Error' "$work/$tag.log" | tail -1 | sed -E 's/^Error: [^ ]+, [0-9]+ //')
    failures+=("$tag, openroad stopped with status $code${cause:+, $cause}")
    continue
  fi
  [ -f "$work/$tag.tsv" ] && [ -f "$work/$tag.txt" ] || { failures+=("$tag, wrote no records"); continue; }
  parsed=$(awk -F'\t' -v tag="$tag" '
    function number(x) { return x ~ /^[-+]?[0-9]+(\.[0-9]+)?$/ }
    function figures(first, last,    i) {
      if ($first == "0") {
        for (i = first + 1; i <= last; i++) if ($i != "-") return 0
        return 1
      }
      if ($first !~ /^[0-9]+$/) return 0
      for (i = first + 1; i <= last; i++) if (!number($i)) return 0
      return 1
    }
    $2 != tag { printf "problem line %d of %s names another corner\n", NR, FILENAME; exit 1 }
    $1 == "corner" && NF == 5 { corner = $5; next }
    $1 == "design" && NF == 4 && $3 ~ /^[0-9]+$/ && $4 ~ /^[0-9]+$/ { design = $3 " " $4; next }
    $1 == "tree" && NF == 5 && $4 ~ /^[0-9]+$/ && $5 ~ /^[0-9]+$/ { tree[$3] = $4 " " $5; next }
    $1 == "sinks" && NF == 11 && $4 ~ /^(all|register|sram|gate|lent|balanced)$/ && figures(5, 11) {
      row[$3, $4] = $5; for (i = 6; i <= 11; i++) row[$3, $4] = row[$3, $4] " " $i; next
    }
    $1 == "extreme" && NF == 8 && $4 ~ /^(earliest|latest)$/ && $5 ~ /^[1-5]$/ && number($6) { extremes[$3]++; next }
    $1 == "branch" && NF == 11 && $5 ~ /^[0-9]+$/ && ($6 == "-" || number($6)) && figures(7, 10) { branches[$3]++; next }
    $1 == "problem" && NF == 3 { print "problem " $3; next }
    $1 == "end" && NF == 3 && $3 ~ /^[0-9]+$/ { seconds = $3; next }
    { printf "problem unparsed line %d of %s\n", NR, FILENAME; exit 1 }
    END {
      if (corner == "") print "problem no corner line"
      if (design == "") print "problem no design line"
      if (seconds == "") print "problem no end line, so the session stopped early"
      split("clk s_axil_aclk", wanted, " ")
      for (k = 1; k <= 2; k++) {
        c = wanted[k]
        if (!((c, "all") in row) || !((c, "register") in row) || !((c, "sram") in row) || !((c, "gate") in row) \
            || !(c in tree)) {
          print "problem " c " lacks a summary row"; continue
        }
        split(row[c, "all"], all, " ")
        if (all[1] == 0) { print "problem clock " c " has no timed sinks"; continue }
        if (extremes[c] < 2 * (all[1] < 5 ? all[1] : 5)) print "problem " c " lacks its earliest and latest sinks"
        if (branches[c] < 1) print "problem " c " has no branch rows"
        split(row[c, "sram"], sram, " ")
        print "summary " c " " row[c, "all"] " " sram[1] " " tree[c]
      }
      print "parasitics " corner
      print "design " design
      print "seconds " seconds
    }' "$work/$tag.tsv")
  while read -r kind rest; do
    case $kind in
      problem) failures+=("$tag, $rest") ;;
      summary) summaries+=("$tag $rest") ;;
      parasitics) parasitics_of[$tag]=$rest ;;
      design) design_line[$tag]=$rest ;;
      seconds) seconds[$tag]=$rest ;;
      *) failures+=("$tag, unparsed check output: $kind $rest") ;;
    esac
  done <<< "$parsed"
done

# Judge clk at SS
# A figure that is missing or not a number fails, as does one over its limit.
judge() {
  local name=$1 value=$2 limit=$3 verdict=FAIL
  if ! [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    failures+=("$name not measured")
  elif awk -v a="$value" -v b="$limit" 'BEGIN { exit !(a <= b) }'; then
    verdict=PASS
  else
    failures+=("$name $value ps over $limit ps")
  fi
  checks+=("$(printf '%-32s %9s %9s  %s' "$name" "${value:--}" "$limit" "$verdict")")
}
ss_skew=
ss_insertion=
for line in "${summaries[@]}"; do
  read -r tag clock count earliest low mean high latest skew srams buffers gates <<< "$line"
  if [ "$tag" = SS ] && [ "$clock" = clk ]; then
    ss_skew=$skew
    ss_insertion=$latest
  fi
done
checks=()
judge "clk skew at SS" "$ss_skew" "$skew_limit"
judge "clk insertion at SS (latest)" "$ss_insertion" "$insertion_limit"

# Write the report
table_format="%-12s %-6s %6s %5s %9s %7s %7s %7s %7s %7s %8s %6s"
{
  echo "Clock tree report, generated by scripts/clock_report.sh with scripts/clock_report.tcl"
  echo "Database $design ($(date -u -r "$design" '+%Y-%m-%d %H:%M UTC'), sha256 $(sha256sum "$design" | cut -c1-16))"
  echo "Checkout $(git rev-parse --short HEAD 2>/dev/null || echo unknown)$(git diff --quiet HEAD -- scripts/clock_report.tcl \
    constraints flow/settings.tcl 2>/dev/null || echo ', with uncommitted changes')"
  for tag in "${tags[@]}"; do
    echo "$tag parasitics ${parasitics_of[$tag]:-unknown}, session ${seconds[$tag]:--} s"
  done
  read -r instances hold_buffers <<< "${design_line[SS]:-- -}"
  echo "Instances $instances, of which $hold_buffers hold buffers (named hold*)"
  echo
  echo "Late rising-edge arrival from the clock port over every sink (register and SRAM clock pins, not clock-gate"
  echo "inputs), with the constraints' 5% late derate, in ps. Skew is the latest arrival minus the earliest."
  echo
  printf "$table_format\n" clock corner sinks SRAMs earliest 5% mean 95% latest skew buffers gates
  for clock in clk s_axil_aclk; do
    for tag in "${tags[@]}"; do
      found=
      for line in "${summaries[@]}"; do
        read -r row_tag row_clock count earliest low mean high latest skew srams buffers gates <<< "$line"
        if [ "$row_tag" = "$tag" ] && [ "$row_clock" = "$clock" ]; then
          printf "$table_format\n" "$clock" "$tag" "$count" "$srams" "$earliest" "$low" "$mean" "$high" "$latest" \
            "$skew" "$buffers" "$gates"
          found=1
        fi
      done
      [ -n "$found" ] || printf "$table_format\n" "$clock" "$tag" - - - - - - - - - -
    done
  done
  echo
  printf '%-32s %9s %9s  %s\n' check ps limit verdict
  printf '%s\n' "${checks[@]}"
  echo
  echo "Arrivals by kind of pin, the earliest and latest sinks, and the arrivals under each clock gate are in"
  echo "$work/SS.txt, TT.txt and FF.txt."
} > "$report"

# Show the figures
for line in "${summaries[@]}"; do
  read -r tag clock count earliest low mean high latest skew srams buffers gates <<< "$line"
  step "$tag $clock, $count sinks ($srams SRAM), insertion $earliest / $mean / $latest ps (min / mean / max),\
 5% to 95% $low to $high ps, skew $skew ps, $buffers buffers, $gates clock gates"
done
for check in "${checks[@]}"; do
  echo "clock_report: $check"
done

# Give the verdict
# A problem that every corner found is named once, with its corners.
if [ ${#failures[@]} -gt 0 ]; then
  reasons=$(printf '%s\n' "${failures[@]}" | awk '
    /^(SS|TT|FF), / {
      text = substr($0, 5)
      if (!(text in corners)) order[++n] = text
      corners[text] = corners[text] " " substr($0, 1, 2)
      next
    }
    { order[++n] = $0; corners[$0] = "" }
    END {
      for (i = 1; i <= n; i++) {
        text = order[i]
        printf "%s%s%s", (i > 1 ? "; " : ""), (corners[text] == "" ? "" : substr(corners[text], 2) ", "), text
      }
    }')
  fail "$reasons"
fi
step "report in $report"
echo "clock_report: PASS" >> "$report"
echo "clock_report: PASS"
