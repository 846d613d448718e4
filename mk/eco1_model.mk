# ECO 1 model runs on the patched copy (make eco1-model and eco1-model-trace, outside CI)
#
# Tools and their settings are those of mk/model.mk.

ECO1_MODEL_DIR = $(ECO1)/model
ECO1_MODEL_MURPHI = $(ECO1_MODEL_DIR)/murphi
ECO1_MODEL_BENCH = $(ECO1_MODEL_DIR)/bench/vesoul_rf_bench
ECO1_MODEL_CHECK = $(PYTHON) $(ECO1_SRC)/tests/model_check.py

# constant edits
ECO1_MODEL_NO_DATA := s/^  DATA: 1;/  DATA: 0;/
ECO1_MODEL_NO_WATCHDOG := s/^  WATCHDOG: 1;/  WATCHDOG: 0;/
ECO1_MODEL_SEVEN := s/^  TRAFFIC: 0;/  TRAFFIC: 7;/
ECO1_MODEL_FOCUS := s/^  ROWS: 1;/  ROWS: 2;/;s/^  REGISTERS: 2;/  REGISTERS: 4;/;s/^  FOCUS: 0;/  FOCUS: 1;/

# With one row per bank a head waits only for the reads that hold it, and within seven offers it
# never reaches 16 edges, so the runs with limited traffic age a head after 2 edges instead.
ECO1_MODEL_SHORT_AGE := s/^  AGE_LIMIT: 16;/  AGE_LIMIT: 2;/

# The write watchdog fires at edge w + STALL_LIMIT - 1 for a write accepted at edge w, so 20 checks
# the bound w + 19 and 19 one edge less.
ECO1_MODEL_WRITE_BOUND := s/^  WRITE_WATCHDOG: 0;/  WRITE_WATCHDOG: 1;/;s/^  STALL_LIMIT: 10;/  STALL_LIMIT: 20;/
ECO1_MODEL_WRITE_BOUND_LESS := s/^  WRITE_WATCHDOG: 0;/  WRITE_WATCHDOG: 1;/;s/^  STALL_LIMIT: 10;/  STALL_LIMIT: 19;/

# name, source, constant edits, rumur options, expected error text (empty for a pass)
ECO1_MODEL_RUNS := order order_same_edge_both order_no_same_edge_hold \
	pipeline_data pipeline_no_read_hold pipeline_age_unheld pipeline_progress pipeline_focus \
	pipeline_stale_decode pipeline_decode_younger pipeline_decode_same_edge pipeline_decode_compete \
	pipeline_write_age pipeline_write_age_release pipeline_write_age_bound \
	pipeline_ready_predict

ECO1_MODEL_order_source := model/murphi/rf_order.m
ECO1_MODEL_order_edits :=
ECO1_MODEL_order_options := --deadlock-detection stuck
ECO1_MODEL_order_expect :=

ECO1_MODEL_order_same_edge_both_source := model/murphi/rf_order.m
ECO1_MODEL_order_same_edge_both_edits := s/^  MUTATION: 0;/  MUTATION: 1;/
ECO1_MODEL_order_same_edge_both_options := --deadlock-detection stuck
ECO1_MODEL_order_same_edge_both_expect := deadlock

ECO1_MODEL_order_no_same_edge_hold_source := model/murphi/rf_order.m
ECO1_MODEL_order_no_same_edge_hold_edits := s/^  MUTATION: 0;/  MUTATION: 2;/
ECO1_MODEL_order_no_same_edge_hold_options := --deadlock-detection stuck
ECO1_MODEL_order_no_same_edge_hold_expect := read returned a row other than the last write

ECO1_MODEL_pipeline_data_source := model/murphi/rf_pipeline.m
ECO1_MODEL_pipeline_data_edits := $(ECO1_MODEL_NO_WATCHDOG);$(ECO1_MODEL_SEVEN);$(ECO1_MODEL_SHORT_AGE)
ECO1_MODEL_pipeline_data_options := --deadlock-detection off --bound 20
ECO1_MODEL_pipeline_data_expect :=

ECO1_MODEL_pipeline_no_read_hold_source := model/murphi/rf_pipeline.m
ECO1_MODEL_pipeline_no_read_hold_edits := $(ECO1_MODEL_NO_WATCHDOG);s/^  NO_READ_HOLD: 0;/  NO_READ_HOLD: 1;/;$(ECO1_MODEL_SEVEN);$(ECO1_MODEL_SHORT_AGE)
ECO1_MODEL_pipeline_no_read_hold_options := --deadlock-detection off --bound 20
ECO1_MODEL_pipeline_no_read_hold_expect := read returned a row other than the last write

ECO1_MODEL_pipeline_age_unheld_source := model/murphi/rf_pipeline.m
ECO1_MODEL_pipeline_age_unheld_edits := $(ECO1_MODEL_NO_WATCHDOG);s/^  AGE_FAULT: 0;/  AGE_FAULT: 1;/;$(ECO1_MODEL_SEVEN);$(ECO1_MODEL_SHORT_AGE)
ECO1_MODEL_pipeline_age_unheld_options := --deadlock-detection off --bound 20
ECO1_MODEL_pipeline_age_unheld_expect := held write committed

ECO1_MODEL_pipeline_progress_source := model/murphi/rf_pipeline.m
ECO1_MODEL_pipeline_progress_edits := $(ECO1_MODEL_NO_DATA);$(ECO1_MODEL_SEVEN);$(ECO1_MODEL_SHORT_AGE)
ECO1_MODEL_pipeline_progress_options := --deadlock-detection stuck --bound 24
ECO1_MODEL_pipeline_progress_expect :=

ECO1_MODEL_pipeline_focus_source := model/murphi/rf_pipeline.m
ECO1_MODEL_pipeline_focus_edits := $(ECO1_MODEL_NO_DATA);$(ECO1_MODEL_FOCUS)
ECO1_MODEL_pipeline_focus_options := --deadlock-detection stuck --bound 40
ECO1_MODEL_pipeline_focus_expect :=

ECO1_MODEL_pipeline_stale_decode_source := model/murphi/rf_pipeline.m
ECO1_MODEL_pipeline_stale_decode_edits := $(ECO1_MODEL_NO_DATA);s/^  STALE_DECODE: 0;/  STALE_DECODE: 1;/;$(ECO1_MODEL_SEVEN);$(ECO1_MODEL_SHORT_AGE)
ECO1_MODEL_pipeline_stale_decode_options := --deadlock-detection stuck --bound 24
ECO1_MODEL_pipeline_stale_decode_expect := request waited STALL_LIMIT edges

ECO1_MODEL_pipeline_decode_younger_source := model/murphi/rf_pipeline.m
ECO1_MODEL_pipeline_decode_younger_edits := $(ECO1_MODEL_NO_DATA);s/^  DECODE_FAULT: 0;/  DECODE_FAULT: 1;/;$(ECO1_MODEL_SEVEN);$(ECO1_MODEL_SHORT_AGE)
ECO1_MODEL_pipeline_decode_younger_options := --deadlock-detection stuck --bound 24
ECO1_MODEL_pipeline_decode_younger_expect := request waited STALL_LIMIT edges

ECO1_MODEL_pipeline_decode_same_edge_source := model/murphi/rf_pipeline.m
ECO1_MODEL_pipeline_decode_same_edge_edits := $(ECO1_MODEL_NO_WATCHDOG);s/^  DECODE_FAULT: 0;/  DECODE_FAULT: 2;/;$(ECO1_MODEL_SEVEN);$(ECO1_MODEL_SHORT_AGE)
ECO1_MODEL_pipeline_decode_same_edge_options := --deadlock-detection off --bound 20
ECO1_MODEL_pipeline_decode_same_edge_expect := read returned a row other than the last write

ECO1_MODEL_pipeline_decode_compete_source := model/murphi/rf_pipeline.m
ECO1_MODEL_pipeline_decode_compete_edits := $(ECO1_MODEL_NO_WATCHDOG);s/^  DECODE_FAULT: 0;/  DECODE_FAULT: 3;/;$(ECO1_MODEL_SEVEN);$(ECO1_MODEL_SHORT_AGE)
ECO1_MODEL_pipeline_decode_compete_options := --deadlock-detection off --bound 20
ECO1_MODEL_pipeline_decode_compete_expect := read returned a row other than the last write

# a lone write under a stream of reads of other rows of its bank
ECO1_MODEL_pipeline_write_age_source := model/murphi/rf_pipeline.m
ECO1_MODEL_pipeline_write_age_edits := $(ECO1_MODEL_NO_DATA);$(ECO1_MODEL_WRITE_BOUND);$(ECO1_MODEL_FOCUS)
ECO1_MODEL_pipeline_write_age_options := --deadlock-detection stuck --bound 40
ECO1_MODEL_pipeline_write_age_expect :=

ECO1_MODEL_pipeline_write_age_release_source := model/murphi/rf_pipeline.m
ECO1_MODEL_pipeline_write_age_release_edits := $(ECO1_MODEL_NO_DATA);$(ECO1_MODEL_WRITE_BOUND);$(ECO1_MODEL_FOCUS);s/^  AGE_LIMIT: 16;/  AGE_LIMIT: 0;/
ECO1_MODEL_pipeline_write_age_release_options := --deadlock-detection stuck --bound 40
ECO1_MODEL_pipeline_write_age_release_expect := write waited STALL_LIMIT edges

ECO1_MODEL_pipeline_write_age_bound_source := model/murphi/rf_pipeline.m
ECO1_MODEL_pipeline_write_age_bound_edits := $(ECO1_MODEL_NO_DATA);$(ECO1_MODEL_WRITE_BOUND_LESS);$(ECO1_MODEL_FOCUS)
ECO1_MODEL_pipeline_write_age_bound_options := --deadlock-detection stuck --bound 40
ECO1_MODEL_pipeline_write_age_bound_expect := write waited STALL_LIMIT edges

# Listed miss, as in make model: the variant no longer stalls, so this run fails. It comes last so
# that the other runs still report.
ECO1_MODEL_pipeline_ready_predict_source := model/murphi/rf_pipeline.m
ECO1_MODEL_pipeline_ready_predict_edits := $(ECO1_MODEL_NO_DATA);s/^  READY_PREDICT: 0;/  READY_PREDICT: 1;/;$(ECO1_MODEL_FOCUS)
ECO1_MODEL_pipeline_ready_predict_options := --deadlock-detection stuck --bound 40
ECO1_MODEL_pipeline_ready_predict_expect := request waited STALL_LIMIT edges

.PHONY: eco1-model eco1-model-murphi eco1-model-python eco1-model-trace

eco1-model: eco1-model-python eco1-model-murphi

# Each edit must change one line, so that a renamed constant cannot leave a run on the default model.
define eco1_model_run
$(ECO1_MODEL_MURPHI)/$(1).log: $(ECO1_SRC)/.applied mk/eco1_model.mk
	@mkdir -p $(ECO1_MODEL_MURPHI)
	sed -e '$$(ECO1_MODEL_$(1)_edits)' $(ECO1_SRC)/$$(ECO1_MODEL_$(1)_source) > $(ECO1_MODEL_MURPHI)/$(1).m
	@edits=$$$$(printf '%s' '$$(ECO1_MODEL_$(1)_edits)' | grep -o 's/^' | wc -l); \
	  changed=$$$$(diff $(ECO1_SRC)/$$(ECO1_MODEL_$(1)_source) $(ECO1_MODEL_MURPHI)/$(1).m | grep -c '^>'); \
	  [ $$$$edits -eq $$$$changed ] || { echo "MURPHI FAIL $(1): $$$$edits edits changed $$$$changed lines"; exit 1; }
	$$(RUMUR) --threads $$(MODEL_THREADS) $$(ECO1_MODEL_$(1)_options) --output $(ECO1_MODEL_MURPHI)/$(1).c $(ECO1_MODEL_MURPHI)/$(1).m
	$$(MODEL_CC) $$(MODEL_CFLAGS) -o $(ECO1_MODEL_MURPHI)/$(1) $(ECO1_MODEL_MURPHI)/$(1).c -lpthread
	@if [ -z "$$(ECO1_MODEL_$(1)_expect)" ]; then \
	  timeout 300 $(ECO1_MODEL_MURPHI)/$(1) > $(ECO1_MODEL_MURPHI)/$(1).run 2>&1 || { tail -40 $(ECO1_MODEL_MURPHI)/$(1).run; echo "MURPHI FAIL $(1)"; exit 1; }; \
	  grep -q 'No error found' $(ECO1_MODEL_MURPHI)/$(1).run || { echo "MURPHI FAIL $(1)"; exit 1; }; \
	else \
	  if timeout 300 $(ECO1_MODEL_MURPHI)/$(1) > $(ECO1_MODEL_MURPHI)/$(1).run 2>&1; then echo "MURPHI FAIL $(1): expected '$$(ECO1_MODEL_$(1)_expect)'"; exit 1; fi; \
	  grep -q '$$(ECO1_MODEL_$(1)_expect)' $(ECO1_MODEL_MURPHI)/$(1).run || { tail -20 $(ECO1_MODEL_MURPHI)/$(1).run; echo "MURPHI FAIL $(1)"; exit 1; }; \
	fi
	@grep -E 'states, .* rules fired' $(ECO1_MODEL_MURPHI)/$(1).run | tail -1
	mv $(ECO1_MODEL_MURPHI)/$(1).run $$@
	@echo "MURPHI PASS $(1)$$(if $$(ECO1_MODEL_$(1)_expect), (found: $$(ECO1_MODEL_$(1)_expect)))"
endef

$(foreach run,$(ECO1_MODEL_RUNS),$(eval $(call eco1_model_run,$(run))))

eco1-model-murphi: $(foreach run,$(ECO1_MODEL_RUNS),$(ECO1_MODEL_MURPHI)/$(run).log)

# cycle-model figures, and the trace check on the model's own trace and on a corrupted one
eco1-model-python: $(ECO1_SRC)/.applied
	@mkdir -p $(ECO1_MODEL_DIR)
	$(PYTHON) $(ECO1_SRC)/model/vesoul_rf_model.py predict | tee $(ECO1_MODEL_DIR)/predict.txt
	$(PYTHON) $(ECO1_SRC)/model/vesoul_rf_model.py trace --seed 1 > $(ECO1_MODEL_DIR)/trace_seed1.txt
	$(ECO1_MODEL_CHECK) --trace $(ECO1_MODEL_DIR)/trace_seed1.txt
	@if $(ECO1_MODEL_CHECK) --trace $(ECO1_MODEL_DIR)/trace_seed1.txt --corrupt-output 100; then \
	  echo "MODEL CHECK did not catch a corrupted set"; exit 1; fi

# The bench's +test=random traffic never ages a write, so the sustained and lone-write runs are
# traced as well. Each must agree with the model edge for edge, and must not with the release 1.0
# arbiter.
ECO1_MODEL_TRACE_SEEDS := 2 3 4 5 6 7 8
ECO1_MODEL_AGED_TESTS := sustained write_age

eco1-model-trace: $(ECO1_SRC)/.applied
	$(ECO1_MODEL_CHECK) --build $(ECO1_MODEL_DIR)/bench --seed 1
	@for seed in $(ECO1_MODEL_TRACE_SEEDS); do \
	  $(ECO1_MODEL_CHECK) --bench $(ECO1_MODEL_BENCH) --seed $$seed || exit 1; done
	@for test in $(ECO1_MODEL_AGED_TESTS); do \
	  echo "+test=$$test"; \
	  $(ECO1_MODEL_CHECK) --bench $(ECO1_MODEL_BENCH) --test $$test || exit 1; \
	  if $(ECO1_MODEL_CHECK) --bench $(ECO1_MODEL_BENCH) --test $$test --age-limit 0; then \
	    echo "MODEL CHECK did not catch the release 1.0 arbiter in +test=$$test"; exit 1; fi; done
	@if $(ECO1_MODEL_CHECK) --bench $(ECO1_MODEL_BENCH) --seed 1 --corrupt-output 100; then \
	  echo "MODEL CHECK did not catch a corrupted set"; exit 1; fi
	@if $(ECO1_MODEL_CHECK) --bench $(ECO1_MODEL_BENCH) --seed 1 --corrupt-edge 100; then \
	  echo "MODEL CHECK did not catch a set one edge late"; exit 1; fi
	@$(ECO1_MODEL_CHECK) --bench $(ECO1_MODEL_BENCH) --seed 1 --corrupt-ready 100; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "MODEL CHECK did not catch a wrong wb_ready (exit $$status)"; exit 1; fi
	@if $(ECO1_MODEL_CHECK) --bench $(ECO1_MODEL_BENCH) --seed 1 --write-decode pins; then \
	  echo "MODEL CHECK did not catch the write decode of the earlier RTL"; exit 1; fi
