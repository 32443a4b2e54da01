# Equivalence proofs of the mutants that survive the sign-off mutant run, each with a fault case: a
# mutant of the same unit that is known to differ, for which the same flow has to find a counterexample.
# They run in CI; each takes a few minutes at most, the retry queue's about twelve.
.PHONY: proofs proofs-open proof-table proof-ingress proof-table-fault proof-ingress-fault proof-table-widened \
        proof-table-widened-successor proof-arbiter-gate proof-queue-gate proof-table-widened-fault \
        proof-arbiter-gate-fault proof-queue-gate-fault proof-sram-write-pin proof-sram-write-pin-fault \
        proof-sram-read-pin proof-sram-read-pin-fault proof-table-busy proof-table-busy-fault \
        proof-table-widened-successor-fault proof-table-widened-successor-unheld

FORMAL_DIR = $(BUILD)/formal
PROOF_SECONDS ?= 900
export PROOF_SECONDS
TABLE_DEPTH_OF_SLICE = $(shell sed -n 's/^ *parameter int TABLE_DEPTH = \([0-9]*\).*/\1/p' rtl/cas_slice.sv)
prove = formal/prove.sh $(FORMAL_DIR)/$(1)

proofs: proof-table proof-ingress proof-table-fault proof-ingress-fault proof-table-widened \
        proof-arbiter-gate proof-queue-gate proof-table-widened-fault proof-arbiter-gate-fault proof-queue-gate-fault \
        proof-sram-write-pin proof-sram-write-pin-fault proof-sram-read-pin proof-sram-read-pin-fault \
        proof-table-busy-fault proof-table-widened-successor-fault proof-table-widened-successor-unheld

# proofs that give no answer on the table as it stands; they fail when run, and are not part of proofs
proofs-open: proof-table-widened-successor proof-table-busy

# slice mutant 104: the reset term of entry 3's state gate enable tied so that the enable is 1
proof-table:
	$(call prove,table) proved rtl/hot_table.sv 431 'assign state_enable = ~rst_n' \
	    "assign state_enable = ((entry == 3) ? 1'b1 : ~rst_n)" table_survivor.sv table_survivor \
	    -G TABLE_DEPTH=$(TABLE_DEPTH_OF_SLICE)

# top mutant 8 (in u_slice1): the reset term of the ingress control gate enable tied so that it is 1
proof-ingress:
	$(call prove,ingress) proved rtl/slice_ingress.sv 143 'assign control_enable = ~rst_n' \
	    "assign control_enable = 1'b1" ingress_survivor.sv ingress_survivor

# fault cases: the lane data gate of the table, and the gate of each ingress slot, always enabled
proof-table-fault:
	$(call prove,table_fault) differs rtl/hot_table.sv 196 '(in_valid)' "(1'b1)" table_survivor.sv \
	    table_survivor -G TABLE_DEPTH=$(TABLE_DEPTH_OF_SLICE)

proof-ingress-fault:
	$(call prove,ingress_fault) differs rtl/slice_ingress.sv 89 '(write_first | write_second)' "(1'b1)" \
	    ingress_survivor.sv ingress_survivor

# Slice mutants 100 and 90 of the draw with seed 3 widen the table's group enable, table_active: stuck at
# 1, and its successor term inverted. That output feeds only three group clock gates: the table's own,
# the issue arbiter's and the retry queue's. The table proofs compare every output but table_active, which
# may only rise, and assert that the table raises it with every output that the other two units read
# under their gates; the arbiter and queue proofs show that their gate, tied open, changes nothing for
# such inputs.
#
# Mutant 90 drops the successor term and adds its inverse, which raises the enable where no successor is
# valid; it is a widening only where a valid successor implies a valid entry. That holds in the states that
# a reset reaches with the slice's ingress in front of the table, which offers no lane while the table's
# lane stalls; with a free lane input it fails (the unheld case below, in frame 6 at two entries: a new
# lane arrives beside a stalled one and, through lane_same, links to the entry that last_entry names,
# which is not valid). So its proof starts
# from a reset, takes the lane from the ingress as written, and asserts the reachable-state invariants
# in table_survivor that make it inductive. At 26 entries neither engine decides it in 15 minutes: the
# register correspondence leaves 3,755 registers of the miter unmatched, and property directed
# reachability on the rest gives no answer. The fault case drops the valid-entry term of the enable.
WIDENED = -G TABLE_DEPTH=$(TABLE_DEPTH_OF_SLICE) -G ENTRY=-1 -G ACTIVE_WIDENED=1
WIDENED_FROM_RESET = $(WIDENED) -G FROM_RESET=1 -G INGRESS_HOLDS=1 rtl/slice_ingress.sv
proof-table-widened:
	$(call prove,table_widened) proved rtl/hot_table.sv 176 'assign table_active = ~rst_n' \
	    "assign table_active = 1'b1 | ~rst_n" table_survivor.sv table_survivor $(WIDENED)

proof-table-widened-successor:
	$(call prove,table_widened_successor) proved rtl/hot_table.sv 177 '(|successor_valid)' '(~|successor_valid)' \
	    table_survivor.sv table_survivor $(WIDENED_FROM_RESET)

proof-table-widened-successor-fault:
	$(call prove,table_widened_successor_fault) differs rtl/hot_table.sv 177 '(|entry_valid)' "(1'b0)" \
	    table_survivor.sv table_survivor $(WIDENED_FROM_RESET)

proof-table-widened-successor-unheld:
	$(call prove,table_widened_successor_unheld) differs rtl/hot_table.sv 177 '(|successor_valid)' \
	    '(~|successor_valid)' table_survivor.sv table_survivor -G TABLE_DEPTH=2 -G ENTRY=-1 -G ACTIVE_WIDENED=1 \
	    -G FROM_RESET=1

proof-arbiter-gate:
	$(call prove,arbiter_gate) proved rtl/issue_arbiter.sv 78 '(~rst_n | table_active | issue_pending | issue_valid)' \
	    "(1'b1)" arbiter_survivor.sv arbiter_survivor -G TABLE_DEPTH=$(TABLE_DEPTH_OF_SLICE)

proof-queue-gate:
	$(call prove,queue_gate) proved rtl/retry_queue.sv 51 '(~rst_n | table_active | ~spare_valid)' "(1'b1)" \
	    queue_survivor.sv queue_survivor rtl/sram_128x64_2p.sv model/fakeregfile_128x64.sv

# fault cases: each of these gates tied shut
proof-table-widened-fault:
	$(call prove,table_widened_fault) differs rtl/hot_table.sv 181 '(table_active)' "(1'b0)" \
	    table_survivor.sv table_survivor $(WIDENED)

proof-arbiter-gate-fault:
	$(call prove,arbiter_gate_fault) differs rtl/issue_arbiter.sv 78 '(~rst_n | table_active | issue_pending | issue_valid)' \
	    "(1'b0)" arbiter_survivor.sv arbiter_survivor -G TABLE_DEPTH=$(TABLE_DEPTH_OF_SLICE)

proof-queue-gate-fault:
	$(call prove,queue_gate_fault) differs rtl/retry_queue.sv 51 '(~rst_n | table_active | ~spare_valid)' "(1'b0)" \
	    queue_survivor.sv queue_survivor rtl/sram_128x64_2p.sv model/fakeregfile_128x64.sv

# Top mutant 14 of the draw with seed 2 (in u_slice7's retry queue) ties the write enable pin of a register
# file to 1; the write clock passes a gate with the same enable, so the pin adds nothing while the test
# enable is 0. The fault case ties the pin to 0.
proof-sram-write-pin:
	$(call prove,sram_write_pin) proved rtl/sram_128x64_2p.sv 35 '(write_enable)' "(1'b1)" sram_survivor.sv \
	    sram_survivor model/fakeregfile_128x64.sv

proof-sram-write-pin-fault:
	$(call prove,sram_write_pin_fault) differs rtl/sram_128x64_2p.sv 35 '(write_enable)' "(1'b0)" sram_survivor.sv \
	    sram_survivor model/fakeregfile_128x64.sv

# Slice mutant 9 of the draw with seed 3 ties the read enable pin of a register file to 1 in the same way,
# behind the read gate of the same enable; the fault case ties it to 0.
proof-sram-read-pin:
	$(call prove,sram_read_pin) proved rtl/sram_128x64_2p.sv 31 '(read_enable)' "(1'b1)" sram_survivor.sv \
	    sram_survivor model/fakeregfile_128x64.sv

proof-sram-read-pin-fault:
	$(call prove,sram_read_pin_fault) differs rtl/sram_128x64_2p.sv 31 '(read_enable)' "(1'b0)" sram_survivor.sv \
	    sram_survivor model/fakeregfile_128x64.sv

# The busy-term mutant (top 107 of the draw with seed 3 before commit 26ebbd9, in u_slice4) ties 'in_valid |
# lane_valid' of the table's busy term to 1, so the busy-cycle counter also runs while the slice is empty.
# Every stamp is used relative to the counter, the threshold or another stamp, and the two counters part only
# while no entry is valid, so the mutant's live stamps run ahead by one offset. The counter leaves the table
# in the link word, so the proof stops at the table's ports and assumes, without proving it, that a bank
# response names a valid entry and that a refill reads the link word written in the same busy period; the
# mutant reads it with the offset added to its stamp. The proof runs at four entries by SMT induction, with
# its invariant stated per entry and per pair. The induction proves the miter at two entries in 23 s, but
# gives no answer at three in 20 minutes or at four in 15. The fault case ties busy to 0.
BUSY_DEPTH = 4
proof-table-busy:
	PROOF_ENGINE=induction $(call prove,table_busy) proved rtl/hot_table.sv 582 'in_valid | lane_valid' "1'b1" \
	    busy_survivor.sv busy_survivor -G TABLE_DEPTH=$(BUSY_DEPTH)

proof-table-busy-fault:
	PROOF_ENGINE=induction $(call prove,table_busy_fault) differs rtl/hot_table.sv 582 \
	    'in_valid | lane_valid | (|entry_valid)' "1'b0" busy_survivor.sv busy_survivor -G TABLE_DEPTH=$(BUSY_DEPTH)
