# Age-logic mutants that the bench does not see, settled on the write buffer by model checking
# (make mutant-proof, outside CI)
SBY ?= sby
FORMAL_DIR = tests/formal
MUTANT_PROOF = $(BUILD)/mutant-proof
PROOF_JOBS ?= 4

# mutant and the number of lines its sed script must change
AGE_MUTANTS = none:0 reset_count:1 reset_flag:1 flag_pulse:2 limit:2

# task and the status it must end with
PROOF_TASKS = control:PASS reset_count:PASS reset_flag:PASS pulse_assume:PASS pulse_exact:PASS \
	limit_equal:UNKNOWN limit_assume:UNKNOWN limit_exact:UNKNOWN \
	limit_equal_trace:FAIL limit_assume_trace:FAIL limit_exact_trace:FAIL \
	pulse_cover:PASS reset_count_cover:PASS reset_flag_cover:PASS

.PHONY: mutant-proof

mutant-proof:
	rm -rf $(MUTANT_PROOF) && mkdir -p $(MUTANT_PROOF)
	cp rtl/rf_wb_buffer.v rtl/rf_clock_gate.v tests/scan/cell_models.v \
		$(FORMAL_DIR)/age_formal_clock.v $(FORMAL_DIR)/age_mutant_miter.sv \
		$(FORMAL_DIR)/age_mutant_cone.ys $(FORMAL_DIR)/age_mutant_proof.sby $(MUTANT_PROOF)/

# mutants
	@cd $(MUTANT_PROOF) && sed 's/^module rf_wb_buffer #($$/module rf_wb_buffer_mutant #(/' rf_wb_buffer.v > renamed.v && \
	grep -q '^module rf_wb_buffer_mutant #($$' renamed.v || { echo "MUTANT FAIL: module not renamed"; exit 1; }; \
	for pair in $(AGE_MUTANTS); do \
		mutant=$${pair%%:*}; lines=$${pair##*:}; \
		sed -f $(abspath $(FORMAL_DIR))/mutants/$$mutant.sed renamed.v > mutant_$$mutant.v; \
		changed=$$(diff renamed.v mutant_$$mutant.v | grep -c '^[<>]'); \
		test $$changed -eq $$lines || { echo "MUTANT FAIL: $$mutant changed $$changed lines, not $$lines"; exit 1; }; \
		echo "mutant $$mutant: $$changed lines changed"; \
	done

# proofs, traces and covers
	@cd $(MUTANT_PROOF) && start=$$(date +%s); \
	$(SBY) -j $(PROOF_JOBS) -f age_mutant_proof.sby > sby.log 2>&1; \
	echo "sby exit $$?, $$(( $$(date +%s) - start )) s"; \
	failed=0; \
	for pair in $(PROOF_TASKS); do \
		task=$${pair%%:*}; expected=$${pair##*:}; \
		status=$$(cut -d' ' -f1 age_mutant_proof_$$task/status 2>/dev/null); \
		echo "$$task: $${status:-no status} (expected $$expected)"; \
		test "$$status" = "$$expected" || failed=1; \
	done; \
	for task in limit_equal_trace limit_assume_trace limit_exact_trace; do \
		test -s age_mutant_proof_$$task/engine_0/trace.vcd || { echo "$$task: no counterexample trace"; failed=1; }; \
	done; \
	test $$failed -eq 0 || { echo "MUTANT PROOF FAIL"; exit 1; }; \
	echo "MUTANT PROOF PASS"
