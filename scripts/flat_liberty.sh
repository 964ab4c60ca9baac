declare -A flat_stdcell=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
declare -A flat_sram=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m55C)

# The kit's SRAM views give max_capacitance as 6.4e-14 in a pF library.
# Copies with 0.064 pF are read, as in the flow. Prints the corner's list of
# Liberty files, or the reason when there is none.
flat_liberty() {
  local corner=$1 folder=$2
  local kit=$FLOW_HOME/platforms/ihp-sg13g2/lib
  local libs=$kit/sg13g2_stdcell_${flat_stdcell[$corner]}.lib
  local macro copy
  [ -f "$libs" ] || { echo "$libs is missing"; return 1; }
  mkdir -p "$folder"
  for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
    copy=$folder/${macro}_${flat_sram[$corner]}.lib
    sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' "$kit/${macro}_${flat_sram[$corner]}.lib" > "$copy" \
      && ! grep -q '6.4e-14' "$copy" || { echo "no usable copy of ${macro}_${flat_sram[$corner]}.lib"; return 1; }
    libs="$libs $copy"
  done
  echo "$libs"
}
