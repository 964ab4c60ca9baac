# RTL modules of the group, one file each in rtl/
GROUP_MODULES = sde_group sde_group_ctrl sde_engine sde_engine_decoder sde_xbar \
  sde_sram_512x64 sde_clock_gate
