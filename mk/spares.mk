# Spare cell groups: their check, the check's failing case and the hand-off list
BUILD ?= build
OPENROAD ?= openroad
FLOW_BUILD ?= $(BUILD)/flow
FLOW_RESULTS = $(FLOW_BUILD)/results
HANDOFF = $(BUILD)/handoff
SPARES_DB ?= $(FLOW_RESULTS)/final.odb
SPARES_NEGATIVE = $(BUILD)/spares_negative

.PHONY: check-spares check-spares-negative spare-list

check-spares:
	$(OPENROAD) -python -no_init -exit scripts/check_spares.py $(SPARES_DB)

# Failing case
# A copy of SPARES_DB in which the first spare flop's QN drives the D pin of the first scan flop.
# The database refuses a connection to a dont_touch cell (ODB-0369), so the flop is released first.
# check_spares.py must exit 1 (not 2) and name the planted net, and check_floorplan.py must count
# that flop as a flop outside the chains.
define SPARES_PLANT
import odb

database = odb.dbDatabase.create()
odb.read_db(database, "$(SPARES_DB)")
block = database.getChip().getBlock()
spare = next(inst for inst in block.getInsts() if inst.getName().startswith("spare_") and inst.getName().endswith("_dff"))
load = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")).findITerm("D")
net = odb.dbNet_create(block, "planted_spare_output")
spare.setDoNotTouch(False)
spare.findITerm("QN").connect(net)
load.disconnect()
load.connect(net)
odb.write_db(database, "$(SPARES_NEGATIVE)/planted.odb")
print(f"planted: {spare.getName()}/QN drives {load.getInst().getName()}/D")
endef

$(SPARES_NEGATIVE):
	mkdir -p $@

check-spares-negative: | $(SPARES_NEGATIVE)
	rm -f $(SPARES_NEGATIVE)/planted.odb
	$(file >$(SPARES_NEGATIVE)/plant.py,$(SPARES_PLANT))
	$(OPENROAD) -python -no_init -exit $(SPARES_NEGATIVE)/plant.py
	@$(OPENROAD) -python -no_init -exit scripts/check_spares.py $(SPARES_NEGATIVE)/planted.odb \
		> $(SPARES_NEGATIVE)/check_spares.log 2>&1; status=$$?; \
		grep -E '^(MISS|FAIL|ERROR)' $(SPARES_NEGATIVE)/check_spares.log; \
		test $$status -eq 1 && grep -q 'drives net planted_spare_output' $(SPARES_NEGATIVE)/check_spares.log \
		|| { echo "check-spares-negative FAIL: check_spares.py exited $$status on the planted database (expected 1)"; exit 1; }
	@$(OPENROAD) -python -no_init -exit scripts/check_floorplan.py $(FLOW_BUILD)/2_floorplan.odb \
		$(SPARES_NEGATIVE)/planted.odb > $(SPARES_NEGATIVE)/check_floorplan.log 2>&1; status=$$?; \
		grep -E '^MISS  every flop is a scan flop' $(SPARES_NEGATIVE)/check_floorplan.log; \
		test $$status -eq 1 && grep -q '^MISS  every flop is a scan flop (1 not, e.g. spare_' $(SPARES_NEGATIVE)/check_floorplan.log \
		|| { echo "check-spares-negative FAIL: check_floorplan.py exited $$status on the planted database (expected 1)"; exit 1; }
	@echo "check-spares-negative PASS: both checks fail on the planted spare"

# Hand-off list
# Like the other hand-off views, it is read from the results folder as it stands.
$(HANDOFF)/stamps/spares: FORCE
	$(call handoff_stamp,$(FLOW_RESULTS)/final.odb scripts/spare_list.py)

$(HANDOFF)/vesoul_rf_spares.csv: $(HANDOFF)/stamps/spares
	$(OPENROAD) -python -no_init -exit scripts/spare_list.py $(FLOW_RESULTS)/final.odb --out $@

spare-list: $(HANDOFF)/vesoul_rf_spares.csv
