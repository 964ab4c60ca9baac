# GROUP INSTANCES
# The groups take NUM_MAPS from the top, so hierarchy derives a module for
# them in place of the hardened group's blackbox. That module is made the
# blackbox and given the group's name, only if its maps equal the setting
# that the partition is built with.
set derived "\$paramod\\sde_group\\NUM_MAPS=s32'[format %032b $::env(NUM_MAPS)]"
select -assert-count 4 t:$derived
blackbox $derived
yosys rename $derived sde_group
chtype -set sde_group t:$derived
select -assert-count 4 t:sde_group
