# Proofs

FORMAL_DIR := build/formal

OWN_CHECKS += formal-word3 formal-word3-bad

.PHONY: formal-word3 formal-word3-bad

# Port B's bridge never has word 3 waiting while its MAC hands over a word.
# The hand-over proof assumes decisions within 24 cycles, the latency proof
# shows that bound from the database's lookup timing, and the lookup proof
# shows that timing on the database. sby fails, and the target with it, on a
# failed, undecided or timed-out proof.
formal-word3:
	sby -f formal/database_lookup.sby -d $(FORMAL_DIR)/database_lookup
	sby -f formal/decision_latency.sby prove -d $(FORMAL_DIR)/decision_latency
	sby -f formal/word3_handover.sby prove -d $(FORMAL_DIR)/word3_handover

# A bound of 8 cycles must fail the latency proof, and decisions allowed 80
# cycles must let word 3 wait while the MAC hands over a word.
formal-word3-bad:
	tests/checks/expect_fail.sh 'failed assertion decision_latency\..* at decision_bound\.sv' -- \
	  sby -f formal/decision_latency.sby short_limit -d $(FORMAL_DIR)/decision_latency_short
	tests/checks/expect_fail.sh 'failed assertion word3_handover\..* at word3_handover\.sv' -- \
	  sby -f formal/word3_handover.sby late_decision -d $(FORMAL_DIR)/word3_handover_late
