include tools/gate.mk

.PHONY: gate gate_negative

GATE_SCRIPTS := scripts/gate/route_gate.tcl flow/common.tcl flow/asap7.tcl tools/gate.mk $(PNR_HOOKS)
GATE = GATE_OPEN_CHECK="$(GATE_OPEN_CHECK)" $(PNR) scripts/gate/route_gate.tcl

# routed layout of LEVEL, or of every level, after its final reports
gate: $(foreach level,$(or $(LEVEL),$(LEVELS)),$(BUILD)/$(level)/reports/gate.txt)

$(BUILD)/%/reports/gate.txt: $(GATE_SCRIPTS) flow/%.tcl $(BUILD)/%/final.def $(BUILD)/%/reports/route_detail.txt \
  $(BUILD)/%/reports/final_ss.txt $(BUILD)/%/reports/final_ff.txt constraints/%_func.sdc constraints/%_shift.sdc signoff/pending
	@rm -f $@
	$(call stage_env,$*) $(GATE) > $@.log 2>&1 || { grep '^FAIL\|^open\|^      \|routed layout:' $@.log | tail -60; exit 1; }
	@grep '^open\|routed layout:' $@.log
	mv $@.log $@

# The gate on faults planted in copies of the routed partition's layout, constraints and reports. It
# passes only if the gate names each fault.
GATE_NEGATIVE := $(BUILD)/adj_channel/gate_negative

gate_negative: $(GATE_SCRIPTS) scripts/gate/negative.sh scripts/gate/plant_faults.py $(wildcard tests/cases/gate/*) \
  $(BUILD)/adj_channel/final.def $(BUILD)/adj_channel/reports/route_detail.txt
	@rm -rf $(GATE_NEGATIVE)
	$(call stage_env,adj_channel) GATE_OPEN_CHECK="$(GATE_OPEN_CHECK)" GATE="$(PNR) scripts/gate/route_gate.tcl" \
	  OUT=$(GATE_NEGATIVE) MACRO_LEF=$(PLATFORM_DIR)/lef/fakeram_256x64.lef PYTHON=$(PYTHON_EXE) scripts/gate/negative.sh
