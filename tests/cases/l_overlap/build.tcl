# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef [file join [file dirname [info script]] sde_group.lef]

# BLOCK
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip l_overlap]
$block setDieArea [odb::new_Rect 0 0 [ord::microns_to_dbu 2500] [ord::microns_to_dbu 1100]]

proc place_instance {name master_name x y orient} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "build.tcl: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
  }
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc write_case {name} {
  set path [file join $::env(L_OVERLAP_DIR) $name.odb]
  write_db $path
  puts "build.tcl: wrote $path"
}

# GOOD
# u_group_nw has its notch at (400, 400) to (1300, 650) and u_group_ne,
# turned R180, at (1200, 450) to (2100, 700). The boxes overlap in
# x 1200 to 1300 while the two Ls stay apart.
set sram u_header_store/u_bank_0/u_macro
place_instance u_group_nw sde_group 100 400 R0
place_instance u_group_ne sde_group 1200 100 R180
place_instance $sram RM_IHPSG13_1P_256x64_c2_bm_bist 410 480 R0
place_instance u_hub/u_inv_0 sg13g2_inv_1 1000 420 R0
place_instance u_hub/u_buf_0 sg13g2_buf_1 600 620 MX
place_instance u_hub/u_inv_1 sg13g2_inv_1 1400 900 R0
place_instance u_hub/u_inv_2 sg13g2_inv_1 50 50 R0
place_instance u_hub/u_dff_0 sg13g2_dfrbp_1 1700 500 R0
write_case good

# SRAM ON THE ARM
# 220 um north, inside the strip of u_group_nw.
place_instance $sram RM_IHPSG13_1P_256x64_c2_bm_bist 410 700 R0
write_case sram_on_arm
place_instance $sram RM_IHPSG13_1P_256x64_c2_bm_bist 410 480 R0

# GROUPS OVERLAPPING
# u_group_ne 250 um north, its strip over the strip of u_group_nw in
# x 1200 to 1300, y 650 to 700. Its notch cell moves with it.
place_instance u_group_ne sde_group 1200 350 R180
place_instance u_hub/u_dff_0 sg13g2_dfrbp_1 1700 750 R0
write_case groups_overlap
place_instance u_group_ne sde_group 1200 100 R180
place_instance u_hub/u_dff_0 sg13g2_dfrbp_1 1700 500 R0

# SRAM NOT PLACED
[[ord::get_db_block] findInst $sram] setPlacementStatus NONE
write_case sram_unplaced
