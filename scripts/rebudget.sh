#!/bin/bash
trial=0
if [ "$1" = --trial ]; then
  trial=1
  shift
fi
out=$1
top_netlist=$2
top_spef=$3
group_netlist=$4
group_spef=$5
instances=$6
scripts=$(dirname "$0")
constraints=$(realpath --relative-to=. "$scripts/../constraints")
threads=${FLAT_THREADS:-2}
limit=${FLAT_TIMEOUT:-3600}
status=0

fail() {
  echo "FAIL rebudget $1: $2"
  status=1
}

# INPUTS
[ $# -eq 6 ] || { fail input "usage: rebudget.sh [--trial] OUT TOP_NETLIST TOP_SPEF GROUP_NETLIST GROUP_SPEF INSTANCES"; exit 1; }
[ -n "$instances" ] || fail input "no instances of the partition named"
for file in "$top_netlist" "$group_netlist" "$group_spef" "$constraints/sde_top.func.sdc" \
    "$constraints/sde_group.func.sdc" "$constraints/sde_group.sdc"; do
  [ -f "$file" ] || fail input "$file is missing"
done
if [ $trial -eq 1 ]; then
  echo "TRIAL rebudget: the top's SPEF is not read, so the top's wires count as ideal"
  top_spefs=""
elif [ -f "$top_spef" ]; then
  top_spefs="{} $top_spef"
else
  fail input "the top's SPEF $top_spef is missing (--trial runs without it)"
fi
command -v sta > /dev/null || fail input "sta is not installed"
command -v python3 > /dev/null || fail input "python3 is not installed"
[ $status -eq 0 ] || exit 1
mkdir -p "$out"

# LIBERTY
source "$scripts/flat_liberty.sh"
for corner in slow fast; do
  libs=$(flat_liberty $corner "$out/lib") || { fail "$corner liberty" "$libs"; exit 1; }
  declare "libs_$corner=$libs"
done

# SESSIONS
# The flat design and the partition alone, each at both corners, in mode
# func. A session that fails leaves no table behind.
group_spefs=""
for instance in $instances; do
  group_spefs="$group_spefs $instance $group_spef"
done
declare -A top=([flat]=sde_top [partition]=sde_group)
declare -A netlists=([flat]="$top_netlist $group_netlist" [partition]=$group_netlist)
declare -A spefs=([flat]="$top_spefs$group_spefs" [partition]="{} $group_spef")
declare -A sdc=([flat]=$constraints/sde_top.func.sdc [partition]=$constraints/sde_group.func.sdc)
declare -A boundary=([flat]=$instances [partition]="")
for corner in slow fast; do
  for level in flat partition; do
    label=${level}_$corner
    libs_name=libs_$corner
    log=$out/$label.log
    rm -f "$out/$label.tsv"
    FLAT_LABEL=$label FLAT_PORT_SLACK=$out/$label.tsv FLAT_LIBS="${!libs_name}" FLAT_NETLISTS="${netlists[$level]}" \
      FLAT_TOP=${top[$level]} FLAT_SPEFS="${spefs[$level]}" FLAT_SDC=${sdc[$level]} FLAT_BOUNDARY="${boundary[$level]}" \
      FLAT_TRIAL=$trial timeout $limit sta -no_init -no_splash -threads $threads -exit "$scripts/port_slack.tcl" > "$log" 2>&1
    code=$?
    grep -E '^(FAIL|INFO) ' "$log"
    if [ $code -ne 0 ] || ! grep -q "^PORT SLACK DONE $label\$" "$log" || [ ! -f "$out/$label.tsv" ]; then
      fail "$label session" "sta exited with $code before the end (124 is the time-out), see $log"
      grep -E '^Error|^\[ERROR' "$log" | head -3
    fi
  done
done
[ $status -eq 0 ] || exit 1

# TABLE
rm -f "$out/rebudget.rst"
python3 "$scripts/rebudget.py" --budgets "$constraints/sde_group.sdc" \
  --flat-slow "$out/flat_slow.tsv" --flat-fast "$out/flat_fast.tsv" \
  --partition-slow "$out/partition_slow.tsv" --partition-fast "$out/partition_fast.tsv" \
  --rst "$out/rebudget.rst"
