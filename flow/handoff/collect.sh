#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$HANDOFF_DIR
work=$HANDOFF_WORK
stage=$work/views
sources=$work/sources.tsv

# CORNERS
# The kit's SRAM Liberty has its fast corner at -55 C, where the standard
# cells and sign-off's extraction have -40 C.
declare -A extraction=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A stdcell=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A sram=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)
corners="slow typ fast"

fail() {
  echo "handoff: FAIL: $*"
  exit 1
}

# The last commit of the named files, or HEAD, each marked when the work
# tree differs from it.
commit_of() {
  local commit
  commit=$(git -C "$root" log -1 --format=%h -- "$@")
  [ -z "$(git -C "$root" status --porcelain -- "$@")" ] || commit="${commit:-none}+uncommitted"
  echo "$commit"
}
head_of() {
  local commit
  commit=$(git -C "$root" rev-parse --short HEAD)
  [ -z "$(git -C "$root" status --porcelain -- "$@")" ] || commit="$commit+uncommitted"
  echo "$commit"
}

# INPUTS
# Every source is looked for before anything is written, and each one
# missing is named.
missing=0
need() {
  [ -s "$2" ] || { echo "handoff: missing $1: $2"; missing=$((missing + 1)); }
}
need_dir() {
  [ -d "$2" ] || { echo "handoff: missing $1 folder: $2"; missing=$((missing + 1)); return 1; }
}
need "sde_group GDS" "$HANDOFF_GROUP_RESULTS/6_final.gds"
need "sde_group netlist" "$HANDOFF_GROUP_RESULTS/6_final.v"
need "sde_group abstract LEF" "$HANDOFF_GROUP_VIEWS/sde_group.lef"
for corner in $corners; do
  need "sde_group Liberty ($corner)" "$HANDOFF_GROUP_VIEWS/sde_group_$corner.lib"
done
if need_dir "sde_group SPEF" "$HANDOFF_GROUP_SPEF_DIR"; then
  for corner in $corners; do
    need "sde_group SPEF (${extraction[$corner]})" "$HANDOFF_GROUP_SPEF_DIR/${extraction[$corner]}.spef"
  done
fi
need "sde_group sign-off report" "$HANDOFF_GROUP_SIGNOFF/report.json"
need "sde_top GDS" "$HANDOFF_TOP_RESULTS/6_final.gds"
need "sde_top netlist" "$HANDOFF_TOP_RESULTS/6_final.v"
need "sde_top database" "$HANDOFF_TOP_RESULTS/6_final.odb"
if need_dir "sde_top SPEF" "$HANDOFF_TOP_SPEF_DIR"; then
  for corner in $corners; do
    need "sde_top SPEF (${extraction[$corner]})" "$HANDOFF_TOP_SPEF_DIR/${extraction[$corner]}.spef"
  done
fi
need "sde_top sign-off report" "$HANDOFF_TOP_SIGNOFF/report.json"
for corner in $corners; do
  need "stdcell Liberty ($corner)" "$HANDOFF_PLATFORM/lib/sg13g2_stdcell_${stdcell[$corner]}.lib"
  need "header SRAM Liberty ($corner)" "$HANDOFF_SRAM_VIEWS/RM_IHPSG13_1P_256x64_c2_bm_bist_${sram[$corner]}.lib"
done
for level in sde_group sde_top; do
  for mode in "" .func .shift; do
    need "$level SDC" "$HANDOFF_CONSTRAINTS/$level$mode.sdc"
  done
done
if need_dir "flat timing" "$HANDOFF_FLAT_DIR"; then
  for label in $HANDOFF_FLAT_REPORTS; do
    need "flat timing report ($label)" "$HANDOFF_FLAT_DIR/$label.rpt"
    need "flat timing paths ($label)" "$HANDOFF_FLAT_DIR/$label.rpt.paths"
  done
fi
command -v openroad > /dev/null || { echo "handoff: missing openroad"; missing=$((missing + 1)); }
[ $missing -eq 0 ] || fail "nothing written, $missing missing above"

# SIGN-OFF
# Each layout and view must be the file that its level's sign-off run read.
# A source folder overwritten by a later run stops the hand-off here, before
# its views are named after the earlier run.
python3 "$here/manifest.py" check "$HANDOFF_GROUP_SIGNOFF/report.json" \
  "build/flow/group/results/ihp-sg13g2/sde_group/eco/6_final.gds=$HANDOFF_GROUP_RESULTS/6_final.gds" \
  "constraints/sde_group.func.sdc=$HANDOFF_CONSTRAINTS/sde_group.func.sdc" \
  "constraints/sde_group.shift.sdc=$HANDOFF_CONSTRAINTS/sde_group.shift.sdc" \
  || fail "sde_group sources differ from its sign-off run"
python3 "$here/manifest.py" check "$HANDOFF_TOP_SIGNOFF/report.json" \
  "build/flowtop/work/results/ihp-sg13g2/sde_top/eco2/6_final.gds=$HANDOFF_TOP_RESULTS/6_final.gds" \
  "build/flowtop/work/results/ihp-sg13g2/sde_top/eco2/6_final.odb=$HANDOFF_TOP_RESULTS/6_final.odb" \
  "build/flowtop/views/sde_group.lef=$HANDOFF_GROUP_VIEWS/sde_group.lef" \
  "build/flowtop/views/sde_group_slow.lib=$HANDOFF_GROUP_VIEWS/sde_group_slow.lib" \
  "build/flowtop/views/sde_group_typ.lib=$HANDOFF_GROUP_VIEWS/sde_group_typ.lib" \
  "build/flowtop/views/sde_group_fast.lib=$HANDOFF_GROUP_VIEWS/sde_group_fast.lib" \
  "constraints/sde_top.func.sdc=$HANDOFF_CONSTRAINTS/sde_top.func.sdc" \
  "constraints/sde_top.shift.sdc=$HANDOFF_CONSTRAINTS/sde_top.shift.sdc" \
  || fail "sde_top sources differ from its sign-off run"

# The flat reports carry no record of their netlists. A report older than
# either netlist times an earlier layout.
for label in $HANDOFF_FLAT_REPORTS; do
  for netlist in "$HANDOFF_TOP_RESULTS/6_final.v" "$HANDOFF_GROUP_RESULTS/6_final.v"; do
    [ "$HANDOFF_FLAT_DIR/$label.rpt" -nt "$netlist" ] || \
      fail "flat timing report $HANDOFF_FLAT_DIR/$label.rpt is older than $netlist; run make own-flat-timing on these layouts"
  done
done

rm -rf "$work"
mkdir -p "$stage/sde_group" "$stage/sde_top" "$stage/flat"
: > "$sources"

# take VIEW SOURCE FILE RUN COMMIT
take() {
  cp "$2" "$stage/$3" || fail "$1 not copied from $2"
  printf '%s\t%s\t%s\t%s\t%s\n' "$3" "$1" "$2" "$4" "$5" >> "$sources"
}

# PARTITION
group_run=$HANDOFF_GROUP_RUN
group_commit=$HANDOFF_GROUP_COMMIT
take GDS "$HANDOFF_GROUP_RESULTS/6_final.gds" sde_group/sde_group.gds "$group_run" "$group_commit"
take netlist "$HANDOFF_GROUP_RESULTS/6_final.v" sde_group/sde_group.v "$group_run" "$group_commit"
take "abstract LEF" "$HANDOFF_GROUP_VIEWS/sde_group.lef" sde_group/sde_group.lef \
  "group-abstract of $group_run" "$group_commit"
for corner in $corners; do
  take "Liberty, $corner" "$HANDOFF_GROUP_VIEWS/sde_group_$corner.lib" sde_group/sde_group_$corner.lib \
    "group-abstract of $group_run" "$group_commit"
  take "SPEF, ${extraction[$corner]}" "$HANDOFF_GROUP_SPEF_DIR/${extraction[$corner]}.spef" \
    sde_group/sde_group_${extraction[$corner]}.spef "sign-off of $group_run" "$HANDOFF_GROUP_SIGNOFF_COMMIT"
done
for mode in flow func shift; do
  file=sde_group.$mode.sdc
  [ $mode = flow ] && file=sde_group.sdc
  take "SDC, $mode" "$HANDOFF_CONSTRAINTS/$file" sde_group/$file "frozen constraint set" \
    "$(commit_of "$HANDOFF_CONSTRAINTS/$file")"
done

# TOP
top_run=$HANDOFF_TOP_RUN
take GDS "$HANDOFF_TOP_RESULTS/6_final.gds" sde_top/sde_top.gds "$top_run" "$HANDOFF_TOP_COMMIT"
take netlist "$HANDOFF_TOP_RESULTS/6_final.v" sde_top/sde_top.v "$top_run" "$HANDOFF_TOP_COMMIT"
for corner in $corners; do
  take "SPEF, ${extraction[$corner]}" "$HANDOFF_TOP_SPEF_DIR/${extraction[$corner]}.spef" \
    sde_top/sde_top_${extraction[$corner]}.spef "sign-off of $top_run" "$HANDOFF_TOP_SIGNOFF_COMMIT"
done
for mode in flow func shift; do
  file=sde_top.$mode.sdc
  [ $mode = flow ] && file=sde_top.sdc
  take "SDC, $mode" "$HANDOFF_CONSTRAINTS/$file" sde_top/$file "top constraint set" \
    "$(commit_of "$HANDOFF_CONSTRAINTS/$file")"
done

# TOP LIBERTY AND LEF
# One OpenROAD session a corner, each on sign-off's extraction at that
# corner, in mode func. The slow session also writes the abstract.
handoff_commit=$(head_of "$here" "$root/flow/handoff.mk")
for corner in $corners; do
  log=$work/top_views_$corner.log
  lib=sde_top/sde_top_$corner.lib
  lef=()
  [ "$corner" = slow ] && lef=(HANDOFF_LEF=$stage/sde_top/sde_top.lef)
  env HANDOFF_DB="$HANDOFF_TOP_RESULTS/6_final.odb" \
    HANDOFF_SPEF="$HANDOFF_TOP_SPEF_DIR/${extraction[$corner]}.spef" \
    HANDOFF_SDC="$HANDOFF_CONSTRAINTS/sde_top.func.sdc" HANDOFF_CORNER=$corner HANDOFF_WORK="$work" \
    HANDOFF_LIB="$stage/$lib" "${lef[@]}" \
    HANDOFF_LIBS="$HANDOFF_PLATFORM/lib/sg13g2_stdcell_${stdcell[$corner]}.lib $HANDOFF_SRAM_VIEWS/RM_IHPSG13_1P_256x64_c2_bm_bist_${sram[$corner]}.lib $HANDOFF_GROUP_VIEWS/sde_group_$corner.lib" \
    openroad -threads "$HANDOFF_THREADS" -no_init -no_splash -exit "$here/top_views.tcl" > "$log" 2>&1
  code=$?
  if [ $code -ne 0 ] || ! grep -q "^handoff: wrote $stage/$lib" "$log"; then
    tail -20 "$log"
    fail "sde_top Liberty ($corner) not written: openroad exited with $code, see $log"
  fi
  printf '%s\t%s\t%s\t%s\t%s\n' "$lib" "Liberty, $corner, mode func" \
    "$HANDOFF_TOP_RESULTS/6_final.odb with ${extraction[$corner]}.spef" "handoff of $top_run" "$handoff_commit" >> "$sources"
  if [ "$corner" = slow ]; then
    grep -q "^handoff: wrote $stage/sde_top/sde_top.lef" "$log" || fail "sde_top LEF not written, see $log"
    printf '%s\t%s\t%s\t%s\t%s\n' sde_top/sde_top.lef "abstract LEF" "$HANDOFF_TOP_RESULTS/6_final.odb" \
      "handoff of $top_run" "$handoff_commit" >> "$sources"
  fi
done

# FLAT TIMING
flat_commit=$HANDOFF_FLAT_COMMIT
for label in $HANDOFF_FLAT_REPORTS; do
  report=$HANDOFF_FLAT_DIR/$label.rpt
  [ -n "$HANDOFF_FLAT_COMMIT" ] || \
    flat_commit=$(git -C "$root" log -1 --format=%h --before="@$(stat -c %Y "$report")")
  take "flat timing, ${label/_/, }" "$report" flat/$label.rpt "$HANDOFF_FLAT_RUN" "$flat_commit"
  take "flat timing paths, ${label/_/, }" "$report.paths" flat/$label.rpt.paths "$HANDOFF_FLAT_RUN" "$flat_commit"
done

# MANIFEST
python3 "$here/manifest.py" write "$stage" "$sources" || fail "manifest not written"
rm -rf "$out"
mv "$stage" "$out" || fail "$stage not moved to $out"
cut -f1-5 "$out/MANIFEST" | column -t -s $'\t'
echo "handoff: $(($(wc -l < "$out/MANIFEST") - 1)) files in $out"
