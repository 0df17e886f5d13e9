include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build

# the build folder may be a link to a cache that a new machine lacks
$(shell mkdir -p "$$(readlink -f $(BUILD))")

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth place abstracts views floorplan_check floorplan_check_negative equivalence \
  equivalence_catches check model clean FORCE

all: place

LEVELS := adj_channel rhodora_adj

# sources and constraints of each level
RTL_COMMON := rtl/common/adj_pkg.sv $(filter-out rtl/common/adj_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_adj_channel := $(RTL_COMMON) $(sort $(wildcard rtl/channel/*.sv))
RTL_rhodora_adj := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv))
SDC_adj_channel ?= constraints/adj_channel_func.sdc
SDC_rhodora_adj ?= constraints/rhodora_adj_func.sdc

# the top places the partition by its placed abstract
BLOCKS_adj_channel :=
BLOCKS_rhodora_adj := adj_channel
block_lefs = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/$(block).lef)
block_libs = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/$(block)_ss.lib)

FLOW_COMMON := flow/common.tcl flow/asap7.tcl tools/tools.mk $(PNR_HOOKS)

# environment of every stage of a level
stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  SDC_FILE=$(SDC_$(1)) BLOCK_LEFS="$(call block_lefs,$(1))" BLOCK_LIBS="$(call block_libs,$(1))"

equivalence_env = $(call stage_env,$(1)) RTL_FILES="$(RTL_$(1))" NETLIST=$(BUILD)/$(1)/placed.v \
  STAGES=$(BUILD)/$(1)/synth_stages

# A stage reruns when the content of its inputs changes, not their dates: each stage
# depends on a stamp that holds the sums of its inputs and is rewritten only when they differ.
# $(1) level, $(2) stamp name, $(3) input files, $(4) settings that count too
define stamp
$(BUILD)/$(1)/stamps/$(2): $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(3); echo '$(4) $(TOOL_VERSIONS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(1) level, $(2) stage script, $(3) checkpoint read, $(4) files written, $(5) further inputs
define layout_stage
$(call stamp,$(1),$(2),flow/$(2).tcl flow/$(1).tcl $(FLOW_COMMON) $(BUILD)/$(1)/$(3) $(5) $(call block_lefs,$(1)) $(call block_libs,$(1)),$(THREADS))
$(addprefix $(BUILD)/$(1)/,$(4)) &: $(BUILD)/$(1)/stamps/$(2)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(call stage_env,$(1)) $(PNR) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

define level_rules
$(call stamp,$(1),synth,$(RTL_$(1)) $(SDC_$(1)) $(SYNTH_SCRIPT) flow/asap7.tcl tools/tools.mk $(call block_libs,$(1)),$(THREADS))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(call stage_env,$(1)) RTL_FILES="$(RTL_$(1))" $(SYNTH) > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }

$(call layout_stage,$(1),floorplan,1_synth.v,2_floorplan.odb)
$(call layout_stage,$(1),pdn,2_floorplan.odb,3_pdn.odb)
$(call layout_stage,$(1),scan_swap,3_pdn.odb,4_scan_swap.odb)
$(call layout_stage,$(1),place_global,4_scan_swap.odb,5_global.odb,$(SDC_$(1)))
$(call layout_stage,$(1),scan_stitch,5_global.odb,6_scan_stitch.odb scan_chains.txt,flow/scan_trace.tcl)
$(call layout_stage,$(1),place_detail,6_scan_stitch.odb,7_placed.odb placed.def placed.v,$(SDC_$(1)))
$(call layout_stage,$(1),report_timing,7_placed.odb,reports/timing_ss.txt,$(SDC_$(1)))

$(call stamp,$(1),picture,scripts/layout_picture.tcl $(BUILD)/$(1)/placed.def $(call block_lefs,$(1)),)
$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/stamps/picture
	LEFS="$(LEF_FILES) $(call block_lefs,$(1))" DEF=$(BUILD)/$(1)/placed.def PICTURE=$$@ \
	  $(PICTURE) scripts/layout_picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }

$(BUILD)/$(1)/reports/floorplan_check.txt: scripts/floorplan_check.tcl flow/$(1).tcl $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/scan_chains.txt FORCE
	@rm -f $$@
	$(call stage_env,$(1)) CHECK_SET="$(CHECK_SET)" $(PNR) scripts/floorplan_check.tcl > $$@.log 2>&1 || { grep -v '^pass' $$@.log | tail -20; exit 1; }
	mv $$@.log $$@

$(BUILD)/$(1)/reports/equivalence.txt: $(BUILD)/$(1)/placed.v $(BUILD)/$(1)/1_synth.v $(RTL_$(1)) $(call block_libs,$(1)) $(EQUIVALENCE_FILES)
	$(call equivalence_env,$(1)) WORK_DIR=$(BUILD)/$(1)/equivalence REPORT=$$@ \
	  $(EQUIVALENCE) > $(BUILD)/$(1)/logs/equivalence.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/equivalence.log; exit 1; }

$(BUILD)/$(1)/reports/equivalence_catches.txt: $(BUILD)/$(1)/placed.v $(BUILD)/$(1)/1_synth.v $(RTL_$(1)) $(call block_libs,$(1)) $(EQUIVALENCE_FILES)
	$(call equivalence_env,$(1)) WORK_DIR=$(BUILD)/$(1)/equivalence_catches REPORT=$$@ \
	  $(EQUIVALENCE_CATCHES) > $(BUILD)/$(1)/logs/equivalence_catches.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/equivalence_catches.log; exit 1; }
endef

LEF_FILES := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef fakeram_256x64.lef)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# placed abstract of the partition: its LEF, and a timing view for each corner in a session of its own
VIEW_CORNERS := SS TT FF
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

$(eval $(call stamp,adj_channel,abstract_lef,flow/abstract_lef.tcl flow/adj_channel.tcl $(FLOW_COMMON) $(BUILD)/adj_channel/7_placed.odb,))
$(BUILD)/adj_channel/adj_channel.lef: $(BUILD)/adj_channel/stamps/abstract_lef
	$(call stage_env,adj_channel) $(PNR) flow/abstract_lef.tcl > $(BUILD)/adj_channel/logs/abstract_lef.log 2>&1 || { tail -20 $(BUILD)/adj_channel/logs/abstract_lef.log; exit 1; }

define timing_view
$(call stamp,adj_channel,abstract_$(1),flow/abstract.tcl flow/adj_channel.tcl $(FLOW_COMMON) $(BUILD)/adj_channel/7_placed.odb $(SDC_adj_channel),$(THREADS))
$(BUILD)/adj_channel/adj_channel_$(call lower,$(1)).lib: $(BUILD)/adj_channel/stamps/abstract_$(1)
	$(call stage_env,adj_channel) CORNER=$(1) $(PNR) flow/abstract.tcl > $(BUILD)/adj_channel/logs/abstract_$(1).log 2>&1 || { tail -20 $(BUILD)/adj_channel/logs/abstract_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

PARTITION_VIEWS := $(BUILD)/adj_channel/adj_channel.lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/adj_channel/adj_channel_$(call lower,$(corner)).lib)

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.def $(BUILD)/$(level)/reports/timing_ss.txt $(BUILD)/$(level)/placed.png)
abstracts: $(PARTITION_VIEWS)
floorplan_check: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/floorplan_check.txt)

# The check must fail on settings that break the targets: a lower utilization and a routing layer above
# the partition's limit, each of which it has to name.
floorplan_check_negative: $(BUILD)/adj_channel/placed.def $(BUILD)/adj_channel/scan_chains.txt
	@rm -f $(BUILD)/adj_channel/reports/$@.txt
	$(call stage_env,adj_channel) CHECK_SET="utilization=0.5 max_routing_layer=M7" $(PNR) scripts/floorplan_check.tcl \
	  > $(BUILD)/adj_channel/reports/$@.log 2>&1; test $$? -eq 1
	grep -q '^FAIL  outline utilization setting 0.5,' $(BUILD)/adj_channel/reports/$@.log
	grep -q '^FAIL  signal routing up to M7,' $(BUILD)/adj_channel/reports/$@.log
	grep -q '^2 failed$$' $(BUILD)/adj_channel/reports/$@.log
	mv $(BUILD)/adj_channel/reports/$@.log $(BUILD)/adj_channel/reports/$@.txt

# the last netlist of the flow against the RTL, for LEVEL or for every level
CHECK_LEVELS = $(or $(LEVEL),$(LEVELS))
equivalence: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/reports/equivalence.txt)
equivalence_catches: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/reports/equivalence_catches.txt)

# hand-off views built so far; GDS and SPEF come with routing
VIEWS := $(BUILD)/views
VIEW_FILES := $(foreach level,$(LEVELS),$(VIEWS)/$(level).v $(VIEWS)/$(level)_func.sdc $(VIEWS)/$(level)_shift.sdc) \
  $(addprefix $(VIEWS)/,$(notdir $(PARTITION_VIEWS)))

$(VIEWS)/%.v: $(BUILD)/%/placed.v
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/adj_channel.lef: $(BUILD)/adj_channel/adj_channel.lef
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/adj_channel_%.lib: $(BUILD)/adj_channel/adj_channel_%.lib
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEW_FILES)
	cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)) > manifest.txt
	@echo "views in $(VIEWS): placed netlists, constraints of both modes, the partition's LEF and its SS, TT and FF Liberty"
	@echo "not built yet: GDS, SPEF and the top's own LEF and Liberty, which follow routing"

# the project's test command, as CI runs it
FUNCTION_CHECKS ?= lock,design,bench,mutants
check:
	FUNCTION_CHECKS=$(FUNCTION_CHECKS) BUILD=$(BUILD) scripts/ci_checks.sh

# protocol models, outside CI
model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(VIEWS)
