#!/bin/bash
out=$1
top=$2
netlists=$3
parasitics=$4
boundary=$5
declare -A sdc=([func]=$6 [shift]=$7)
threads=${FLAT_THREADS:-2}
limit=${FLAT_TIMEOUT:-3600}
kit=$FLOW_HOME/platforms/ihp-sg13g2/lib
scripts=$(dirname "$0")
corners="slow fast"
modes="func shift"
status=0

fail() {
  echo "FAIL flat-timing $1: $2"
  status=1
}

# INPUTS
# Sign-off names each corner, and the SPEF it extracts for it, after the
# corner's stdcell view. Its slow_1p08V_125C.spef is the maximum RC and
# fast_1p32V_m40C.spef the minimum.
source "$scripts/flat_liberty.sh"
for file in $netlists ${sdc[func]} ${sdc[shift]}; do
  [ -f "$file" ] || fail input "$file is missing"
done
set -- $parasitics
[ $# -gt 0 ] && [ $(($# % 2)) -eq 0 ] || fail input "'$parasitics' does not pair each instance with a folder of SPEFs"
for corner in $corners; do
  set -- $parasitics
  spefs=""
  while [ $# -gt 1 ]; do
    path=$1
    spef=$2/${flat_stdcell[$corner]}.spef
    [ -f "$spef" ] || fail input "$spef (for ${path/#-/the top}) is missing"
    [ "$path" = - ] && path="{}"
    spefs="$spefs $path $spef"
    shift 2
  done
  declare "spefs_$corner=$spefs"
done
command -v sta > /dev/null || fail input "sta is not installed"
[ -d "$kit" ] || fail input "$kit is missing"
[ $status -eq 0 ] || exit 1

# LIBERTY
for corner in $corners; do
  libs=$(flat_liberty $corner "$out/lib") || fail "$corner liberty" "$libs"
  declare "libs_$corner=$libs"
done
[ $status -eq 0 ] || exit 1

# SESSIONS
# One sta session a corner and mode, since the SDC's mean clock arrival is
# taken at one corner.
for corner in $corners; do
  for mode in $modes; do
    label=${corner}_$mode
    libs_name=libs_$corner
    spefs_name=spefs_$corner
    log=$out/$label.log
    rm -f "$out/$label".rpt*
    FLAT_LABEL=$label FLAT_REPORT=$out/$label.rpt FLAT_LIBS="${!libs_name}" FLAT_NETLISTS="$netlists" \
      FLAT_TOP=$top FLAT_SPEFS="${!spefs_name}" FLAT_SDC=${sdc[$mode]} FLAT_BOUNDARY="$boundary" \
      timeout $limit sta -no_init -no_splash -threads $threads -exit "$scripts/flat_timing.tcl" > "$log" 2>&1
    code=$?
    grep -E '^(PASS|FAIL) ' "$log"
    grep -q '^FAIL ' "$log" && status=1
    if [ $code -ne 0 ] || ! grep -q "^FLAT DONE $label" "$log"; then
      fail "$label session" "sta exited with $code before the end (124 is the time-out), see $log"
      grep -E '^Error|^\[ERROR' "$log" | head -3
    fi
  done
done

# REPORTS
# Every line of each session's report is read back. A line that cannot be
# parsed, a section or a port group context left out, a group neither timed
# nor held and a negative slack all fail. The slacks of every port group in
# every context go to port_groups.tsv.
rm -f "$out/port_groups.tsv"
reports=""
for corner in $corners; do
  for mode in $modes; do
    report=$out/${corner}_$mode.rpt
    if [ -f "$report" ]; then
      reports="$reports $report"
    else
      fail "${corner}_$mode report" "$report is missing"
    fi
  done
done
[ -n "$reports" ] || exit 1
awk -F '\t' -v groups="write credit sequencer config_in config_out status channel scan_in scan_out control test" \
  -v contexts="${boundary:-ports}" -v table="$out/port_groups.tsv" '
function verdict(ok, item, detail) {
  printf "%s flat-timing %s: %s\n", ok ? "PASS" : "FAIL", item, detail
  if (!ok) failed = 1
}
function is_time(text) {
  return text ~ /^-?[0-9]+\.[0-9][0-9][0-9]$/
}
function is_count(text) {
  return text ~ /^[0-9]+$/
}
function label_of(file) {
  sub(/.*\//, "", file)
  sub(/\.rpt$/, "", file)
  return file
}
BEGIN {
  for (file = 1; file < ARGC; file++) labels[++sessions] = label_of(ARGV[file])
}
FNR == 1 {
  label = label_of(FILENAME)
}
$1 == "label" && NF == 2 && $2 == label {
  seen[label, "label"] = 1
  next
}
$1 == "parasitics" && NF == 5 && is_count($2) && is_count($3) && is_count($4) {
  seen[label, "parasitics"] = 1
  verdict($2 + 0 == 0 && $4 + 0 == 0, label " parasitics", sprintf("%d drivers with loads and no wire%s, %d without loads or wire, %d partially annotated", \
    $2, $2 ? " (" $5 ")" : "", $3, $4))
  next
}
$1 == "clock" && NF == 7 && is_time($4) && is_time($5) && is_count($6) && is_count($7) {
  seen[label, "clock"] = 1
  verdict($4 !~ /^-/ && $6 == 0, label " " $2 " " $3, sprintf("WNS %s ns, TNS %s ns, %d of %d endpoints failing", $4, $5, $6, $7))
  next
}
$1 == "port" && NF == 9 && ($5 == "setup" || $5 == "hold") && (is_time($7) || ($6 == "-" && ($7 == "held" || $7 == "untimed"))) {
  key = label SUBSEP $2 SUBSEP $5
  if (seen[key, $4]) {
    verdict(0, label " report", sprintf("%s line %d repeats %s at %s (%s)", FILENAME, FNR, $2, $4, $5))
  }
  seen[key, $4] = 1
  slack[key, $4] = $7
  direction[$2] = $3
  if ($7 == "untimed") {
    untimed[key] = untimed[key] " " $4
  } else if ($7 != "held" && (!(key in worst) || $7 + 0 < worst[key] + 0)) {
    worst[key] = $7
    where[key] = $4 ", " $6
  }
  next
}
$1 == "done" && NF == 2 && $2 == label {
  seen[label, "done"] = 1
  next
}
{
  verdict(0, label " report", sprintf("%s line %d cannot be parsed: %s", FILENAME, FNR, $0))
}
END {
  split(groups, group, " ")
  split(contexts, context, " ")
  split("label parasitics clock done", section, " ")
  split("setup hold", checks, " ")
  for (s = 1; s <= sessions; s++) {
    label = labels[s]
    for (n = 1; n in section; n++) {
      if (!seen[label, section[n]]) verdict(0, label " report", "no " section[n] " line")
    }
    for (g = 1; g in group; g++) {
      for (k = 1; k in checks; k++) {
        check = checks[k]
        key = label SUBSEP group[g] SUBSEP check
        complete = 1
        for (c = 1; c in context; c++) {
          if (!seen[key, context[c]]) {
            verdict(0, label " report", sprintf("no %s line for %s at %s", check, group[g], context[c]))
            complete = 0
          }
        }
        if (!complete) continue
        item = label " " group[g] " " check
        if (key in untimed) {
          verdict(0, item, "no timed path and not held at" untimed[key])
        } else if (key in worst) {
          verdict(worst[key] !~ /^-/, item, sprintf("worst slack %s ns at %s", worst[key], where[key]))
        } else {
          verdict(1, item, "held by case analysis in every context")
        }
      }
    }
  }

  printf "group\tdirection\tcontext\tcheck" > table
  for (s = 1; s <= sessions; s++) printf "\t%s", labels[s] > table
  printf "\n" > table
  for (g = 1; g in group; g++) {
    for (c = 1; c in context; c++) {
      for (k = 1; k in checks; k++) {
        check = checks[k]
        printf "%s\t%s\t%s\t%s", group[g], direction[group[g]], context[c], check > table
        for (s = 1; s <= sessions; s++) {
          key = labels[s] SUBSEP group[g] SUBSEP check SUBSEP context[c]
          printf "\t%s", (key in slack ? slack[key] : "-") > table
        }
        printf "\n" > table
      }
    }
  }
  exit failed
}' $reports || status=1
exit $status
