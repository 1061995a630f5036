# Both copies of the receive core, read as modules original and mutant
proc
memory_map
opt -fast
async2sync
equiv_make -blacklist tests/proofs/drain_shift.blacklist original mutant equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct -set-assumes -seq 1
equiv_status -assert
