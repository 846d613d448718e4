# Four-state reset check on a gate netlist in Icarus Verilog (make xcheck-netlist)
BUILD ?= build
IVERILOG ?= iverilog
VVP ?= vvp
YOSYS ?= yosys

XCHECK_NETLIST ?= $(FLOW_RESULTS)/vesoul_rf.v
# The RTL ties scan_out to 0, and +scan_stitched leaves it unchecked on a netlist.
XCHECK_NETLIST_TB ?= tests/xcheck/vesoul_rf_xcheck_tb.v
XCHECK_NETLIST_BUILD ?= $(BUILD)/xcheck_netlist
XCHECK_NETLIST_TIMEOUT ?= 600
XCHECK_NETLIST_MODELS = tests/scan/cell_models.v tb/models/fakeram7_256x256.v

# Standard cells are modelled from the kit's Liberty at run time, as for the scan shift. Clock gates
# and well taps have no function there and come from tests/scan.
XCHECK_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

# Seen to fail with XCHECK_NETLIST=build/xcheck_netlist/bad/vesoul_rf.v, a copy of the release netlist whose flop u_wb_buffer.ready_q (behind wb_ready) has its D pin tied to its own QN net by sed.
.PHONY: xcheck-netlist

xcheck-netlist:
	@mkdir -p $(XCHECK_NETLIST_BUILD)
	@for file in $(XCHECK_NETLIST) $(XCHECK_NETLIST_TB) $(XCHECK_NETLIST_MODELS); do \
		test -s $$file || { echo "XCHECK FAIL: no file at $$file"; exit 1; }; \
	done
	@test $(words $(XCHECK_LIBERTY)) -eq 15 || \
		{ echo "XCHECK FAIL: found $(words $(XCHECK_LIBERTY)) of 15 TT Liberty files in $(PLATFORM_DIR)/lib/NLDM"; exit 1; }
	@rm -f $(XCHECK_NETLIST_BUILD)/cells.v $(XCHECK_NETLIST_BUILD)/vesoul_rf_xcheck $(XCHECK_NETLIST_BUILD)/sim.log
	@echo "netlist $(realpath $(XCHECK_NETLIST)), md5 $$(md5sum < $(XCHECK_NETLIST) | cut -d' ' -f1)"
	@echo "testbench $(realpath $(XCHECK_NETLIST_TB))"

# cell models
	@masters=$$(grep -oE '^ +[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL) ' $(XCHECK_NETLIST) | sort -u | \
		grep -vE '^ +(ICG|TAPCELL)' | tr -d ' ' | tr '\n' ' '); \
	test -n "$$masters" || { echo "XCHECK FAIL: no standard cells in $(XCHECK_NETLIST)"; exit 1; }; \
	$(YOSYS) -q -l $(XCHECK_NETLIST_BUILD)/cells.log \
		-p "$(foreach file,$(XCHECK_LIBERTY),read_liberty -ignore_miss_func $(file);) select $$masters; write_verilog -noattr -selected $(XCHECK_NETLIST_BUILD)/cells.v" \
		> /dev/null 2>&1 || { tail -5 $(XCHECK_NETLIST_BUILD)/cells.log; echo "XCHECK FAIL: cell models"; exit 1; }

# build
	@start=$$(date +%s); \
	$(IVERILOG) -g2012 -s vesoul_rf_xcheck_tb -o $(XCHECK_NETLIST_BUILD)/vesoul_rf_xcheck \
		$(XCHECK_NETLIST_TB) $(XCHECK_NETLIST) $(XCHECK_NETLIST_BUILD)/cells.v $(XCHECK_NETLIST_MODELS) \
		> $(XCHECK_NETLIST_BUILD)/compile.log 2>&1 \
		|| { tail -20 $(XCHECK_NETLIST_BUILD)/compile.log; echo "XCHECK FAIL: compile"; exit 1; }; \
	echo "compile $$(( $$(date +%s) - start )) s"

# run, with scan_out unchecked because the chains are stitched (+scan_stitched)
	@start=$$(date +%s); \
	timeout $(XCHECK_NETLIST_TIMEOUT) $(VVP) -n $(XCHECK_NETLIST_BUILD)/vesoul_rf_xcheck +scan_stitched > $(XCHECK_NETLIST_BUILD)/sim.log 2>&1; \
	status=$$?; cat $(XCHECK_NETLIST_BUILD)/sim.log; \
	echo "simulation $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { echo "XCHECK FAIL: simulator exit $$status"; exit 1; }; \
	grep -q '^XCHECK PASS$$' $(XCHECK_NETLIST_BUILD)/sim.log && ! grep -q -E 'XCHECK (FAIL|ERROR)' $(XCHECK_NETLIST_BUILD)/sim.log \
		|| { echo "XCHECK FAIL: no clean pass in $(XCHECK_NETLIST_BUILD)/sim.log"; exit 1; }
