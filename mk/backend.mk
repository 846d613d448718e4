# Stages after placement: clock tree, routing, final database, GDS and hand-off views
BUILD ?= build
THREADS ?= 4
# detailed-route pass limit (flow/route.tcl)
DROUTE_END_ITER ?= 30
# timing ECO on the routed database (flow/eco.tcl): repair, or none to pass the database through
ECO ?= repair
# ECO rounds at most; each round's result is checked by the next (flow/eco_rounds.sh). In run
# route-7 the rounds found 28, 6 and 2 nets to repair, so 4 rounds could end on an unchecked repair.
ECO_ROUNDS ?= 6
RECOVER ?= vt

ORFS_FLOW ?= /opt/orfs/flow
PLATFORM_DIR ?= $(ORFS_FLOW)/platforms/asap7
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
FLOW_BUILD ?= $(BUILD)/flow
FLOW_SDC ?= constraints/flow.sdc
FLOW_RESULTS = $(FLOW_BUILD)/results
VIEW_SDC ?= constraints/func.sdc
BACKEND_SDC_FILES = $(wildcard $(dir $(FLOW_SDC))*.sdc)

.PHONY: cts grt route eco skew recover final gds views final-picture clock-report FORCE

cts: $(FLOW_BUILD)/5_cts.odb
grt: $(FLOW_BUILD)/6_1_grt.odb
route: $(FLOW_BUILD)/6_route.odb
eco: $(FLOW_BUILD)/6_eco.odb
skew: $(FLOW_BUILD)/6_skew.odb
recover: $(FLOW_BUILD)/6_recover.odb
final: $(FLOW_RESULTS)/final.odb
gds: $(FLOW_RESULTS)/final.gds
views: $(FLOW_RESULTS)/vesoul_rf_ss.lib $(FLOW_RESULTS)/vesoul_rf_ff.lib

# A stamp holds the hash of a stage's inputs and is rewritten only when that changes.
define backend_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

BACKEND_ENV = FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	VIEW_SDC=$(abspath $(VIEW_SDC)) \
	THREADS=$(THREADS) \
	DROUTE_END_ITER=$(DROUTE_END_ITER) \
	ECO=$(ECO)

define backend_stage
	@mkdir -p $(FLOW_BUILD)/logs
	$(BACKEND_ENV) $(3) $(call stage_time,$(2)) $(OPENROAD) -no_init -exit -threads $(THREADS) \
		-log $(FLOW_BUILD)/logs/$(2).log $(1)
endef

# clock tree and timing repair
$(FLOW_BUILD)/stamps/5_cts: $(FLOW_BUILD)/4_place.odb FORCE
	$(call backend_stamp,$< $(BACKEND_SDC_FILES) flow/cts.tcl flow/spares.tcl flow/trunk_rule.tcl flow/clock_gates.tcl flow/clock_tree.tcl flow/clock_arrival.tcl flow/corners.tcl,)

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/stamps/5_cts
	$(call backend_stage,flow/cts.tcl,5_cts)

# global route and repair
$(FLOW_BUILD)/stamps/6_1_grt: $(FLOW_BUILD)/5_cts.odb FORCE
	$(call backend_stamp,$< $(BACKEND_SDC_FILES) flow/grt.tcl flow/corners.tcl,)

$(FLOW_BUILD)/6_1_grt.odb: $(FLOW_BUILD)/stamps/6_1_grt
	$(call backend_stage,flow/grt.tcl,6_1_grt)

# detailed route and fill
$(FLOW_BUILD)/stamps/6_route: $(FLOW_BUILD)/6_1_grt.odb FORCE
	$(call backend_stamp,$< flow/route.tcl flow/route_setup.tcl flow/route_finish.tcl flow/route_mend.tcl flow/corners.tcl,$(DROUTE_END_ITER))

$(FLOW_BUILD)/6_route.odb: $(FLOW_BUILD)/stamps/6_route
	$(call backend_stage,flow/route.tcl,6_route)

# Threshold-voltage recovery where the routed database has setup slack, ahead of the timing ECO (flow/recover.tcl): swaps
# within one footprint, so no wire changes. RECOVER=none passes the database through.
$(FLOW_BUILD)/stamps/6_recover: $(FLOW_BUILD)/6_route.odb FORCE
	$(call backend_stamp,$< $(BACKEND_SDC_FILES) flow/recover.tcl flow/eco_extract.tcl flow/corners.tcl,$(RECOVER))

$(FLOW_BUILD)/6_recover.odb: $(FLOW_BUILD)/stamps/6_recover
	$(call backend_stage,flow/eco_extract.tcl,6_recover_extract,ECO_INPUT=6_route.odb EXTRACT_SPEF=6_recover_before.spef)
	$(call backend_stage,flow/recover.tcl,6_recover,RECOVER=$(RECOVER))

# timing ECO on extracted parasitics
$(FLOW_BUILD)/stamps/6_eco: $(FLOW_BUILD)/6_recover.odb FORCE
	$(call backend_stamp,$< $(BACKEND_SDC_FILES) flow/eco_rounds.sh flow/eco_extract.tcl flow/eco.tcl flow/eco_route.py flow/eco_route.tcl flow/eco_finish.tcl flow/route_mend.tcl flow/corners.tcl,$(ECO) $(ECO_ROUNDS))

# Rounds of repair and route, the ECO's nets routed with every other net held (flow/eco_route.py),
# until a round finds nothing to repair.
$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/stamps/6_eco
	$(BACKEND_ENV) ECO_ROUNDS=$(ECO_ROUNDS) OPENROAD=$(OPENROAD) bash flow/eco_rounds.sh

# Clock skew repair on the ECO's result (flow/skew.tcl): the drivers of the latest core_clk sinks
# one threshold flavour faster, no wire changed; then the skew at both corners on the same
# parasitics (scripts/clock_report.tcl, the specification's limits) and the timing at both corners
# (flow/skew_check.tcl).
$(FLOW_BUILD)/stamps/6_skew: $(FLOW_BUILD)/6_eco.odb FORCE
	$(call backend_stamp,$< $(BACKEND_SDC_FILES) flow/skew.tcl flow/skew_check.tcl flow/eco_extract.tcl flow/clock_arrival.tcl scripts/clock_report.tcl flow/corners.tcl,)

$(FLOW_BUILD)/6_skew.odb: $(FLOW_BUILD)/stamps/6_skew
	rm -f $@
	$(call backend_stage,flow/eco_extract.tcl,6_skew_extract,ECO_INPUT=6_eco.odb EXTRACT_SPEF=6_skew_before.spef)
	$(call backend_stage,flow/skew.tcl,6_skew)
	$(call backend_stage,flow/skew_check.tcl,6_skew_check)
	for corner in ss ff; do \
	  CLOCK_DB=$(FLOW_BUILD)/6_skew.odb CLOCK_SPEF=$(FLOW_BUILD)/reports/6_skew_before.spef CLOCK_CORNER=$$corner \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/clock_report.tcl \
	    > $(FLOW_BUILD)/logs/6_skew_clock_$$corner.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/logs/6_skew_clock_$$corner.log; rm -f $@; exit 1; }; \
	  grep -E '^(core_clk|PASS)' $(FLOW_BUILD)/logs/6_skew_clock_$$corner.log; \
	done

# final database, netlist and parasitics
$(FLOW_BUILD)/stamps/final: $(FLOW_BUILD)/6_skew.odb FORCE
	$(call backend_stamp,$< $(BACKEND_SDC_FILES) flow/final.tcl flow/corners.tcl,)

$(FLOW_RESULTS)/final.odb: $(FLOW_BUILD)/stamps/final
	$(call backend_stage,flow/final.tcl,final)

# GDS
# The layer map and LEFs come from the platform's KLayout technology. Its LEF paths are
# written relative to the DEF's folder, since KLayout resolves them from there and drops the
# vias with only a warning otherwise. The SRAM has no layout and stays an empty cell.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x256.lef
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/stamps/gds: $(FLOW_RESULTS)/final.odb FORCE
	$(call backend_stamp,$< $(FLOW_RESULTS)/final.def $(PLATFORM_DIR)/KLayout/asap7.lyt $(GDS_LEFS) $(GDS_CELLS),)

$(FLOW_RESULTS)/final.gds: $(FLOW_BUILD)/stamps/gds
	@mkdir -p $(FLOW_BUILD)/objects $(FLOW_BUILD)/logs
	$(PYTHON_EXE) $(ORFS_FLOW)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(FLOW_BUILD)/objects/klayout.lyt \
		--lef-files $(GDS_LEFS) \
		--reference-dir $(FLOW_RESULTS)
	rm -f $@
	GDS_ALLOW_EMPTY='fakeram7_256x256' $(KLAYOUT) -zz \
		-rd design_name=vesoul_rf \
		-rd in_def=$(abspath $(FLOW_RESULTS)/final.def) \
		-rd in_files="$(GDS_CELLS)" \
		-rd seal_file="" \
		-rd out_file=$(abspath $@) \
		-rd tech_file=$(abspath $(FLOW_BUILD)/objects/klayout.lyt) \
		-rd layer_map="" \
		-r $(ORFS_FLOW)/util/def2stream.py > $(FLOW_BUILD)/logs/gds.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@# KLayout reads the DEF at its own unit and drops blockage shapes, which is harmless. Any
	@# other warning, such as a LEF that was not found, means lost vias or cells.
	@! grep -i -E 'warn|error' $(FLOW_BUILD)/logs/gds.log | grep -v -e 'Matches GDS_ALLOW_EMPTY' \
		-e 'DEF UNITS does not match reader DBU' -e "purpose 'BLK'"
	@test -s $@

# hand-off views, one corner a session
$(FLOW_BUILD)/stamps/views: $(FLOW_RESULTS)/final.odb FORCE
	$(call backend_stamp,$< $(BACKEND_SDC_FILES) flow/views.tcl flow/corners.tcl,$(VIEW_SDC))

$(FLOW_RESULTS)/vesoul_rf_ss.lib $(FLOW_RESULTS)/vesoul_rf_ff.lib &: $(FLOW_BUILD)/stamps/views
	$(call backend_stage,flow/views.tcl,views_ss,VIEW_CORNER=ss)
	$(call backend_stage,flow/views.tcl,views_ff,VIEW_CORNER=ff)
	cp $(VIEW_SDC) $(dir $(VIEW_SDC))common.sdc $(FLOW_RESULTS)/

# layout picture of the final database
final-picture: $(FLOW_RESULTS)/final.odb
	@mkdir -p $(FLOW_BUILD)/reports
	rm -f $(FLOW_BUILD)/reports/final.png $(FLOW_BUILD)/reports/final_full.png
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -gui flow/picture.tcl > $(FLOW_BUILD)/logs/final_picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/reports/final_full.png $(FLOW_BUILD)/reports/final.png 4 \
		$(FLOW_BUILD)/reports/final_marks.txt 0.1
	rm -f $(FLOW_BUILD)/reports/final_full.png
	@test -s $(FLOW_BUILD)/reports/final.png || { echo "no layout picture"; exit 1; }

# core_clk insertion and skew at both corners, on the tree and on the extracted final database
clock-report: $(FLOW_BUILD)/5_cts.odb $(FLOW_RESULTS)/final.odb
	@mkdir -p $(FLOW_BUILD)/reports
	for corner in ss ff; do \
	  CLOCK_DB=$(FLOW_BUILD)/5_cts.odb CLOCK_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/clock_report.tcl \
	    > $(FLOW_BUILD)/reports/clock_5_cts_$$corner.rpt 2>&1; echo "exit $$?" >> $(FLOW_BUILD)/reports/clock_5_cts_$$corner.rpt; \
	  CLOCK_DB=$(FLOW_RESULTS)/final.odb CLOCK_SPEF=$(FLOW_RESULTS)/vesoul_rf.spef CLOCK_CORNER=$$corner \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/clock_report.tcl \
	    > $(FLOW_BUILD)/reports/clock_final_$$corner.rpt 2>&1; echo "exit $$?" >> $(FLOW_BUILD)/reports/clock_final_$$corner.rpt; \
	done
	grep -h -E '^(core_clk|apb_clk|PASS|FAIL|clock report|exit)' $(FLOW_BUILD)/reports/clock_*.rpt
	! grep -q -E '^exit [^0]' $(FLOW_BUILD)/reports/clock_*.rpt
