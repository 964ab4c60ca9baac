#!/bin/bash
out=$1
top=$2
netlists=$3
spefs=$4
boundary=$5
declare -A sdc=([func]=$6 [shift]=$7)
threads=${FLAT_THREADS:-2}
limit=${FLAT_TIMEOUT:-3600}
kit=$FLOW_HOME/platforms/ihp-sg13g2/lib
status=0

fail() {
  echo "FAIL flat-timing $1: $2"
  status=1
}

# INPUTS
missing=0
for file in $netlists ${sdc[func]} ${sdc[shift]}; do
  [ -f "$file" ] || { fail input "$file is missing"; missing=1; }
done
set -- $spefs
while [ $# -gt 0 ]; do
  [ -f "$2" ] || { fail input "$2 (for ${1/#-/the top}) is missing"; missing=1; }
  shift 2
done
command -v sta > /dev/null || { fail input "sta is not installed"; missing=1; }
[ -d "$kit" ] || { fail input "$kit is missing"; missing=1; }
[ $missing -eq 0 ] || exit 1

# LIBERTY
source "$(dirname "$0")/flat_liberty.sh"
for corner in slow fast; do
  libs=$(flat_liberty $corner "$out/lib") || { fail "$corner liberty" "$libs"; exit 1; }
  declare "libs_$corner=$libs"
done

# SESSIONS
# One sta session a corner and mode, since the SDC's mean clock arrival is
# taken at one corner.
spef_list=$(echo "$spefs" | sed -e 's/\(^\| \)- /\1{} /g')
for corner in slow fast; do
  for mode in func shift; do
    label=${corner}_$mode
    libs_name=libs_$corner
    log=$out/$label.log
    FLAT_LABEL=$label FLAT_REPORT=$out/$label.rpt FLAT_LIBS="${!libs_name}" FLAT_NETLISTS="$netlists" \
      FLAT_TOP=$top FLAT_SPEFS="$spef_list" FLAT_SDC=${sdc[$mode]} FLAT_BOUNDARY="$boundary" \
      timeout $limit sta -no_init -no_splash -threads $threads -exit "$(dirname "$0")/flat_timing.tcl" > "$log" 2>&1
    code=$?
    grep -E '^(PASS|FAIL) ' "$log"
    grep -q '^FAIL ' "$log" && status=1
    if [ $code -ne 0 ] || ! grep -q "^FLAT DONE $label" "$log"; then
      fail "$label session" "sta exited with $code before the end (124 is the time-out), see $log"
      grep -E '^Error|^\[ERROR' "$log" | head -3
    fi
  done
done
exit $status
