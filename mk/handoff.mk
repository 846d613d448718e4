# Hand-off views for chip integration, from the final database in the flow's results folder
BUILD ?= build
THREADS ?= 4
ORFS_FLOW ?= /opt/orfs/flow
PLATFORM_DIR ?= $(ORFS_FLOW)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3
FLOW_BUILD ?= $(BUILD)/flow
FLOW_SDC ?= constraints/flow.sdc
FLOW_RESULTS = $(FLOW_BUILD)/results
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift bist
HANDOFF_SDC_DIR = $(dir $(FLOW_SDC))
HANDOFF_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/vesoul_rf_$(corner).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/vesoul_rf_$(corner).spef)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/vesoul_rf_$(mode).sdc)
HANDOFF_FILES = $(HANDOFF)/vesoul_rf.gds $(HANDOFF)/vesoul_rf.lef $(HANDOFF)/vesoul_rf.v \
	$(HANDOFF)/vesoul_rf_phys.v $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF)/vesoul_rf_spares.csv

.PHONY: handoff handoff-commit FORCE
.PRECIOUS: $(HANDOFF)/stamps/sdc_% $(HANDOFF)/stamps/lib_%

handoff: $(HANDOFF_FILES)

# The hand-off reads the results folder as it stands and never remakes it, so that it is built from
# exactly the database that was signed off. On a new build, make gds first.
define handoff_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new || { rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

HANDOFF_ENV = FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) \
	HANDOFF=$(abspath $(HANDOFF)) \
	THREADS=$(THREADS)

# Each session's wall time and peak memory go to logs/NAME.time, as for the flow's stages.
handoff_time = /usr/bin/time -f '$(1) %e s %M kB' -o $(HANDOFF)/logs/$(1).time

define handoff_session
	@mkdir -p $(HANDOFF)/logs
	$(HANDOFF_ENV) $(3) $(call handoff_time,$(2)) $(OPENROAD) -no_init -exit -threads $(THREADS) \
		-log $(HANDOFF)/logs/$(2).log $(1)
endef

# Timer view of the kit
# The kit's clock gates give their falling GCLK arc the condition (ENA) + (!ENA * SE). With SE held
# at 1 the timer then passes no clock through the gate (a one-gate test gave no arrival at its
# flop), so in the shift mode every gated flop is left unclocked. Sign-off times a copy of the
# sequential libraries without that condition, and the hand-off timing sessions do the same through
# a platform folder of links in which those libraries are mended copies.
HANDOFF_PLATFORM = $(HANDOFF)/work/platform
HANDOFF_TIMING = PLATFORM_DIR=$(abspath $(HANDOFF_PLATFORM))
HANDOFF_SEQ_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_220123.lib)

$(HANDOFF)/stamps/platform: FORCE
	$(call handoff_stamp,$(HANDOFF_SEQ_LIBS))

$(HANDOFF_PLATFORM)/lib/NLDM: $(HANDOFF)/stamps/platform
	rm -rf $(HANDOFF_PLATFORM)
	mkdir -p $@
	ln -s $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/liberty_suppressions.tcl $(HANDOFF_PLATFORM)/
	ln -s $(PLATFORM_DIR)/lib/NLDM/* $@/
	for lib in $(notdir $(HANDOFF_SEQ_LIBS)); do \
		rm $@/$$lib; \
		sed '/combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d;}' $(PLATFORM_DIR)/lib/NLDM/$$lib > $@/$$lib; \
		! cmp -s $(PLATFORM_DIR)/lib/NLDM/$$lib $@/$$lib || { echo "$$lib: no clock gate arc to mend"; rm -rf $(HANDOFF_PLATFORM); exit 1; }; \
	done

# GDS
$(HANDOFF)/stamps/gds: FORCE
	$(call handoff_stamp,$(FLOW_RESULTS)/final.gds)

$(HANDOFF)/vesoul_rf.gds: $(HANDOFF)/stamps/gds
	rm -f $@
	cp --no-preserve=mode $(FLOW_RESULTS)/final.gds $@

# netlists and the tool's abstract
$(HANDOFF)/stamps/views: FORCE
	$(call handoff_stamp,$(FLOW_RESULTS)/final.odb flow/handoff_views.tcl)

$(HANDOFF)/vesoul_rf.v $(HANDOFF)/vesoul_rf_phys.v $(HANDOFF)/work/abstract.lef &: $(HANDOFF)/stamps/views
	$(call handoff_session,flow/handoff_views.tcl,views)

# LEF abstract with the supply straps and bump sites as pins, checked against the netlist's ports,
# the pin edges of doc/interface.rst and the database's straps. It is removed when the check fails.
# Seen to fail, run with --check in place of --abstract and --out, on copies with the PIN block of
# req_tag[3] deleted ("signal req_tag[3] has no pin", "OpenDB reads 2314 pins for 2315 ports"),
# with req_valid moved 5 um inside the west edge, and with the M8 straps of VDD deleted.
$(HANDOFF)/stamps/lef: FORCE
	$(call handoff_stamp,$(FLOW_RESULTS)/final.odb scripts/handoff_lef.py signoff/vesoul_rf.bumps.toml doc/interface.rst $(HANDOFF_TECH_LEF))

$(HANDOFF)/vesoul_rf.lef: $(HANDOFF)/stamps/lef $(HANDOFF)/work/abstract.lef $(HANDOFF)/vesoul_rf.v
	@mkdir -p $(HANDOFF)/logs
	rm -f $@
	$(call handoff_time,lef) $(OPENROAD) -python -no_init -exit scripts/handoff_lef.py $(FLOW_RESULTS)/final.odb \
		--abstract $(HANDOFF)/work/abstract.lef --netlist $(HANDOFF)/vesoul_rf.v \
		--tech-lef $(HANDOFF_TECH_LEF) --out $@ > $(HANDOFF)/logs/lef.log 2>&1 \
		|| { grep -E '^(FAIL|Error|Traceback)' $(HANDOFF)/logs/lef.log; rm -f $@; exit 1; }
	@grep '^ok' $(HANDOFF)/logs/lef.log

# Parasitics. Sign-off extracts once with the kit's one set of rules, with the kit's via
# resistances, and times all three corners on that file. The flow's final extraction is the same
# apart from its date line, so each corner gets a copy of it.
$(HANDOFF)/stamps/spef: FORCE
	$(call handoff_stamp,$(FLOW_RESULTS)/vesoul_rf.spef)

$(HANDOFF)/vesoul_rf_%.spef: $(HANDOFF)/stamps/spef
	rm -f $@
	cp --no-preserve=mode $(FLOW_RESULTS)/vesoul_rf.spef $@

# SDC of each mode, resolved at SS and checked against the project's SDC at SS. The FF session
# only measures the clock arrival for the header. The file is removed when the check fails.
# Seen to fail, run by hand as in the recipe with HANDOFF_SDC set to a copy of vesoul_rf_func.sdc
# whose -max output delay of opnd_src0[5] was raised by 10 ps ("port:opnd_src0[5] setup slack
# 328.193848 ps, 338.194092 ps with the project's SDC").
$(HANDOFF)/stamps/sdc_%: FORCE
	$(call handoff_stamp,$(FLOW_RESULTS)/final.odb $(wildcard $(HANDOFF_SDC_DIR)*.sdc) flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl flow/handoff_slack.tcl flow/corners.tcl)

$(HANDOFF)/vesoul_rf_%.sdc: $(HANDOFF)/stamps/sdc_% $(HANDOFF)/vesoul_rf_ss.spef $(HANDOFF)/vesoul_rf_ff.spef \
		$(HANDOFF_PLATFORM)/lib/NLDM
	rm -f $@
	$(call handoff_session,flow/handoff_sdc.tcl,sdc_$*_ff,$(HANDOFF_TIMING) HANDOFF_MODE=$* HANDOFF_CORNER=ff \
		HANDOFF_PROJECT_SDC=$(abspath $(HANDOFF_SDC_DIR)$*.sdc))
	$(call handoff_session,flow/handoff_sdc.tcl,sdc_$*_ss,$(HANDOFF_TIMING) HANDOFF_MODE=$* HANDOFF_CORNER=ss \
		HANDOFF_PROJECT_SDC=$(abspath $(HANDOFF_SDC_DIR)$*.sdc))
	$(call handoff_session,flow/handoff_sdc_check.tcl,sdc_$*_check,$(HANDOFF_TIMING) HANDOFF_MODE=$* \
		HANDOFF_SDC=$(abspath $@)) || { rm -f $@; exit 1; }

# Liberty timing models, one corner a session, in the functional mode. write_timing_model gives
# VDD and VSS as plain input pins, so scripts/handoff_liberty.py turns them into pg_pin groups at
# the voltage of the kit's own libraries at that corner. It was seen to fail, run by hand, on the
# SS model with the FF library ("nom_voltage 0.63 V, the kit's VDD is 0.77 V at this corner") and
# on its own output ("already has supply groups").
handoff_kit_liberty = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))_nldm_220122.lib.gz

$(HANDOFF)/stamps/lib_%: FORCE
	$(call handoff_stamp,$(FLOW_RESULTS)/final.odb flow/handoff_liberty.tcl flow/corners.tcl scripts/handoff_liberty.py $(call handoff_kit_liberty,$*))

$(HANDOFF)/vesoul_rf_%.lib: $(HANDOFF)/stamps/lib_% $(HANDOFF)/vesoul_rf_%.spef $(HANDOFF)/vesoul_rf_func.sdc \
		$(HANDOFF_PLATFORM)/lib/NLDM
	rm -f $@ $(HANDOFF)/work/vesoul_rf_$*.lib
	$(call handoff_session,flow/handoff_liberty.tcl,lib_$*,$(HANDOFF_TIMING) HANDOFF_CORNER=$*)
	$(PYTHON) scripts/handoff_liberty.py $(HANDOFF)/work/vesoul_rf_$*.lib --corner $* \
		--kit-liberty $(call handoff_kit_liberty,$*) --out $@ || { rm -f $@; exit 1; }

# Committed copies of the abstract, the timing models and the list of spare groups. Each carries
# its generated-file header from the build, and sign-off's rebuilt check compares them with a fresh
# make handoff.
handoff-commit: $(HANDOFF)/vesoul_rf.lef $(HANDOFF_LIBS) $(HANDOFF)/vesoul_rf_spares.csv
	@mkdir -p views
	cp $^ views/
