# Equivalence proofs of the mutants that survive the sign-off mutant run, each with a fault case: a
# mutant of the same unit that is known to differ, for which the same flow has to find a counterexample.
# They run in CI; each takes a few minutes at most.
.PHONY: proofs proof-table proof-ingress proof-table-fault proof-ingress-fault

FORMAL_DIR = $(BUILD)/formal
PROOF_SECONDS ?= 900
export PROOF_SECONDS
TABLE_DEPTH_OF_SLICE = $(shell sed -n 's/^ *parameter int TABLE_DEPTH = \([0-9]*\).*/\1/p' rtl/cas_slice.sv)
prove = formal/prove.sh $(FORMAL_DIR)/$(1)

proofs: proof-table proof-ingress proof-table-fault proof-ingress-fault

# slice mutant 104: the reset term of entry 3's state gate enable tied so that the enable is 1
proof-table:
	$(call prove,table) proved rtl/hot_table.sv 419 'assign state_enable = ~rst_n' \
	    "assign state_enable = ((entry == 3) ? 1'b1 : ~rst_n)" table_survivor.sv table_survivor \
	    -G TABLE_DEPTH=$(TABLE_DEPTH_OF_SLICE)

# top mutant 8 (in u_slice1): the reset term of the ingress control gate enable tied so that it is 1
proof-ingress:
	$(call prove,ingress) proved rtl/slice_ingress.sv 143 'assign control_enable = ~rst_n' \
	    "assign control_enable = 1'b1" ingress_survivor.sv ingress_survivor

# fault cases: the lane data gate of the table, and the gate of each ingress slot, always enabled
proof-table-fault:
	$(call prove,table_fault) differs rtl/hot_table.sv 193 '(in_valid)' "(1'b1)" table_survivor.sv \
	    table_survivor -G TABLE_DEPTH=$(TABLE_DEPTH_OF_SLICE)

proof-ingress-fault:
	$(call prove,ingress_fault) differs rtl/slice_ingress.sv 89 '(write_first | write_second)' "(1'b1)" \
	    ingress_survivor.sv ingress_survivor
