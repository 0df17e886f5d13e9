include tools/verify.mk

.PHONY: scan_shift scan_shift_catches reset_sim reset_sim_catches scan_records

VERIFY := $(BUILD)/verify
CELL_MODELS := $(VERIFY)/cells.v
SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv

# the last netlist of the flow, read from TARGET_INPUT like the targets: final.v once the level is routed,
# placed.v before
last_netlist = $(TARGET_INPUT)/$(1)/$(if $(shell test $(TARGET_INPUT)/$(1)/final.v -nt $(TARGET_INPUT)/$(1)/placed.v && echo routed),final.v,placed.v)

# every netlist of a level, partitions first
level_netlists = $(foreach block,$(BLOCKS_$(1)),$(call last_netlist,$(block))) $(call last_netlist,$(1))
level_define_rhodora_adj := TOP_LEVEL
CHAINS_adj_channel := 16
CHAINS_rhodora_adj := 82

# the core reset, then each lane and transmit reset of every channel alone
RESETS_adj_channel := 6
RESETS_rhodora_adj := 21

# a flop of the level's own logic bypassed in its chain, and the reset synchronizer left without reset
BREAK_CHAIN := 3
BREAK_POSITION := 100
BREAK_RESET := u_rst_sync_core.*
RESET_PROBE_adj_channel := req_ready
RESET_PROBE_rhodora_adj := lookup_ready

$(CELL_MODELS): scripts/verify/cell_models.sh
	scripts/verify/cell_models.sh $@

# $(1) level, $(2) testbench, $(3) log, $(4) netlists, $(5) plusargs
simulate = SIM_TOP=$(2) SIM_FILES="$(CELL_MODELS) $(SRAM_MODELS) $(4) scripts/verify/$(2).sv" \
  SIM_DEFINES="$(level_define_$(1))" SIM_GATES=1 SIM_ARGS="$(5)" SIM_LOG=$(3) $(NETLIST_SIM)

define verify_rules
$(VERIFY)/$(1)/chains.txt: scripts/verify/scan_chains.tcl $(TARGET_INPUT)/$(1)/scan_chains.txt $(call last_netlist,$(1)) \
  $(foreach block,$(BLOCKS_$(1)),$(TARGET_INPUT)/$(block)/scan_chains.txt)
	tclsh scripts/verify/scan_chains.tcl $(TARGET_INPUT)/$(1) "$(foreach block,$(BLOCKS_$(1)),$(TARGET_INPUT)/$(block))" $$@ \
	  $(call last_netlist,$(1))

$(VERIFY)/$(1)/scan_shift.txt: $(CELL_MODELS) $(SRAM_MODELS) $(call level_netlists,$(1)) $(VERIFY)/$(1)/chains.txt \
  scripts/verify/scan_shift_tb.sv $(NETLIST_SIM_FILES) FORCE
	@rm -f $$@
	$(call simulate,$(1),scan_shift_tb,$$@.log,$(call level_netlists,$(1)),chains=$(VERIFY)/$(1)/chains.txt) \
	  || { grep -v ' pass$$$$' $$@.log | tail -30; exit 1; }
	grep '^chain\|^scan shift' $$@.log
	grep -q '^scan shift: $(CHAINS_$(1)) chains, 0 failed,' $$@.log
	mv $$@.log $$@

$(VERIFY)/$(1)/scan_shift_catches.txt: $(CELL_MODELS) $(SRAM_MODELS) $(call level_netlists,$(1)) $(VERIFY)/$(1)/chains.txt \
  scripts/verify/scan_shift_tb.sv scripts/verify/break_netlist.tcl $(NETLIST_SIM_FILES) FORCE
	@rm -f $$@
	tclsh scripts/verify/break_netlist.tcl chain $(call last_netlist,$(1)) $(VERIFY)/$(1)/broken_chain.v \
	  $(TARGET_INPUT)/$(1)/scan_chains.txt $(BREAK_CHAIN) $(BREAK_POSITION)
	$(call simulate,$(1),scan_shift_tb,$$@.log,$(filter-out $(call last_netlist,$(1)),$(call level_netlists,$(1))) \
	  $(VERIFY)/$(1)/broken_chain.v,chains=$(VERIFY)/$(1)/chains.txt); \
	  status=$$$$?; rm -f $(VERIFY)/$(1)/broken_chain.v; test $$$$status -eq 1
	flops=$$$$(awk '$$$$1 == $(BREAK_CHAIN) { print $$$$2 }' $(VERIFY)/$(1)/chains.txt); \
	  grep "^chain *$(BREAK_CHAIN) .* FAIL first known bit after $$$$((flops - 1)) shifts$$$$" $$@.log
	grep '^scan shift: $(CHAINS_$(1)) chains, 1 failed,' $$@.log
	mv $$@.log $$@

$(VERIFY)/$(1)/reset_sim.txt: $(CELL_MODELS) $(SRAM_MODELS) $(call level_netlists,$(1)) scripts/verify/reset_tb.sv tb/rhodora_adj_ports.svh \
  $(NETLIST_SIM_FILES) FORCE
	@rm -f $$@
	$(call simulate,$(1),reset_tb,$$@.log,$(call level_netlists,$(1))) || { tail -50 $$@.log; exit 1; }
	grep '^x start: [1-9][0-9]* output checks see x or z' $$@.log
	grep '^reset check: $(RESETS_$(1)) of $(RESETS_$(1)) resets, 0 faults$$$$' $$@.log
	mv $$@.log $$@

$(VERIFY)/$(1)/reset_sim_catches.txt: $(CELL_MODELS) $(SRAM_MODELS) $(call level_netlists,$(1)) scripts/verify/reset_tb.sv tb/rhodora_adj_ports.svh \
  scripts/verify/break_netlist.tcl $(NETLIST_SIM_FILES) FORCE
	@rm -f $$@
	@mkdir -p $(VERIFY)/$(1)
	tclsh scripts/verify/break_netlist.tcl reset $(call last_netlist,$(1)) $(VERIFY)/$(1)/broken_reset.v '$(BREAK_RESET)'
	$(call simulate,$(1),reset_tb,$$@.log,$(filter-out $(call last_netlist,$(1)),$(call level_netlists,$(1))) \
	  $(VERIFY)/$(1)/broken_reset.v); \
	  status=$$$$?; rm -f $(VERIFY)/$(1)/broken_reset.v; test $$$$status -eq 1
	grep '^after the core reset: FAIL' $$@.log
	grep '^  $(RESET_PROBE_$(1)) is x or z after the core reset: ' $$@.log
	grep '^reset check: 1 of $(RESETS_$(1)) resets, [1-9][0-9]* faults$$$$' $$@.log
	mv $$@.log $$@
endef

$(foreach level,$(LEVELS),$(eval $(call verify_rules,$(level))))

scan_shift: $(foreach level,$(CHECK_LEVELS),$(VERIFY)/$(level)/scan_shift.txt)
scan_shift_catches: $(foreach level,$(CHECK_LEVELS),$(VERIFY)/$(level)/scan_shift_catches.txt)
reset_sim: $(foreach level,$(CHECK_LEVELS),$(VERIFY)/$(level)/reset_sim.txt)
reset_sim_catches: $(foreach level,$(CHECK_LEVELS),$(VERIFY)/$(level)/reset_sim_catches.txt)

# the chain table from small records, and a record with a line that must be refused
scan_records:
	@mkdir -p $(VERIFY)
	@rm -f $(VERIFY)/unparsed.txt
	tclsh scripts/verify/scan_chains.tcl tests/cases/verify/records tests/cases/verify/partition $(VERIFY)/records.txt
	diff tests/cases/verify/records/expected.txt $(VERIFY)/records.txt
	tclsh scripts/verify/scan_chains.tcl tests/cases/verify/unparsed tests/cases/verify/partition $(VERIFY)/unparsed.txt \
	  > $(VERIFY)/unparsed.log 2>&1; test $$? -eq 1
	grep '^tests/cases/verify/unparsed/scan_chains.txt: line not understood: chain 0 ended early$$' $(VERIFY)/unparsed.log
	test ! -e $(VERIFY)/unparsed.txt
