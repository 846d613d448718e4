# Age-logic mutants of ECO 1 that the bench does not see, settled on the patched write buffer by
# model checking (make eco1-mutant-proof)
SBY ?= sby
ECO1_FORMAL = eco/formal
ECO1_MUTANT_PROOF = $(ECO1)/mutant-proof
ECO1_PROOF_JOBS ?= 4

# mutant and the number of lines its sed script must change
ECO1_MUTANTS = none:0 reset_count:1 reset_flag:1 flag_pulse:2 limit:2

# task and the status it must end with
ECO1_PROOF_TASKS = control:PASS reset_count:PASS reset_flag:PASS pulse_assume:PASS pulse_exact:PASS \
	limit_equal:UNKNOWN limit_assume:UNKNOWN limit_exact:UNKNOWN \
	limit_equal_trace:FAIL limit_assume_trace:FAIL limit_exact_trace:FAIL \
	pulse_cover:PASS reset_count_cover:PASS reset_flag_cover:PASS

.PHONY: eco1-mutant-proof

eco1-mutant-proof: $(ECO1_SRC)/.applied
	rm -rf $(ECO1_MUTANT_PROOF) && mkdir -p $(ECO1_MUTANT_PROOF)
	cp $(ECO1_SRC)/rtl/rf_wb_buffer.v $(ECO1_SRC)/rtl/rf_clock_gate.v $(ECO1_SRC)/tests/scan/cell_models.v \
		$(ECO1_FORMAL)/eco1_formal_clock.v $(ECO1_FORMAL)/eco1_mutant_miter.sv \
		$(ECO1_FORMAL)/eco1_mutant_cone.ys $(ECO1_FORMAL)/eco1_mutant_proof.sby $(ECO1_MUTANT_PROOF)/

# mutants
	@cd $(ECO1_MUTANT_PROOF) && sed 's/^module rf_wb_buffer #($$/module rf_wb_buffer_mutant #(/' rf_wb_buffer.v > renamed.v && \
	grep -q '^module rf_wb_buffer_mutant #($$' renamed.v || { echo "MUTANT FAIL: module not renamed"; exit 1; }; \
	for pair in $(ECO1_MUTANTS); do \
		mutant=$${pair%%:*}; lines=$${pair##*:}; \
		sed -f $(abspath $(ECO1_FORMAL))/mutants/$$mutant.sed renamed.v > mutant_$$mutant.v; \
		changed=$$(diff renamed.v mutant_$$mutant.v | grep -c '^[<>]'); \
		test $$changed -eq $$lines || { echo "MUTANT FAIL: $$mutant changed $$changed lines, not $$lines"; exit 1; }; \
		echo "mutant $$mutant: $$changed lines changed"; \
	done

# proofs, traces and covers
	@cd $(ECO1_MUTANT_PROOF) && start=$$(date +%s); \
	$(SBY) -j $(ECO1_PROOF_JOBS) -f eco1_mutant_proof.sby > sby.log 2>&1; \
	echo "sby exit $$?, $$(( $$(date +%s) - start )) s"; \
	failed=0; \
	for pair in $(ECO1_PROOF_TASKS); do \
		task=$${pair%%:*}; expected=$${pair##*:}; \
		status=$$(cut -d' ' -f1 eco1_mutant_proof_$$task/status 2>/dev/null); \
		echo "$$task: $${status:-no status} (expected $$expected)"; \
		test "$$status" = "$$expected" || failed=1; \
	done; \
	for task in limit_equal_trace limit_assume_trace limit_exact_trace; do \
		test -s eco1_mutant_proof_$$task/engine_0/trace.vcd || { echo "$$task: no counterexample trace"; failed=1; }; \
	done; \
	test $$failed -eq 0 || { echo "MUTANT PROOF FAIL"; exit 1; }; \
	echo "MUTANT PROOF PASS"
