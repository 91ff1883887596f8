# Selector candidate rank lemma as a combinational AIG, every register free
# (write_aiger takes the register bits that expose leaves undriven as inputs)
read_slang --unroll-limit 100000 --top select_rank_lemma tests/proof/icg_model.sv rtl/dqp_clock_gate.sv rtl/dqp_select.sv tests/proof/select_rank_check.sv tests/proof/select_rank.sv
hierarchy -top select_rank_lemma
proc
flatten
opt_clean
expose -evert-dff
delete -output w:* w:shared_place %d
opt -full
clean -purge
techmap
opt
aigmap
opt_clean
write_aiger -zinit select_rank.aig
