# ECO 1, the write age limit, on the release 1.0 database
#
# The release's RTL, bench and models stay as they are. eco/eco1-*.patch apply, in name order, to a
# copy of them under $(ECO1_SRC), and the ECO's sign-off configuration reads that copy.
ECO1 ?= $(BUILD)/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1-*.patch))
ECO1_COPIED = rtl tb model tests design.json
PYTHON ?= python3

.PHONY: eco1-src eco1-synth

$(ECO1)/stamps/src: FORCE
	@mkdir -p $(@D)
	@{ sha256sum mk/eco1.mk scripts/eco_design.py $(ECO1_PATCHES) $$(find $(ECO1_COPIED) -type f | sort); } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

$(ECO1_SRC)/.applied: $(ECO1)/stamps/src
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $(ECO1)/design.json
	touch $@

eco1-src: $(ECO1_SRC)/.applied

# Reference netlist of the patched RTL, synthesized with the release's settings. It serves only as
# the equivalence reference (files.synth): the layout is changed by flow/eco1_edit.tcl.
eco1-synth: $(ECO1_SRC)/.applied
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO1)/synth \
		FLOW_RTL="$$(ls $(ECO1_SRC)/rtl/*.v | sort | tr '\n' ' ')" THREADS=$(THREADS)

# Layout. The netlist edit (flow/eco1_edit.tcl) starts from the release database and lists the
# nets it changed; flow/eco_route.py routes them with every other net held and flow/eco_finish.tcl
# fills the gaps. Its result is the routed input of the released timing ECO rounds, final
# database, GDS and views, which run on the ECO's folder unchanged, with 6_route.odb named as
# made here.
ECO1_FLOW = $(ECO1)/flow
ECO1_RESULTS = $(ECO1_FLOW)/results
ECO1_START ?= $(FLOW_RESULTS)/final.odb
ECO1_ENV = FLOW_BUILD=$(abspath $(ECO1_FLOW)) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) THREADS=$(THREADS) DROUTE_END_ITER=$(DROUTE_END_ITER)

.PHONY: eco1-layout eco1-handoff

$(ECO1)/stamps/edit: $(ECO1_START) FORCE
	$(call backend_stamp,$< flow/eco1_edit.tcl flow/corners.tcl flow/eco_route.py flow/eco_route.tcl \
		flow/eco_finish.tcl flow/route_mend.tcl,)

$(ECO1_FLOW)/6_route.odb: $(ECO1)/stamps/edit
	@mkdir -p $(ECO1_FLOW)/logs $(ECO1_FLOW)/reports
	rm -f $@ $(ECO1_FLOW)/6_eco_repaired.odb $(ECO1_FLOW)/6_eco_routed.odb $(ECO1_FLOW)/6_eco.odb
	$(ECO1_ENV) ECO1_START=$(abspath $(ECO1_START)) /usr/bin/time -f 'eco1_edit %e s %M kB' \
		-o $(ECO1_FLOW)/logs/eco1_edit.time $(OPENROAD) -no_init -exit -threads $(THREADS) \
		-log $(ECO1_FLOW)/logs/eco1_edit.log flow/eco1_edit.tcl > /dev/null \
		|| { tail -20 $(ECO1_FLOW)/logs/eco1_edit.log; exit 1; }
	grep '^eco1:' $(ECO1_FLOW)/logs/eco1_edit.log
	$(ECO1_ENV) /usr/bin/time -f 'eco1_route %e s %M kB' -o $(ECO1_FLOW)/logs/eco1_route.time \
		$(OPENROAD) -python -exit flow/eco_route.py > $(ECO1_FLOW)/logs/eco1_route.log 2>&1 \
		|| { tail -20 $(ECO1_FLOW)/logs/eco1_route.log; exit 1; }
	grep '^eco route:' $(ECO1_FLOW)/logs/eco1_route.log
	$(ECO1_ENV) /usr/bin/time -f 'eco1_finish %e s %M kB' -o $(ECO1_FLOW)/logs/eco1_finish.time \
		$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(ECO1_FLOW)/logs/eco1_finish.log \
		flow/eco_finish.tcl > /dev/null || { tail -20 $(ECO1_FLOW)/logs/eco1_finish.log; exit 1; }
	cp $(ECO1_FLOW)/reports/6_eco_nets.txt $(ECO1_FLOW)/reports/eco1_nets.txt
	cp $(ECO1_FLOW)/reports/6_eco_cells.txt $(ECO1_FLOW)/reports/eco1_cells.txt
	mv $(ECO1_FLOW)/6_eco.odb $@

# timing ECO rounds, final database, GDS and Liberty of the flow, as for the release
eco1-layout: $(ECO1_FLOW)/6_route.odb
	$(MAKE) --no-print-directory gds views FLOW_BUILD=$(ECO1_FLOW) -o $(ECO1_FLOW)/6_route.odb

eco1-handoff:
	$(MAKE) --no-print-directory handoff FLOW_BUILD=$(ECO1_FLOW) HANDOFF=$(ECO1)/handoff

# Release 1.1's LEF and Liberty, committed beside release 1.0's and judged by the ECO's [[rebuilt]]
.PHONY: eco1-handoff-commit
eco1-handoff-commit:
	@mkdir -p views/release-1.1
	cp $(ECO1)/handoff/vesoul_rf.lef $(foreach corner,ss tt ff,$(ECO1)/handoff/vesoul_rf_$(corner).lib) views/release-1.1/

# ECO sign-off: the build, the signoff command on signoff/vesoul_rf_eco1.toml and the own checks on
# the ECO's database, each step logged as make signoff logs the release's. The floorplan and the
# clock tree are the release's, so the ECO's folder links their databases.
ECO1_CONFIG = signoff/vesoul_rf_eco1.toml
ECO1_STEPS_DIR = $(BUILD)/signoff/eco1-steps
ECO1_SIGNOFF_OUT = $(BUILD)/signoff/vesoul_rf-eco1
ECO1_STEPS = build signoff clock-report scan-sim xcheck-netlist check-floorplan check-cells view-check \
	bist-netlist
# the two chains nearest to the new flops take all 20 (flow/eco1_edit.tcl)
ECO1_CHAIN_SPREAD = 11

define eco1_step
	@mkdir -p $(ECO1_STEPS_DIR) && echo "== eco1 $(1)" && \
		{ /usr/bin/time -f 'eco1_$(1) %e s %M kB' -o $(ECO1_STEPS_DIR)/$(1).time sh -c '$(2)'; \
			echo $$? > $(ECO1_STEPS_DIR)/$(1).status; } 2>&1 | tee $(ECO1_STEPS_DIR)/$(1).log
endef

.PHONY: eco1-signoff eco1-build eco1-signoff-run eco1-signoff-own

eco1-build: eco1-src eco1-synth eco1-layout
	$(MAKE) --no-print-directory eco1-handoff

eco1-signoff:
	$(call eco1_step,build,$(MAKE) --no-print-directory eco1-build)
	@$(MAKE) --no-print-directory -j2 eco1-signoff-run eco1-signoff-own

eco1-signoff-run:
	$(call eco1_step,signoff,signoff run $(ECO1_CONFIG) --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_ARGS))

eco1-signoff-own:
	ln -sfn $(abspath $(FLOW_BUILD)/5_cts.odb) $(ECO1_FLOW)/5_cts.odb
	ln -sfn $(abspath $(FLOW_BUILD)/2_floorplan.odb) $(ECO1_FLOW)/2_floorplan.odb
	$(call eco1_step,clock-report,$(MAKE) --no-print-directory clock-report FLOW_BUILD=$(ECO1_FLOW) \
		THREADS=$(OWN_THREADS) -o $(ECO1_FLOW)/5_cts.odb -o $(ECO1_RESULTS)/final.odb)
	$(call eco1_step,scan-sim,SCAN_NETLIST=$(ECO1_RESULTS)/vesoul_rf.v $(MAKE) --no-print-directory scan-sim \
		SCAN_DB=$(ECO1_RESULTS)/final.odb SCAN_BUILD=$(ECO1)/scan)
	$(call eco1_step,xcheck-netlist,$(MAKE) --no-print-directory xcheck-netlist \
		XCHECK_NETLIST=$(ECO1_RESULTS)/vesoul_rf.v XCHECK_NETLIST_TB=$(ECO1_SRC)/tests/xcheck/vesoul_rf_xcheck_tb.v \
		XCHECK_NETLIST_BUILD=$(ECO1)/xcheck_netlist)
	$(call eco1_step,check-floorplan,$(OPENROAD) -python -no_init -exit scripts/check_floorplan.py \
		--require-scan --chain-spread $(ECO1_CHAIN_SPREAD) $(ECO1_FLOW)/2_floorplan.odb $(ECO1_RESULTS)/final.odb)
	$(call eco1_step,check-cells,$(OPENROAD) -python -no_init -exit scripts/check_cells.py $(ECO1_RESULTS)/final.odb)
	$(call eco1_step,view-check,$(MAKE) --no-print-directory view-check THREADS=$(OWN_THREADS) \
		FLOW_BUILD=$(ECO1_FLOW) VIEW_CHECK_DIR=$(ECO1)/handoff VIEW_CHECK_BUILD=$(ECO1)/view_check)
	$(call eco1_step,bist-netlist,$(MAKE) --no-print-directory bist-netlist BIST_RESULTS=$(ECO1_RESULTS) \
		BIST_BUILD=$(ECO1)/bist)

# Layout picture of the ECO's final database with the region of the new cells outlined, and a close
# view of that region with each new cell outlined
.PHONY: eco1-picture
eco1-picture:
	@mkdir -p $(ECO1_FLOW)/reports
	FLOW_BUILD=$(abspath $(ECO1_FLOW)) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -gui flow/picture.tcl > $(ECO1_FLOW)/logs/final_picture.log 2>&1
	$(OPENROAD) -python -exit scripts/eco_picture.py boxes $(ECO1_RESULTS)/final.odb \
		$(ECO1_FLOW)/reports/eco1_cells.txt $(ECO1_FLOW)/reports/eco1_boxes.txt > /dev/null
	$(PYTHON_EXE) scripts/eco_picture.py draw $(ECO1_FLOW)/reports/final_full.png \
		$(ECO1_FLOW)/reports/eco1_boxes.txt $(ECO1_FLOW)/reports/final.png $(ECO1_FLOW)/reports/eco1_cells.png
	rm -f $(ECO1_FLOW)/reports/final_full.png
