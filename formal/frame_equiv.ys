# frame unit of an earlier commit (gold) against the current one (gate)
read_slang wfe_pkg.sv gold.sv gate.sv --top gold --top gate
proc
memory -nomap
memory_map
opt_clean
setundef -zero -init
equiv_make gold gate equiv
hierarchy -top equiv
flatten
design -save made

# induction step: every matched signal equal for two cycles stays equal
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert

# base: equal in the three cycles after a reset from the all-zero state
design -load made
equiv_miter -trigger base equiv
hierarchy -top base
flatten
opt_clean
sat -verify -seq 4 -set-init-zero -set-at 1 rst 1 -prove-skip 1 -prove trigger 0 base
