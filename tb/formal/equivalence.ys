# ORIGINAL
read_verilog -sv original.v
read_verilog -sv -lib library.v
hierarchy -auto-top
proc
opt_clean
rename -top gold
design -stash gold

# MUTANT
read_verilog -sv mutant.v
read_verilog -sv -lib library.v
hierarchy -auto-top
proc
opt_clean
rename -top gate
design -stash gate

# EQUIVALENCE
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -ignore-unknown-cells
equiv_status -assert
