.PHONY: thermometer-proof thermometer-proof-selftest

# THERMOMETER LINE PROOF
# Stands in for the proof of the top's mutant 28 (line 7 of a thermometer, count_low[0]
# held at 0), which sign-off leaves undecided where it runs out of its CPU limit.
THERMOMETER_PROOF_DIR := build/thermometer_proof

thermometer-proof:
	bash scripts/thermometer_line_proof.sh 7 $(THERMOMETER_PROOF_DIR)

# Line 6 is even, so holding bit 0 changes it at count_low 7 and the proof must fail.
thermometer-proof-selftest: thermometer-proof
	if bash scripts/thermometer_line_proof.sh 6 $(THERMOMETER_PROOF_DIR)/selftest; then \
	  echo "SELFTEST FAIL: line 6 passed"; exit 1; \
	fi
	grep -q "model found: FAIL" $(THERMOMETER_PROOF_DIR)/selftest/proof_6.log
	echo "SELFTEST PASS: thermometer line proof"
