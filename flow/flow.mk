# ============================================================================
# flow.mk: layout stages from floorplan to placement
# ============================================================================
# PNR runs one stage script and exits; it is defined with the tools.

FLOW_DIR       ?= flow
BUILD          ?= build
REV            ?= A
LAYOUT_THREADS ?= 8

LAYOUT_LEVELS := csu_slice csu_packer csu_top
LAYOUT_STAGES := 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_place
CHECK_FLOORPLAN ?= python3 scripts/check_floorplan.py

layout_dir    = $(BUILD)/$(1)$(if $(filter csu_top,$(1)),$(if $(filter-out A,$(REV)),/rev$(REV)))
netlist_of    = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/synth/$(1).v)
sdc_of        = $(or $(SDC_$(1)),constraints/$(1).func.sdc)

# Stage runner: level, stage
define run_stage
	@mkdir -p $(call layout_dir,$(1))/logs
	cd $(call layout_dir,$(1)) && \
	FLOW_DIR=$(abspath $(FLOW_DIR)) BUILD=$(abspath $(BUILD)) LEVEL=$(1) REV=$(REV) THREADS=$(LAYOUT_THREADS) \
	OUT=$(abspath $(call layout_dir,$(1))) NETLIST=$(abspath $(call netlist_of,$(1))) \
	SDC=$(abspath $(call sdc_of,$(1))) \
	/usr/bin/time -f "elapsed %e s, peak %M kB" \
	$(PNR) $(abspath $(FLOW_DIR))/$(2).tcl > logs/$(2).log 2>&1 || \
	{ tail -20 logs/$(2).log; exit 1; }
	@tail -1 $(call layout_dir,$(1))/logs/$(2).log
endef

# ----------------------------------------------------------------------------
# Stages of each level
# ----------------------------------------------------------------------------
define level_rules
$(call layout_dir,$(1))/1_floorplan.odb: $(call netlist_of,$(1)) $(call sdc_of,$(1)) \
        $(FLOW_DIR)/1_floorplan.tcl $(FLOW_DIR)/common.tcl \
        $(FLOW_DIR)/settings/floorplan.tcl $(FLOW_DIR)/settings/$(1).tcl $(2)
	$$(call run_stage,$(1),1_floorplan)
$(call layout_dir,$(1))/2_pdn.odb: $(call layout_dir,$(1))/1_floorplan.odb $(FLOW_DIR)/2_pdn.tcl
	$$(call run_stage,$(1),2_pdn)
$(call layout_dir,$(1))/3_scan_swap.odb: $(call layout_dir,$(1))/2_pdn.odb $(FLOW_DIR)/3_scan_swap.tcl
	$$(call run_stage,$(1),3_scan_swap)
$(call layout_dir,$(1))/4_global_place.odb: $(call layout_dir,$(1))/3_scan_swap.odb $(FLOW_DIR)/4_global_place.tcl
	$$(call run_stage,$(1),4_global_place)
$(call layout_dir,$(1))/5_scan_stitch.odb: $(call layout_dir,$(1))/4_global_place.odb $(FLOW_DIR)/5_scan_stitch.tcl
	$$(call run_stage,$(1),5_scan_stitch)
$(call layout_dir,$(1))/6_place.odb: $(call layout_dir,$(1))/5_scan_stitch.odb $(FLOW_DIR)/6_place.tcl
	$$(call run_stage,$(1),6_place)

.PHONY: place-$(1) floorplan-$(1) check-floorplan-$(1)
floorplan-$(1): $(call layout_dir,$(1))/1_floorplan.odb
place-$(1): $(call layout_dir,$(1))/6_place.odb
check-floorplan-$(1): $(call layout_dir,$(1))/6_place.odb
	$(CHECK_FLOORPLAN) --level $(1) --rev $(REV) --def $(call layout_dir,$(1))/6_place.def \
	    --settings $(FLOW_DIR)/settings --build $(BUILD)
endef

# The top places the partitions from abstracts of their placed databases
PARTITION_VIEWS := $(foreach part,csu_slice csu_packer,\
    $(BUILD)/$(part)/view/$(part).lef $(BUILD)/$(part)/view/$(part).SS.lib $(BUILD)/$(part)/view/$(part).FF.lib)

$(eval $(call level_rules,csu_slice,))
$(eval $(call level_rules,csu_packer,))
$(eval $(call level_rules,csu_top,$(PARTITION_VIEWS) $(if $(filter-out A,$(REV)),$(BUILD)/csu_top/1_floorplan.odb)))

# ----------------------------------------------------------------------------
# Partition views: abstract LEF, then one timing view per corner and session
# ----------------------------------------------------------------------------
define view_rules
$(BUILD)/$(1)/view/$(1).lef: $(BUILD)/$(1)/6_place.odb $(FLOW_DIR)/abstract.tcl
	$$(call run_stage,$(1),abstract)
$(BUILD)/$(1)/view/$(1).SS.lib: $(BUILD)/$(1)/view/$(1).lef
	@mkdir -p $(BUILD)/$(1)/logs
	cd $(BUILD)/$(1) && FLOW_DIR=$(abspath $(FLOW_DIR)) BUILD=$(abspath $(BUILD)) LEVEL=$(1) \
	THREADS=$(LAYOUT_THREADS) OUT=$(abspath $(BUILD)/$(1)) SDC=$(abspath $(call sdc_of,$(1))) CORNER=SS \
	$(PNR) $(abspath $(FLOW_DIR))/timing_view.tcl > logs/view_SS.log 2>&1 || { tail -20 logs/view_SS.log; exit 1; }
$(BUILD)/$(1)/view/$(1).FF.lib: $(BUILD)/$(1)/view/$(1).lef
	@mkdir -p $(BUILD)/$(1)/logs
	cd $(BUILD)/$(1) && FLOW_DIR=$(abspath $(FLOW_DIR)) BUILD=$(abspath $(BUILD)) LEVEL=$(1) \
	THREADS=$(LAYOUT_THREADS) OUT=$(abspath $(BUILD)/$(1)) SDC=$(abspath $(call sdc_of,$(1))) CORNER=FF \
	$(PNR) $(abspath $(FLOW_DIR))/timing_view.tcl > logs/view_FF.log 2>&1 || { tail -20 logs/view_FF.log; exit 1; }
endef
$(eval $(call view_rules,csu_slice))
$(eval $(call view_rules,csu_packer))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
LAYOUT_IMAGES := $(foreach level,$(LAYOUT_LEVELS),doc/images/$(level)_placed.png)

doc/images/%_placed.png: $(BUILD)/%/6_place.odb $(FLOW_DIR)/image.tcl
	cd $(BUILD)/$* && LEVEL=$* BUILD=$(abspath $(BUILD)) OUT=$(abspath $(BUILD)/$*) IMAGE=$(abspath $@) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(abspath $(FLOW_DIR))/image.tcl > logs/image.log 2>&1

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
.PHONY: place layout-images ci-place
place: place-csu_slice place-csu_packer place-csu_top
layout-images: $(LAYOUT_IMAGES)

# Packer through global placement, with the constraint, macro and supply
# checks of each stage
ci-place: $(BUILD)/csu_packer/4_global_place.odb
