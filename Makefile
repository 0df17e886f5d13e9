include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build

# the build folder may be a link to a cache that a new machine lacks
$(shell mkdir -p "$$(readlink -f $(BUILD))")

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: signoff all synth place pictures cts route_global route_detail finish gds route abstracts floorplan_check floorplan_check_negative equivalence bench_catches bench_channel40 \
  equivalence_catches check model clean FORCE

all: place

LEVELS := adj_channel rhodora_adj

# sources and constraints of each level
RTL_COMMON := rtl/common/adj_pkg.sv $(filter-out rtl/common/adj_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_adj_channel := $(RTL_COMMON) $(sort $(wildcard rtl/channel/*.sv))
RTL_rhodora_adj := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv))
SDC_adj_channel ?= constraints/adj_channel_func.sdc
SDC_rhodora_adj ?= constraints/rhodora_adj_func.sdc

# The top places the partition by the views of its routed layout. PARTITION_VIEWS=placed starts the
# top from the placed partition's abstract instead, ahead of its routing.
PARTITION_VIEWS ?= routed
view_suffix = $(if $(filter placed,$(PARTITION_VIEWS)),_placed)
BLOCKS_adj_channel :=
BLOCKS_rhodora_adj := adj_channel
block_lefs = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/$(block)$(view_suffix).lef)
block_libs = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/$(block)$(view_suffix)_ss.lib)
block_views = $(call block_lefs,$(1)) $(foreach block,$(BLOCKS_$(1)),$(foreach corner,ss tt ff,$(BUILD)/$(block)/$(block)$(view_suffix)_$(corner).lib))
block_scan_clocks = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/reports/scan_clock.txt)
block_gds = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/final.gds)

# threads of the routing stages, fixed for each level so that a route repeats exactly
ROUTE_THREADS_adj_channel ?= 8
ROUTE_THREADS_rhodora_adj ?= 8

FLOW_COMMON := flow/common.tcl flow/asap7.tcl flow/timing_queries.tcl tools/tools.mk $(PNR_HOOKS)

# environment of every stage of a level
stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  SDC_FILE=$(SDC_$(1)) BLOCK_LEFS="$(call block_lefs,$(1))" BLOCK_LIBS="$(call block_libs,$(1))"

# the equivalence proof takes the last netlist of the flow, the routed one unless EQUIVALENCE_STAGE=placed
EQUIVALENCE_STAGE ?= final
equivalence_env = $(call stage_env,$(1)) RTL_FILES="$(RTL_$(1))" NETLIST=$(BUILD)/$(1)/$(EQUIVALENCE_STAGE).v \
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

# $(1) level, $(2) stage script, $(3) checkpoint read, $(4) files written, $(5) further inputs,
# $(6) threads if not THREADS, $(7) stamp and log name if not the script's, $(8) further environment
define layout_stage
$(call stamp,$(1),$(or $(7),$(2)),flow/$(2).tcl flow/$(1).tcl $(FLOW_COMMON) $(BUILD)/$(1)/$(3) $(5) $(call block_views,$(1)),$(or $(6),$(THREADS)) $(8))
$(addprefix $(BUILD)/$(1)/,$(4)) &: $(BUILD)/$(1)/stamps/$(or $(7),$(2))
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(call stage_env,$(1)) $(8) $(call PNR_THREADS,$(or $(6),$(THREADS))) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(or $(7),$(2)).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(or $(7),$(2)).log; exit 1; }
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

$(call layout_stage,$(1),cts,7_placed.odb,8_cts.odb reports/cts.txt,$(SDC_$(1)) flow/scan_clock.tcl)
$(call layout_stage,$(1),shift_hold,8_cts.odb,8_shift_hold.odb reports/shift_hold.txt reports/scan_clock.txt,$(SDC_$(1)) $(subst _func,_shift,$(SDC_$(1))) flow/scan_clock.tcl flow/crossing_hold.tcl $(call block_scan_clocks,$(1)))
$(call layout_stage,$(1),route_global,8_shift_hold.odb,9_groute.odb reports/route_global.txt,$(SDC_$(1)))
$(call layout_stage,$(1),route_detail,9_groute.odb,10_routed.odb reports/route_detail.txt,$(SDC_$(1)) flow/routed.tcl,$(ROUTE_THREADS_$(1)))
$(call layout_stage,$(1),finish,$(ROUTED_$(1)),11_final.odb final.def final.v final.spef,$(SDC_$(1)),,,$(if $(filter-out 10_routed.odb,$(ROUTED_$(1))),ROUTED_CHECKPOINT=$(ROUTED_$(1))))
$(call layout_stage,$(1),report_final,11_final.odb,reports/final_ss.txt,$(SDC_$(1)) $(BUILD)/$(1)/final.spef,,report_final_SS,CORNER=SS)
$(call layout_stage,$(1),report_final,11_final.odb,reports/final_ff.txt,$(SDC_$(1)) $(BUILD)/$(1)/final.spef,,report_final_FF,CORNER=FF)

$(call stamp,$(1),gds,scripts/gds_merge.py $(BUILD)/$(1)/final.def $(call block_lefs,$(1)) $(call block_gds,$(1)),)
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stamps/gds
	DEF=$(BUILD)/$(1)/final.def TOP=$(1) LEFS="$(LEF_FILES) $(call block_lefs,$(1))" \
	  GDS="$(CELL_GDS) $(call block_gds,$(1))" TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt OUTPUT=$$@ \
	  $(GDS_MERGE) > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

$(call stamp,$(1),picture,scripts/layout_picture.tcl $(BUILD)/$(1)/placed.def $(call block_lefs,$(1)),)
$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/stamps/picture
	LEFS="$(LEF_FILES) $(call block_lefs,$(1))" DEF=$(BUILD)/$(1)/placed.def PICTURE=$$@ \
	  $(PICTURE) scripts/layout_picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }

$(call stamp,$(1),picture_final,scripts/layout_picture.tcl $(BUILD)/$(1)/final.def $(call block_lefs,$(1)),)
$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/stamps/picture_final
	LEFS="$(LEF_FILES) $(call block_lefs,$(1))" DEF=$(BUILD)/$(1)/final.def PICTURE=$$@ \
	  $(PICTURE) scripts/layout_picture.tcl > $(BUILD)/$(1)/logs/picture_final.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/picture_final.log; exit 1; }

$(BUILD)/$(1)/reports/floorplan_check.txt: scripts/floorplan_check.tcl flow/$(1).tcl $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/scan_chains.txt FORCE
	@rm -f $$@
	$(call stage_env,$(1)) CHECK_SET="$(CHECK_SET)" $(PNR) scripts/floorplan_check.tcl > $$@.log 2>&1 || { grep -v '^pass' $$@.log | tail -20; exit 1; }
	mv $$@.log $$@

$(BUILD)/$(1)/reports/equivalence.txt: $(BUILD)/$(1)/$(EQUIVALENCE_STAGE).v $(BUILD)/$(1)/1_synth.v $(RTL_$(1)) $(call block_libs,$(1)) $(EQUIVALENCE_FILES)
	$(call equivalence_env,$(1)) WORK_DIR=$(BUILD)/$(1)/equivalence REPORT=$$@ \
	  $(EQUIVALENCE) > $(BUILD)/$(1)/logs/equivalence.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/equivalence.log; exit 1; }

$(BUILD)/$(1)/reports/equivalence_catches.txt: $(BUILD)/$(1)/$(EQUIVALENCE_STAGE).v $(BUILD)/$(1)/1_synth.v $(RTL_$(1)) $(call block_libs,$(1)) $(EQUIVALENCE_FILES)
	$(call equivalence_env,$(1)) WORK_DIR=$(BUILD)/$(1)/equivalence_catches REPORT=$$@ \
	  $(EQUIVALENCE_CATCHES) > $(BUILD)/$(1)/logs/equivalence_catches.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/equivalence_catches.log; exit 1; }
endef

LEF_FILES := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef fakeram_256x64.lef)

# cell layouts for the GDS merge; the SRAM macros have none and stay empty cells
CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)
PYTHON_EXE ?= python3
GDS_MERGE = $(PYTHON_EXE) scripts/gds_merge.py

# After routing, the top takes surplus hold buffers off its input ports' paths (flow/trim_hold.tcl) and
# speeds up its side of the partition's boundary paths to their budgets (flow/budget_swap.tcl), and its
# finish reads that layout.
ROUTED_adj_channel := 10_routed.odb
ROUTED_rhodora_adj := 10_budgeted.odb

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(eval $(call layout_stage,rhodora_adj,hold_slack_shift,10_routed.odb,reports/hold_slack_shift.txt,$(SDC_rhodora_adj) \
  $(subst _func,_shift,$(SDC_rhodora_adj)) flow/routed.tcl))
$(eval $(call layout_stage,rhodora_adj,trim_hold,10_routed.odb,10_trimmed.odb reports/trim_hold.txt reports/trim_hold_buffers.txt,\
  $(SDC_rhodora_adj) flow/routed.tcl flow/hold_table.tcl $(BUILD)/rhodora_adj/reports/hold_slack_shift.txt,$(ROUTE_THREADS_rhodora_adj)))
$(eval $(call layout_stage,rhodora_adj,budget_swap,10_trimmed.odb,10_budgeted.odb reports/budget_swap.txt reports/budget_swap_timing.txt,\
  $(SDC_rhodora_adj) $(SDC_adj_channel) flow/routed.tcl flow/hold_table.tcl $(BUILD)/rhodora_adj/reports/hold_slack_shift.txt,$(ROUTE_THREADS_rhodora_adj),,\
  PARTITION_SDC=$(SDC_adj_channel)))

# Views of a level: its LEF, and a timing view for each corner in a session of its own. The routed
# views read the extracted parasitics and the built tree; the partition's placed ones (file names
# ending in _placed) estimate wires from placement and take clocks as ideal, for a top that starts early.
VIEW_CORNERS := SS TT FF
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# $(1) level, $(2) checkpoint, $(3) name suffix
define lef_view
$(call stamp,$(1),abstract_lef$(3),flow/abstract_lef.tcl flow/$(1).tcl $(FLOW_COMMON) $(BUILD)/$(1)/$(2) $(call block_views,$(1)),)
$(BUILD)/$(1)/$(1)$(3).lef: $(BUILD)/$(1)/stamps/abstract_lef$(3)
	$(call stage_env,$(1)) ABSTRACT_CHECKPOINT=$(2) ABSTRACT_NAME=$(1)$(3) \
	  $(PNR) flow/abstract_lef.tcl > $(BUILD)/$(1)/logs/abstract_lef$(3).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/abstract_lef$(3).log; exit 1; }
endef

# $(1) level, $(2) checkpoint, $(3) name suffix, $(4) parasitics, $(5) corner
define timing_view
$(call stamp,$(1),abstract$(3)_$(5),flow/abstract.tcl flow/$(1).tcl $(FLOW_COMMON) $(BUILD)/$(1)/$(2) $(4) $(SDC_$(1)) $(call block_views,$(1)),$(THREADS))
$(BUILD)/$(1)/$(1)$(3)_$(call lower,$(5)).lib: $(BUILD)/$(1)/stamps/abstract$(3)_$(5)
	$(call stage_env,$(1)) CORNER=$(5) ABSTRACT_CHECKPOINT=$(2) ABSTRACT_NAME=$(1)$(3) ABSTRACT_SPEF=$(4) \
	  $(PNR) flow/abstract.tcl > $(BUILD)/$(1)/logs/abstract$(3)_$(5).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/abstract$(3)_$(5).log; exit 1; }
endef

$(eval $(call lef_view,adj_channel,7_placed.odb,_placed))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,adj_channel,7_placed.odb,_placed,,$(corner))))
$(foreach level,$(LEVELS),$(eval $(call lef_view,$(level),11_final.odb,)))
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(level),11_final.odb,,$(BUILD)/$(level)/final.spef,$(corner)))))

PARTITION_VIEWS_BUILT := $(call block_views,rhodora_adj)

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.def $(BUILD)/$(level)/reports/timing_ss.txt $(BUILD)/$(level)/placed.png)
abstracts: $(PARTITION_VIEWS_BUILT)
cts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/8_cts.odb)
route_global: $(foreach level,$(LEVELS),$(BUILD)/$(level)/9_groute.odb)
route_detail: $(foreach level,$(LEVELS),$(BUILD)/$(level)/10_routed.odb)
finish: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def $(BUILD)/$(level)/reports/final_ss.txt $(BUILD)/$(level)/reports/final_ff.txt)
gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.png $(BUILD)/$(level)/final.png)
route: place finish gds pictures
floorplan_check: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/floorplan_check.txt)

# The check must fail on settings that break the targets: an outline other than the fixed one and a routing layer above
# the partition's limit, each of which it has to name.
floorplan_check_negative: $(BUILD)/adj_channel/placed.def $(BUILD)/adj_channel/scan_chains.txt
	@rm -f $(BUILD)/adj_channel/reports/$@.txt
	$(call stage_env,adj_channel) CHECK_SET="outline=160.0 max_routing_layer=M7" $(PNR) scripts/floorplan_check.tcl \
	  > $(BUILD)/adj_channel/reports/$@.log 2>&1; test $$? -eq 1
	grep -q '^FAIL  outline setting 160.0,' $(BUILD)/adj_channel/reports/$@.log
	grep -q '^FAIL  signal routing up to M7,' $(BUILD)/adj_channel/reports/$@.log
	grep -q '^2 failed$$' $(BUILD)/adj_channel/reports/$@.log
	mv $(BUILD)/adj_channel/reports/$@.log $(BUILD)/adj_channel/reports/$@.txt

# the last netlist of the flow against the RTL, for LEVEL or for every level
CHECK_LEVELS = $(or $(LEVEL),$(LEVELS))
equivalence: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/reports/equivalence.txt)
equivalence_catches: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/reports/equivalence_catches.txt)

# Release: both levels to GDS with their views, the project's own checks and hand-off reports, then the
# sign-off command on each level with its record, the partition first, since the top's run reads it.
# The top's run took up to 41 GB with 8 jobs (run R6), so it runs alone.
SIGNOFF_JOBS ?= 8
signoff: route views
	$(MAKE) gate floorplan_check scan_records
	$(MAKE) scan_shift reset_sim targets handoff_reports equivalence
	signoff run signoff/adj_channel.toml --record
	signoff run signoff/rhodora_adj.toml --record -j $(SIGNOFF_JOBS)

# the testbench's timeout race check on responses that belong to no fetch, which it must report
bench_catches:
	sh tb/fault_run.sh $(abspath $(BUILD))/bench_fault

# The partition alone with 40 entries: its queue places, then its response interval at seeds 1 to 3.
# Each bound sits just above the figure that all three seeds give on the RTL of commit 6e3440c (7.750
# cycles in the window of the sign-off workload, 7.303 over whole turns of the entries), so that a
# design that holds an entry some two cycles longer fails. The fills of a full channel come in groups
# of 40, one group a turn, so the window figure moves only by a whole group (7.750 to 8.611 cycles),
# and the finer bound is on the figure over whole turns.
BENCH_CHANNEL40_INTERVAL ?= 7.80
BENCH_CHANNEL40_TURN ?= 7.35
bench_channel40:
	sh tb/adj_channel_run.sh $(abspath $(BUILD))/adj_channel_tb $(BENCH_CHANNEL40_INTERVAL) $(BENCH_CHANNEL40_TURN)

# the project's test command, as CI runs it
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
check:
	FUNCTION_CHECKS=$(FUNCTION_CHECKS) BUILD=$(BUILD) scripts/ci_checks.sh

# protocol models, outside CI
model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(VIEWS)

# target scripts and own simulations
include scripts/targets.mk scripts/verify.mk scripts/gate.mk scripts/views.mk
