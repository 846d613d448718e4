# Reference model and Murphi checks (make model, outside CI)
# Tools come from the machine: rumur (Debian package rumur), gcc, python3.

MODEL_DIR := build/model
MURPHI_DIR := $(MODEL_DIR)/murphi
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS ?= 4
PYTHON ?= python3

# name, source, constant edits, rumur options, expected error text (empty for a pass)
MURPHI_RUNS := order order_same_edge_both order_no_same_edge_hold \
	pipeline_data pipeline_no_read_hold pipeline_progress pipeline_focus \
	pipeline_ready_predict pipeline_stale_decode pipeline_write_wait \
	pipeline_decode_younger pipeline_decode_same_edge pipeline_decode_compete

order_source := model/murphi/rf_order.m
order_edits :=
order_options := --deadlock-detection stuck
order_expect :=

order_same_edge_both_source := model/murphi/rf_order.m
order_same_edge_both_edits := s/^  MUTATION: 0;/  MUTATION: 1;/
order_same_edge_both_options := --deadlock-detection stuck
order_same_edge_both_expect := deadlock

order_no_same_edge_hold_source := model/murphi/rf_order.m
order_no_same_edge_hold_edits := s/^  MUTATION: 0;/  MUTATION: 2;/
order_no_same_edge_hold_options := --deadlock-detection stuck
order_no_same_edge_hold_expect := read returned a row other than the last write

pipeline_data_source := model/murphi/rf_pipeline.m
pipeline_data_edits := s/^  WATCHDOG: 1;/  WATCHDOG: 0;/;s/^  TRAFFIC: 0;/  TRAFFIC: 7;/
pipeline_data_options := --deadlock-detection off --bound 20
pipeline_data_expect :=

pipeline_no_read_hold_source := model/murphi/rf_pipeline.m
pipeline_no_read_hold_edits := s/^  WATCHDOG: 1;/  WATCHDOG: 0;/;s/^  NO_READ_HOLD: 0;/  NO_READ_HOLD: 1;/;s/^  TRAFFIC: 0;/  TRAFFIC: 7;/
pipeline_no_read_hold_options := --deadlock-detection off --bound 20
pipeline_no_read_hold_expect := read returned a row other than the last write

pipeline_progress_source := model/murphi/rf_pipeline.m
pipeline_progress_edits := s/^  DATA: 1;/  DATA: 0;/;s/^  TRAFFIC: 0;/  TRAFFIC: 7;/
pipeline_progress_options := --deadlock-detection stuck --bound 24
pipeline_progress_expect :=

pipeline_focus_source := model/murphi/rf_pipeline.m
pipeline_focus_edits := s/^  DATA: 1;/  DATA: 0;/;s/^  ROWS: 1;/  ROWS: 2;/;s/^  REGISTERS: 2;/  REGISTERS: 4;/;s/^  FOCUS: 0;/  FOCUS: 1;/
pipeline_focus_options := --deadlock-detection stuck --bound 40
pipeline_focus_expect :=

pipeline_ready_predict_source := model/murphi/rf_pipeline.m
pipeline_ready_predict_edits := s/^  DATA: 1;/  DATA: 0;/;s/^  READY_PREDICT: 0;/  READY_PREDICT: 1;/;s/^  ROWS: 1;/  ROWS: 2;/;s/^  REGISTERS: 2;/  REGISTERS: 4;/;s/^  FOCUS: 0;/  FOCUS: 1;/
pipeline_ready_predict_options := --deadlock-detection stuck --bound 40
pipeline_ready_predict_expect := request waited STALL_LIMIT edges

pipeline_stale_decode_source := model/murphi/rf_pipeline.m
pipeline_stale_decode_edits := s/^  DATA: 1;/  DATA: 0;/;s/^  STALE_DECODE: 0;/  STALE_DECODE: 1;/;s/^  TRAFFIC: 0;/  TRAFFIC: 7;/
pipeline_stale_decode_options := --deadlock-detection stuck --bound 24
pipeline_stale_decode_expect := request waited STALL_LIMIT edges

pipeline_write_wait_source := model/murphi/rf_pipeline.m
pipeline_write_wait_edits := s/^  DATA: 1;/  DATA: 0;/;s/^  WRITE_WATCHDOG: 0;/  WRITE_WATCHDOG: 1;/;s/^  ROWS: 1;/  ROWS: 2;/;s/^  REGISTERS: 2;/  REGISTERS: 4;/;s/^  FOCUS: 0;/  FOCUS: 1;/
pipeline_write_wait_options := --deadlock-detection stuck --bound 40
pipeline_write_wait_expect := write waited STALL_LIMIT edges

pipeline_decode_younger_source := model/murphi/rf_pipeline.m
pipeline_decode_younger_edits := s/^  DATA: 1;/  DATA: 0;/;s/^  DECODE_FAULT: 0;/  DECODE_FAULT: 1;/;s/^  TRAFFIC: 0;/  TRAFFIC: 7;/
pipeline_decode_younger_options := --deadlock-detection stuck --bound 24
pipeline_decode_younger_expect := request waited STALL_LIMIT edges

pipeline_decode_same_edge_source := model/murphi/rf_pipeline.m
pipeline_decode_same_edge_edits := s/^  WATCHDOG: 1;/  WATCHDOG: 0;/;s/^  DECODE_FAULT: 0;/  DECODE_FAULT: 2;/;s/^  TRAFFIC: 0;/  TRAFFIC: 7;/
pipeline_decode_same_edge_options := --deadlock-detection off --bound 20
pipeline_decode_same_edge_expect := read returned a row other than the last write

pipeline_decode_compete_source := model/murphi/rf_pipeline.m
pipeline_decode_compete_edits := s/^  WATCHDOG: 1;/  WATCHDOG: 0;/;s/^  DECODE_FAULT: 0;/  DECODE_FAULT: 3;/;s/^  TRAFFIC: 0;/  TRAFFIC: 7;/
pipeline_decode_compete_options := --deadlock-detection off --bound 20
pipeline_decode_compete_expect := read returned a row other than the last write

.PHONY: model model-murphi model-python model-trace

model: model-python model-murphi

# Each run writes its verifier log; a run with an expected error passes only when it fails with that error.
define murphi_run
$(MURPHI_DIR)/$(1).log: $$($(1)_source) mk/model.mk
	@mkdir -p $(MURPHI_DIR)
	sed -e '$$($(1)_edits)' $$($(1)_source) > $(MURPHI_DIR)/$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) $$($(1)_options) --output $(MURPHI_DIR)/$(1).c $(MURPHI_DIR)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MURPHI_DIR)/$(1) $(MURPHI_DIR)/$(1).c -lpthread
	@if [ -z "$$($(1)_expect)" ]; then \
	  timeout 300 $(MURPHI_DIR)/$(1) > $(MURPHI_DIR)/$(1).run 2>&1 || { tail -40 $(MURPHI_DIR)/$(1).run; echo "MURPHI FAIL $(1)"; exit 1; }; \
	  grep -q 'No error found' $(MURPHI_DIR)/$(1).run || { echo "MURPHI FAIL $(1)"; exit 1; }; \
	else \
	  if timeout 300 $(MURPHI_DIR)/$(1) > $(MURPHI_DIR)/$(1).run 2>&1; then echo "MURPHI FAIL $(1): expected '$$($(1)_expect)'"; exit 1; fi; \
	  grep -q '$$($(1)_expect)' $(MURPHI_DIR)/$(1).run || { tail -20 $(MURPHI_DIR)/$(1).run; echo "MURPHI FAIL $(1)"; exit 1; }; \
	fi
	@grep -E 'states, .* rules fired' $(MURPHI_DIR)/$(1).run | tail -1
	mv $(MURPHI_DIR)/$(1).run $$@
	@echo "MURPHI PASS $(1)$$(if $$($(1)_expect), (found: $$($(1)_expect)))"
endef

$(foreach run,$(MURPHI_RUNS),$(eval $(call murphi_run,$(run))))

model-murphi: $(foreach run,$(MURPHI_RUNS),$(MURPHI_DIR)/$(run).log)

# Cycle-model figures, and the trace check run on the model's own traces and on a corrupted one
model-python:
	@mkdir -p $(MODEL_DIR)
	$(PYTHON) model/vesoul_rf_model.py predict | tee $(MODEL_DIR)/predict.txt
	$(PYTHON) model/vesoul_rf_model.py trace --seed 1 > $(MODEL_DIR)/trace_seed1.txt
	$(PYTHON) tests/model_check.py --trace $(MODEL_DIR)/trace_seed1.txt
	@if $(PYTHON) tests/model_check.py --trace $(MODEL_DIR)/trace_seed1.txt --corrupt-output 100; then \
	  echo "MODEL CHECK did not catch a corrupted set"; exit 1; fi

# Agreement of the testbench's +test=random runs with the model, in data and edge for edge
TRACE_SEEDS := 2 3 4 5 6 7 8
model-trace:
	$(PYTHON) tests/model_check.py --seed 1
	@for seed in $(TRACE_SEEDS); do \
	  $(PYTHON) tests/model_check.py --bench $(MODEL_DIR)/bench/vesoul_rf_bench --seed $$seed || exit 1; done
	@if $(PYTHON) tests/model_check.py --bench $(MODEL_DIR)/bench/vesoul_rf_bench --seed 1 --corrupt-output 100; then \
	  echo "MODEL CHECK did not catch a corrupted set"; exit 1; fi
	@if $(PYTHON) tests/model_check.py --bench $(MODEL_DIR)/bench/vesoul_rf_bench --seed 1 --corrupt-edge 100; then \
	  echo "MODEL CHECK did not catch a set one edge late"; exit 1; fi
	@$(PYTHON) tests/model_check.py --bench $(MODEL_DIR)/bench/vesoul_rf_bench --seed 1 --corrupt-ready 100; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "MODEL CHECK did not catch a wrong wb_ready (exit $$status)"; exit 1; fi
	@if $(PYTHON) tests/model_check.py --bench $(MODEL_DIR)/bench/vesoul_rf_bench --seed 1 --write-decode pins; then \
	  echo "MODEL CHECK did not catch the write decode of the earlier RTL"; exit 1; fi
