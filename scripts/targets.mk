include tools/targets.mk

.PHONY: targets targets_negative handoff_reports partition_budgets partition_budgets_negative port_registers port_registers_negative flat_timing_ss flat_timing_ff core_clock_ss core_clock_ff lane_clocks_ss \
  lane_clocks_ff gray_buses_ss gray_buses_ff gray_buses_no_corner \
  slvt_share utilization_adj_channel utilization_rhodora_adj receive_latency \
  flat_timing_negative core_clock_negative lane_clocks_negative gray_buses_negative slvt_share_negative \
  utilization_negative receive_latency_negative

# Layouts are read from TARGET_INPUT, which may be another build folder, and reports are written
# under BUILD. TARGET_STAGE=placed runs the checks on placed layouts with estimated wires, ahead of
# routing; their figures are then only estimates.
TARGET_INPUT ?= $(BUILD)
TARGET_STAGE ?= final
TARGET_CASES := tests/cases/targets
TARGET_SESSION = $(PNR)
TCLSH ?= tclsh
target_reports = $(BUILD)/$(1)/reports/targets
placed_spef_dir = $(BUILD)/targets/placed_spef

stage_def = $(TARGET_INPUT)/$(1)/$(if $(filter placed,$(TARGET_STAGE)),placed,final).def
partition_lef = $(TARGET_INPUT)/adj_channel/adj_channel$(if $(filter placed,$(TARGET_STAGE)),_placed).lef
level_built = $(wildcard $(call stage_def,$(1)))

target_env = TARGET=$(1) PLATFORM_DIR=$(PLATFORM_DIR) STAGE=$(TARGET_STAGE) PLACED_SPEF_DIR=$(placed_spef_dir) \
  TOP_DIR=$(TARGET_INPUT)/rhodora_adj PARTITION_DIR=$(TARGET_INPUT)/adj_channel \
  SDC_FILE=$(SDC_rhodora_adj) PARTITION_SDC=$(SDC_adj_channel)

# A miss that signoff/pending lists under the target's name stays open and lets make go on, and a
# listed target that passes fails, so that the row is removed.
# $(1) target, $(2) report, $(3) script, $(4) further environment, $(5) interpreter if not the layout tool
define run_target
	@mkdir -p $(dir $(2))
	$(call target_env,$(1)) REPORT=$(2) $(4) $(or $(5),$(TARGET_SESSION)) scripts/targets/$(3) > $(2).log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|TARGET) ' $(2).log; \
	  if [ $$status -ne 0 ] && ! grep -q '^TARGET FAIL' $(2).log; then tail -5 $(2).log; fi; \
	  listed=$$(grep -c '^$(1)[[:space:]]' signoff/pending); \
	  if [ $$status -eq 1 ] && grep -q '^TARGET FAIL' $(2).log && [ $$listed -gt 0 ]; then \
	    echo "TARGET OPEN $(1): the miss is listed in signoff/pending"; status=0; \
	  elif [ $$status -eq 0 ] && [ $$listed -gt 0 ]; then \
	    echo "TARGET FAIL $(1): passes, but signoff/pending still lists it"; status=1; fi; \
	  exit $$status
endef

# A run on a bad input passes only if the script exits 1 with the message given as $(3).
# $(1) target, $(2) log, $(3) expected message, $(4) script and its environment
define run_negative
	@mkdir -p $(dir $(2))
	$(call target_env,$(1)) REPORT=$(basename $(2)).txt $(4) > $(2) 2>&1; test $$? -eq 1
	grep -E '$(3)' $(2)
	@echo "$(1): failed as it must on $(TARGET_CASES)"
endef

# wires of placed levels, only for TARGET_STAGE=placed
$(placed_spef_dir)/adj_channel.spef: $(TARGET_INPUT)/adj_channel/placed.def scripts/targets/parasitics.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< SPEF=$@ BLOCK_LEFS= $(TARGET_SESSION) scripts/targets/parasitics.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
$(placed_spef_dir)/rhodora_adj.spef: $(TARGET_INPUT)/rhodora_adj/placed.def $(call partition_lef) scripts/targets/parasitics.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< SPEF=$@ BLOCK_LEFS=$(call partition_lef) $(TARGET_SESSION) scripts/targets/parasitics.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
placed_spefs = $(if $(filter placed,$(TARGET_STAGE)),$(placed_spef_dir)/adj_channel.spef $(if $(1),$(placed_spef_dir)/rhodora_adj.spef))

# flat timing, clock and Gray-bus checks, one corner a session
flat_timing_ss flat_timing_ff: flat_timing_%: $(call placed_spefs,top)
	$(call run_target,$@,$(call target_reports,rhodora_adj)/$@.txt,flat_timing.tcl,CORNER=$(call upper,$*))

# the partition's core-side budgets against the top's side of each boundary path, at SS
partition_budgets: $(call placed_spefs,top)
	$(call run_target,$@,$(call target_reports,rhodora_adj)/$@.txt,partition_budgets.tcl)

core_clock_ss core_clock_ff: core_clock_%: $(call placed_spefs,top)
	$(call run_target,$@,$(call target_reports,rhodora_adj)/$@.txt,core_clock.tcl,CORNER=$(call upper,$*))

lane_clocks_ss lane_clocks_ff: lane_clocks_%: $(call placed_spefs)
	$(call run_target,$@,$(call target_reports,adj_channel)/$@.txt,lane_clocks.tcl,CORNER=$(call upper,$*))

gray_buses_ss gray_buses_ff: gray_buses_%: $(call placed_spefs,top)
	$(call run_target,$@,$(call target_reports,rhodora_adj)/$@.txt,gray_buses.tcl,CORNER=$(call upper,$*))

# registers on port paths against the mean clock arrival, in each mode at each corner, and clock-pin slew
# at TT: what the sign-off command's clocks check judges, which its audit leaves without a verdict at the top
PORT_REGISTER_TARGETS := $(foreach mode,func shift,$(foreach corner,ss tt ff,port_registers_$(mode)_$(corner)))
$(PORT_REGISTER_TARGETS): port_registers_%:
	$(call run_target,$@,$(call target_reports,rhodora_adj)/$@.txt,port_registers.tcl,MODE=$(word 1,$(subst _, ,$*)) \
	  CORNER=$(call upper,$(word 2,$(subst _, ,$*))))
port_registers: $(PORT_REGISTER_TARGETS)

upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# SLVT share of every level built, and of the whole design once the top is built
slvt_levels = $(foreach level,$(LEVELS),$(if $(call level_built,$(level)),$(level) $(call stage_def,$(level))))
slvt_report = $(call target_reports,$(if $(call level_built,rhodora_adj),rhodora_adj,adj_channel))/slvt_share.txt
slvt_share:
	$(call run_target,$@,$(slvt_report),slvt_share.tcl,LEVEL_DEFS="$(slvt_levels)",$(TCLSH))

utilization_adj_channel utilization_rhodora_adj: utilization_%:
	$(call run_target,$@,$(call target_reports,$*)/utilization.txt,utilization.tcl,LEVEL=$* LEVEL_DEF=$(call stage_def,$*) \
	  BLOCK_LEFS="$(if $(filter rhodora_adj,$*),$(call partition_lef))")

# receive latency, from a simulation of the RTL with the testbench's far end
LATENCY_SOURCES := $(shell grep -v '^//' tb/bench.f) scripts/targets/receive_latency_probe.sv
LATENCY_LOG = $(call target_reports,rhodora_adj)/receive_latency_sim.log
receive_latency:
	@mkdir -p $(call target_reports,rhodora_adj)
	$(LATENCY_SIM) $(LATENCY_SOURCES) > $(LATENCY_LOG) 2>&1 || { tail -20 $(LATENCY_LOG); exit 1; }
	$(call run_target,$@,$(call target_reports,rhodora_adj)/$@.txt,receive_latency.tcl,LATENCY_LOG=$(LATENCY_LOG),$(TCLSH))

# every target of the levels built so far; a miss is reported and the others still run
TARGET_LIST = receive_latency \
  $(if $(call level_built,adj_channel),lane_clocks_ss lane_clocks_ff utilization_adj_channel slvt_share) \
  $(if $(and $(call level_built,adj_channel),$(call level_built,rhodora_adj)),flat_timing_ss flat_timing_ff core_clock_ss \
    core_clock_ff gray_buses_ss gray_buses_ff utilization_rhodora_adj partition_budgets $(PORT_REGISTER_TARGETS))
targets:
	@echo "levels with a $(TARGET_STAGE) layout in $(TARGET_INPUT): $(or $(strip $(foreach level,$(LEVELS),$(if $(call level_built,$(level)),$(level)))),none)"
	@failed=""; for target in $(TARGET_LIST); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	  echo "targets run: $(TARGET_LIST)"; \
	  if [ -n "$$failed" ]; then echo "targets missed or not run:$$failed"; exit 1; fi; echo "no target missed outside signoff/pending (each listed miss is a TARGET OPEN line above)"

# Gray buses, clock insertion and skew at both corners, and the resolved constraints, for the hand-off
# of the routed layouts
HANDOFF_REPORTS = gray_buses_ss gray_buses_ff core_clock_ss core_clock_ff lane_clocks_ss lane_clocks_ff handoff_sdc_check
handoff_reports:
	@failed=""; for target in $(HANDOFF_REPORTS); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	  echo "hand-off reports run: $(HANDOFF_REPORTS)"; \
	  if [ -n "$$failed" ]; then echo "hand-off reports missed or not run:$$failed"; exit 1; fi; \
	  echo "no hand-off report missed outside signoff/pending"

# each check on a bad input of its own
flat_timing_negative: $(call placed_spefs,top)
	$(call run_negative,flat_timing_ss,$(call target_reports,rhodora_adj)/$@.log,^TARGET FAIL flat_timing_ss: .*setup WNS,\
	  SDC_FILE=$(TARGET_CASES)/rhodora_adj_func_overclocked.sdc CORNER=SS $(TARGET_SESSION) scripts/targets/flat_timing.tcl)

partition_budgets_negative: $(call placed_spefs,top)
	$(call run_negative,partition_budgets,$(call target_reports,rhodora_adj)/$@.log,^FAIL  req_valid .in.: top.s side,\
	  BUDGET_SDC=$(TARGET_CASES)/partition_budgets_tight.sdc $(TARGET_SESSION) scripts/targets/partition_budgets.tcl)

port_registers_negative:
	$(call run_negative,port_registers_func_ss,$(call target_reports,rhodora_adj)/$@.log,^FAIL  core_clk confirm_. registers,\
	  TARGET_EDIT=$(TARGET_CASES)/port_register_late.tcl MODE=func CORNER=SS $(TARGET_SESSION) scripts/targets/port_registers.tcl)

core_clock_negative: $(call placed_spefs,top)
	$(call run_negative,core_clock_ss,$(call target_reports,rhodora_adj)/$@.log,^FAIL  skew inside u_channel2,\
	  TARGET_EDIT=$(TARGET_CASES)/core_clock_late_sink.tcl CORNER=SS $(TARGET_SESSION) scripts/targets/core_clock.tcl)

lane_clocks_negative: $(call placed_spefs)
	$(call run_negative,lane_clocks_ff,$(call target_reports,adj_channel)/$@.log,^FAIL  rx_clk2 skew,\
	  TARGET_EDIT=$(TARGET_CASES)/lane_clock_late_sink.tcl CORNER=FF $(TARGET_SESSION) scripts/targets/lane_clocks.tcl)

gray_buses_negative: $(call placed_spefs,top)
	$(call run_negative,gray_buses_ss,$(call target_reports,rhodora_adj)/$@.log,^FAIL  u_channel1 g_tx_lane.1..u_tx_lane_fifo.u_sync_read_pointer delay,\
	  TARGET_EDIT=$(TARGET_CASES)/gray_bit_late.tcl CORNER=SS $(TARGET_SESSION) scripts/targets/gray_buses.tcl)

gray_buses_no_corner:
	$(call run_negative,gray_buses_ss,$(call target_reports,rhodora_adj)/$@.log,^TARGET FAIL gray_buses_ss: no corner given,\
	  CORNER=ST $(TARGET_SESSION) scripts/targets/gray_buses.tcl)

slvt_share_negative:
	$(call run_negative,slvt_share,$(call target_reports,adj_channel)/$@.log,^FAIL  adj_channel SLVT share,\
	  LEVEL_DEFS="adj_channel $(TARGET_CASES)/slvt_heavy.def" $(TCLSH) scripts/targets/slvt_share.tcl)

utilization_negative:
	$(call run_negative,utilization_adj_channel,$(call target_reports,adj_channel)/$@.log,^FAIL  utilization,\
	  LEVEL=adj_channel LEVEL_DEF=$(TARGET_CASES)/utilization_sparse.def BLOCK_LEFS= $(TARGET_SESSION) scripts/targets/utilization.tcl)

receive_latency_negative:
	$(call run_negative,receive_latency,$(call target_reports,rhodora_adj)/$@.log,^FAIL  channel 2 receive latency,\
	  LATENCY_LOG=$(TARGET_CASES)/receive_latency_slow.txt $(TCLSH) scripts/targets/receive_latency.tcl)

NEGATIVE_LIST = receive_latency_negative slvt_share_negative utilization_negative \
  $(if $(call level_built,adj_channel),lane_clocks_negative) \
  $(if $(and $(call level_built,adj_channel),$(call level_built,rhodora_adj)),flat_timing_negative core_clock_negative partition_budgets_negative \
    gray_buses_negative gray_buses_no_corner port_registers_negative handoff_sdc_negative handoff_sdc_unresolved)
targets_negative:
	@failed=""; for target in $(NEGATIVE_LIST); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	  echo "bad-input runs: $(NEGATIVE_LIST)"; \
	  if [ -n "$$failed" ]; then echo "checks that did not fail as they must:$$failed"; exit 1; fi; echo "every check failed on its bad input"
