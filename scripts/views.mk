.PHONY: views handoff_sdc handoff_sdc_check handoff_sdc_negative handoff_sdc_unresolved

# Hand-off views of both levels: routed netlists, parasitics, GDS, LEF, SS, TT and FF Liberty, and the
# constraints of both modes with every delay resolved on the routed layout. The layouts are read from
# TARGET_INPUT, which is BUILD unless given.
VIEWS := $(BUILD)/views
VIEW_INPUT = $(TARGET_INPUT)
MODES := func shift
VIEW_FILES := $(foreach level,$(LEVELS),$(VIEWS)/$(level).v $(VIEWS)/$(level).spef $(VIEWS)/$(level).gds \
  $(foreach mode,$(MODES),$(VIEWS)/$(level)_$(mode).sdc) $(VIEWS)/$(level).lef \
  $(foreach corner,ss tt ff,$(VIEWS)/$(level)_$(corner).lib))

$(VIEWS)/%.v: $(VIEW_INPUT)/%/final.v
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/%.spef: $(VIEW_INPUT)/%/final.spef
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/%.gds: $(VIEW_INPUT)/%/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(foreach level,$(LEVELS),$(eval $(VIEWS)/$(level).lef: $(VIEW_INPUT)/$(level)/$(level).lef ; @mkdir -p $$(@D) && cp $$< $$@))
$(foreach level,$(LEVELS),$(foreach corner,ss tt ff,$(eval $(VIEWS)/$(level)_$(corner).lib: \
  $(VIEW_INPUT)/$(level)/$(level)_$(corner).lib ; @mkdir -p $$(@D) && cp $$< $$@)))

# constraints of one level and mode as read on the routed layout at SS, where the port budgets pick
# their reference registers
handoff_env = LEVEL=$(1) BUILD_DIR=$(VIEW_INPUT)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  BLOCK_LIBS="$(foreach block,$(BLOCKS_$(1)),$(VIEW_INPUT)/$(block)/$(block)_ss.lib)"
handoff_inputs = $(VIEW_INPUT)/$(1)/11_final.odb $(VIEW_INPUT)/$(1)/final.spef \
  $(foreach block,$(BLOCKS_$(1)),$(VIEW_INPUT)/$(block)/$(block)_ss.lib) flow/common.tcl flow/timing_queries.tcl
HANDOFF_CHECKS = $(BUILD)/$(1)/reports/handoff_sdc

# $(1) level, $(2) mode
define handoff_rules
$(VIEWS)/$(1)_$(2).sdc: constraints/$(1)_$(2).sdc flow/handoff_sdc.tcl $(call handoff_inputs,$(1))
	@mkdir -p $$(@D) $(call HANDOFF_CHECKS,$(1))
	$(call handoff_env,$(1)) MODE_SDC=$$< HANDOFF_SDC=$$@.part $(PNR) flow/handoff_sdc.tcl \
	  > $(call HANDOFF_CHECKS,$(1))/write_$(2).log 2>&1 || { tail -20 $(call HANDOFF_CHECKS,$(1))/write_$(2).log; exit 1; }
	mv $$@.part $$@

$(call HANDOFF_CHECKS,$(1))/slacks_$(2)_committed.txt: constraints/$(1)_$(2).sdc flow/handoff_slacks.tcl $(call handoff_inputs,$(1))
	@mkdir -p $$(@D)
	$(call handoff_env,$(1)) MODE_SDC=$$< SLACKS=$$@.part $(PNR) flow/handoff_slacks.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.part $$@

$(call HANDOFF_CHECKS,$(1))/slacks_$(2)_written.txt: $(VIEWS)/$(1)_$(2).sdc flow/handoff_slacks.tcl $(call handoff_inputs,$(1))
	@mkdir -p $$(@D)
	$(call handoff_env,$(1)) MODE_SDC=$$< SLACKS=$$@.part $(PNR) flow/handoff_slacks.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.part $$@

$(call HANDOFF_CHECKS,$(1))/check_$(2).txt: $(VIEWS)/$(1)_$(2).sdc $(call HANDOFF_CHECKS,$(1))/slacks_$(2)_committed.txt \
  $(call HANDOFF_CHECKS,$(1))/slacks_$(2)_written.txt scripts/handoff_sdc_check.tcl
	$(TCLSH) scripts/handoff_sdc_check.tcl $$(wordlist 1,3,$$^) > $$@.log 2>&1; status=$$$$?; \
	  grep -E '^(FAIL|SDC CHECK)' $$@.log; test $$$$status -eq 0
	mv $$@.log $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_rules,$(level),$(mode)))))

HANDOFF_SDC := $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(VIEWS)/$(level)_$(mode).sdc))
handoff_sdc: $(HANDOFF_SDC)

# The written constraints must give the committed ones' worst setup and hold slack in every path
# group, at SS on the routed layout.
handoff_sdc_check: $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(call HANDOFF_CHECKS,$(level))/check_$(mode).txt))
	@echo "hand-off constraints of both levels and modes give the committed constraints' slacks"

# the check on a written file with one edit of tests/cases, and on the committed file, which is not resolved
HANDOFF_NEGATIVE = $(call HANDOFF_CHECKS,rhodora_adj)/negative
handoff_sdc_negative: $(VIEWS)/rhodora_adj_func.sdc $(call HANDOFF_CHECKS,rhodora_adj)/slacks_func_committed.txt
	@mkdir -p $(HANDOFF_NEGATIVE)
	sed -f $(TARGET_CASES)/handoff_sdc_fast_core.sed $< > $(HANDOFF_NEGATIVE)/rhodora_adj_func.sdc
	$(call handoff_env,rhodora_adj) MODE_SDC=$(HANDOFF_NEGATIVE)/rhodora_adj_func.sdc SLACKS=$(HANDOFF_NEGATIVE)/slacks.txt \
	  $(PNR) flow/handoff_slacks.tcl > $(HANDOFF_NEGATIVE)/slacks.log 2>&1
	$(TCLSH) scripts/handoff_sdc_check.tcl $(HANDOFF_NEGATIVE)/rhodora_adj_func.sdc \
	  $(call HANDOFF_CHECKS,rhodora_adj)/slacks_func_committed.txt $(HANDOFF_NEGATIVE)/slacks.txt > $(HANDOFF_NEGATIVE)/check.log 2>&1; \
	  test $$? -eq 1
	grep -E '^FAIL  core_clk +setup: worst slack' $(HANDOFF_NEGATIVE)/check.log
	@echo "handoff_sdc_check: failed as it must on a shorter core clock period"

handoff_sdc_unresolved: $(call HANDOFF_CHECKS,rhodora_adj)/slacks_func_committed.txt
	$(TCLSH) scripts/handoff_sdc_check.tcl constraints/rhodora_adj_func.sdc $< $< > $(call HANDOFF_CHECKS,rhodora_adj)/unresolved.log 2>&1; \
	  test $$? -eq 1
	grep -E '^FAIL  rhodora_adj_func.sdc:[0-9]+: (set|source) is no SDC command' $(call HANDOFF_CHECKS,rhodora_adj)/unresolved.log
	@echo "handoff_sdc_check: failed as it must on the committed constraints"

views: $(VIEW_FILES)
	cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)) > manifest.txt
	@echo "views in $(VIEWS): routed netlists, SPEF, GDS, LEF and SS, TT and FF Liberty of both levels,"
	@echo "and the constraints of both modes, resolved on the routed layout"
