# Reference model and Murphi checks (make model, outside CI)
# Tools come from the machine: rumur (Debian package rumur), gcc, python3.

MODEL_DIR := build/model
MURPHI_DIR := $(MODEL_DIR)/murphi
MODEL_BENCH = $(MODEL_DIR)/bench/vesoul_rf_bench
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS ?= 4
PYTHON ?= python3
MODEL_CHECK = $(PYTHON) tests/model_check.py

# constant edits
MODEL_NO_DATA := s/^  DATA: 1;/  DATA: 0;/
MODEL_NO_WATCHDOG := s/^  WATCHDOG: 1;/  WATCHDOG: 0;/
MODEL_SEVEN := s/^  TRAFFIC: 0;/  TRAFFIC: 7;/
MODEL_FOCUS := s/^  ROWS: 1;/  ROWS: 2;/;s/^  REGISTERS: 2;/  REGISTERS: 4;/;s/^  FOCUS: 0;/  FOCUS: 1;/

# With one row per bank a head waits only for the reads that hold it, and within seven offers it
# never reaches 16 edges, so the runs with limited traffic age a head after 2 edges instead.
MODEL_SHORT_AGE := s/^  AGE_LIMIT: 16;/  AGE_LIMIT: 2;/

# The write watchdog fires at edge w + STALL_LIMIT - 1 for a write accepted at edge w, so 20 checks
# the bound w + 19 and 19 one edge less.
MODEL_WRITE_BOUND := s/^  WRITE_WATCHDOG: 0;/  WRITE_WATCHDOG: 1;/;s/^  STALL_LIMIT: 10;/  STALL_LIMIT: 20;/
MODEL_WRITE_BOUND_LESS := s/^  WRITE_WATCHDOG: 0;/  WRITE_WATCHDOG: 1;/;s/^  STALL_LIMIT: 10;/  STALL_LIMIT: 19;/

# name, source, constant edits, rumur options, expected error text (empty for a pass)
MODEL_RUNS := order order_same_edge_both order_no_same_edge_hold \
	pipeline_data pipeline_no_read_hold pipeline_age_unheld pipeline_progress pipeline_focus \
	pipeline_stale_decode pipeline_decode_younger pipeline_decode_same_edge pipeline_decode_compete \
	pipeline_write_age pipeline_write_age_release pipeline_write_age_bound \
	pipeline_ready_predict

MODEL_order_source := model/murphi/rf_order.m
MODEL_order_edits :=
MODEL_order_options := --deadlock-detection stuck
MODEL_order_expect :=

MODEL_order_same_edge_both_source := model/murphi/rf_order.m
MODEL_order_same_edge_both_edits := s/^  MUTATION: 0;/  MUTATION: 1;/
MODEL_order_same_edge_both_options := --deadlock-detection stuck
MODEL_order_same_edge_both_expect := deadlock

MODEL_order_no_same_edge_hold_source := model/murphi/rf_order.m
MODEL_order_no_same_edge_hold_edits := s/^  MUTATION: 0;/  MUTATION: 2;/
MODEL_order_no_same_edge_hold_options := --deadlock-detection stuck
MODEL_order_no_same_edge_hold_expect := read returned a row other than the last write

MODEL_pipeline_data_source := model/murphi/rf_pipeline.m
MODEL_pipeline_data_edits := $(MODEL_NO_WATCHDOG);$(MODEL_SEVEN);$(MODEL_SHORT_AGE)
MODEL_pipeline_data_options := --deadlock-detection off --bound 20
MODEL_pipeline_data_expect :=

MODEL_pipeline_no_read_hold_source := model/murphi/rf_pipeline.m
MODEL_pipeline_no_read_hold_edits := $(MODEL_NO_WATCHDOG);s/^  NO_READ_HOLD: 0;/  NO_READ_HOLD: 1;/;$(MODEL_SEVEN);$(MODEL_SHORT_AGE)
MODEL_pipeline_no_read_hold_options := --deadlock-detection off --bound 20
MODEL_pipeline_no_read_hold_expect := read returned a row other than the last write

MODEL_pipeline_age_unheld_source := model/murphi/rf_pipeline.m
MODEL_pipeline_age_unheld_edits := $(MODEL_NO_WATCHDOG);s/^  AGE_FAULT: 0;/  AGE_FAULT: 1;/;$(MODEL_SEVEN);$(MODEL_SHORT_AGE)
MODEL_pipeline_age_unheld_options := --deadlock-detection off --bound 20
MODEL_pipeline_age_unheld_expect := held write committed

MODEL_pipeline_progress_source := model/murphi/rf_pipeline.m
MODEL_pipeline_progress_edits := $(MODEL_NO_DATA);$(MODEL_SEVEN);$(MODEL_SHORT_AGE)
MODEL_pipeline_progress_options := --deadlock-detection stuck --bound 24
MODEL_pipeline_progress_expect :=

MODEL_pipeline_focus_source := model/murphi/rf_pipeline.m
MODEL_pipeline_focus_edits := $(MODEL_NO_DATA);$(MODEL_FOCUS)
MODEL_pipeline_focus_options := --deadlock-detection stuck --bound 40
MODEL_pipeline_focus_expect :=

MODEL_pipeline_stale_decode_source := model/murphi/rf_pipeline.m
MODEL_pipeline_stale_decode_edits := $(MODEL_NO_DATA);s/^  STALE_DECODE: 0;/  STALE_DECODE: 1;/;$(MODEL_SEVEN);$(MODEL_SHORT_AGE)
MODEL_pipeline_stale_decode_options := --deadlock-detection stuck --bound 24
MODEL_pipeline_stale_decode_expect := request waited STALL_LIMIT edges

MODEL_pipeline_decode_younger_source := model/murphi/rf_pipeline.m
MODEL_pipeline_decode_younger_edits := $(MODEL_NO_DATA);s/^  DECODE_FAULT: 0;/  DECODE_FAULT: 1;/;$(MODEL_SEVEN);$(MODEL_SHORT_AGE)
MODEL_pipeline_decode_younger_options := --deadlock-detection stuck --bound 24
MODEL_pipeline_decode_younger_expect := request waited STALL_LIMIT edges

MODEL_pipeline_decode_same_edge_source := model/murphi/rf_pipeline.m
MODEL_pipeline_decode_same_edge_edits := $(MODEL_NO_WATCHDOG);s/^  DECODE_FAULT: 0;/  DECODE_FAULT: 2;/;$(MODEL_SEVEN);$(MODEL_SHORT_AGE)
MODEL_pipeline_decode_same_edge_options := --deadlock-detection off --bound 20
MODEL_pipeline_decode_same_edge_expect := read returned a row other than the last write

MODEL_pipeline_decode_compete_source := model/murphi/rf_pipeline.m
MODEL_pipeline_decode_compete_edits := $(MODEL_NO_WATCHDOG);s/^  DECODE_FAULT: 0;/  DECODE_FAULT: 3;/;$(MODEL_SEVEN);$(MODEL_SHORT_AGE)
MODEL_pipeline_decode_compete_options := --deadlock-detection off --bound 20
MODEL_pipeline_decode_compete_expect := read returned a row other than the last write

# a lone write under a stream of reads of other rows of its bank
MODEL_pipeline_write_age_source := model/murphi/rf_pipeline.m
MODEL_pipeline_write_age_edits := $(MODEL_NO_DATA);$(MODEL_WRITE_BOUND);$(MODEL_FOCUS)
MODEL_pipeline_write_age_options := --deadlock-detection stuck --bound 40
MODEL_pipeline_write_age_expect :=

MODEL_pipeline_write_age_release_source := model/murphi/rf_pipeline.m
MODEL_pipeline_write_age_release_edits := $(MODEL_NO_DATA);$(MODEL_WRITE_BOUND);$(MODEL_FOCUS);s/^  AGE_LIMIT: 16;/  AGE_LIMIT: 0;/
MODEL_pipeline_write_age_release_options := --deadlock-detection stuck --bound 40
MODEL_pipeline_write_age_release_expect := write waited STALL_LIMIT edges

MODEL_pipeline_write_age_bound_source := model/murphi/rf_pipeline.m
MODEL_pipeline_write_age_bound_edits := $(MODEL_NO_DATA);$(MODEL_WRITE_BOUND_LESS);$(MODEL_FOCUS)
MODEL_pipeline_write_age_bound_options := --deadlock-detection stuck --bound 40
MODEL_pipeline_write_age_bound_expect := write waited STALL_LIMIT edges

# Listed miss, as in make model: the variant no longer stalls, so this run fails. It comes last so
# that the other runs still report.
MODEL_pipeline_ready_predict_source := model/murphi/rf_pipeline.m
MODEL_pipeline_ready_predict_edits := $(MODEL_NO_DATA);s/^  READY_PREDICT: 0;/  READY_PREDICT: 1;/;$(MODEL_FOCUS)
MODEL_pipeline_ready_predict_options := --deadlock-detection stuck --bound 40
MODEL_pipeline_ready_predict_expect := request waited STALL_LIMIT edges

.PHONY: model model-murphi model-python model-trace

model: model-python model-murphi

# Each edit must change one line, so that a renamed constant cannot leave a run on the default model.
define murphi_run
$(MURPHI_DIR)/$(1).log: $$(MODEL_$(1)_source) mk/model.mk
	@mkdir -p $(MURPHI_DIR)
	sed -e '$$(MODEL_$(1)_edits)' $$(MODEL_$(1)_source) > $(MURPHI_DIR)/$(1).m
	@edits=$$$$(printf '%s' '$$(MODEL_$(1)_edits)' | grep -o 's/^' | wc -l); \
	  changed=$$$$(diff $$(MODEL_$(1)_source) $(MURPHI_DIR)/$(1).m | grep -c '^>'); \
	  [ $$$$edits -eq $$$$changed ] || { echo "MURPHI FAIL $(1): $$$$edits edits changed $$$$changed lines"; exit 1; }
	$$(RUMUR) --threads $$(MODEL_THREADS) $$(MODEL_$(1)_options) --output $(MURPHI_DIR)/$(1).c $(MURPHI_DIR)/$(1).m
	$$(MODEL_CC) $$(MODEL_CFLAGS) -o $(MURPHI_DIR)/$(1) $(MURPHI_DIR)/$(1).c -lpthread
	@if [ -z "$$(MODEL_$(1)_expect)" ]; then \
	  timeout 300 $(MURPHI_DIR)/$(1) > $(MURPHI_DIR)/$(1).run 2>&1 || { tail -40 $(MURPHI_DIR)/$(1).run; echo "MURPHI FAIL $(1)"; exit 1; }; \
	  grep -q 'No error found' $(MURPHI_DIR)/$(1).run || { echo "MURPHI FAIL $(1)"; exit 1; }; \
	else \
	  if timeout 300 $(MURPHI_DIR)/$(1) > $(MURPHI_DIR)/$(1).run 2>&1; then echo "MURPHI FAIL $(1): expected '$$(MODEL_$(1)_expect)'"; exit 1; fi; \
	  grep -q '$$(MODEL_$(1)_expect)' $(MURPHI_DIR)/$(1).run || { tail -20 $(MURPHI_DIR)/$(1).run; echo "MURPHI FAIL $(1)"; exit 1; }; \
	fi
	@grep -E 'states, .* rules fired' $(MURPHI_DIR)/$(1).run | tail -1
	mv $(MURPHI_DIR)/$(1).run $$@
	@echo "MURPHI PASS $(1)$$(if $$(MODEL_$(1)_expect), (found: $$(MODEL_$(1)_expect)))"
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call murphi_run,$(run))))

model-murphi: $(foreach run,$(MODEL_RUNS),$(MURPHI_DIR)/$(run).log)

# cycle-model figures, and the trace check on the model's own trace and on a corrupted one
model-python:
	@mkdir -p $(MODEL_DIR)
	$(PYTHON) model/vesoul_rf_model.py predict | tee $(MODEL_DIR)/predict.txt
	$(PYTHON) model/vesoul_rf_model.py trace --seed 1 > $(MODEL_DIR)/trace_seed1.txt
	$(MODEL_CHECK) --trace $(MODEL_DIR)/trace_seed1.txt
	@if $(MODEL_CHECK) --trace $(MODEL_DIR)/trace_seed1.txt --corrupt-output 100; then \
	  echo "MODEL CHECK did not catch a corrupted set"; exit 1; fi

# The bench's +test=random traffic never ages a write, so the sustained and lone-write runs are
# traced as well. Each must agree with the model edge for edge, and must not with an arbiter
# that has no age limit.
MODEL_TRACE_SEEDS := 2 3 4 5 6 7 8
MODEL_AGED_TESTS := sustained write_age

model-trace:
	$(MODEL_CHECK) --build $(MODEL_DIR)/bench --seed 1
	@for seed in $(MODEL_TRACE_SEEDS); do \
	  $(MODEL_CHECK) --bench $(MODEL_BENCH) --seed $$seed || exit 1; done
	@for test in $(MODEL_AGED_TESTS); do \
	  echo "+test=$$test"; \
	  $(MODEL_CHECK) --bench $(MODEL_BENCH) --test $$test || exit 1; \
	  if $(MODEL_CHECK) --bench $(MODEL_BENCH) --test $$test --age-limit 0; then \
	    echo "MODEL CHECK did not catch an arbiter without the age limit in +test=$$test"; exit 1; fi; done
	@if $(MODEL_CHECK) --bench $(MODEL_BENCH) --seed 1 --corrupt-output 100; then \
	  echo "MODEL CHECK did not catch a corrupted set"; exit 1; fi
	@if $(MODEL_CHECK) --bench $(MODEL_BENCH) --seed 1 --corrupt-edge 100; then \
	  echo "MODEL CHECK did not catch a set one edge late"; exit 1; fi
	@$(MODEL_CHECK) --bench $(MODEL_BENCH) --seed 1 --corrupt-ready 100; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "MODEL CHECK did not catch a wrong wb_ready (exit $$status)"; exit 1; fi
	@if $(MODEL_CHECK) --bench $(MODEL_BENCH) --seed 1 --write-decode pins; then \
	  echo "MODEL CHECK did not catch the write decode of the earlier RTL"; exit 1; fi
