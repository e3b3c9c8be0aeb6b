# ============================================================================
# flow.mk: layout stages from floorplan to placement
# ============================================================================
# PNR runs one stage script and exits; it is defined with the tools.

FLOW_DIR       ?= flow
BUILD          ?= build
REV            ?= A
LAYOUT_THREADS ?= 8

LAYOUT_LEVELS  := csu_slice csu_packer csu_top
PARTITIONS     := csu_slice csu_packer
CHECK_FLOORPLAN ?= python3 scripts/check_floorplan.py
IMAGE_TOOL     ?= openroad -no_init -exit

layout_dir    = $(BUILD)/$(1)$(if $(filter csu_top,$(1)),$(if $(filter-out A,$(REV)),/rev$(REV)))
netlist_of    = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/synth/$(1).v)
sdc_of        = $(or $(SDC_$(1)),constraints/$(1).func.sdc)

# The top reads the partitions' routed hand-off views at every stage
PARTITION_VIEWS := $(foreach part,$(PARTITIONS),\
    $(BUILD)/handoff/$(part)/$(part).lef $(BUILD)/handoff/$(part)/$(part).SS.lib \
    $(BUILD)/handoff/$(part)/$(part).FF.lib)

# Files that every stage of a level reads
level_inputs  = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings/floorplan.tcl $(FLOW_DIR)/settings/$(1).tcl \
                $(call sdc_of,$(1)) $(if $(filter csu_top,$(1)),$(PARTITION_VIEWS))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A result depends only on its stamp, which holds the hashes of its inputs,
# the tool version, the thread count and, at the top, the revision. The stamp is
# rewritten only when that text changes, so a touched but unchanged input
# redoes nothing, and a changed one redoes every stage behind it.
.PHONY: FORCE
FORCE:

# Stamp rule: stamp file, input files
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@for file in $(2); do test -f $$$$file || { echo "layout: missing input $$$$file"; exit 1; }; done
	@{ $(PNR) -version; echo "threads $(LAYOUT_THREADS)$(if $(findstring csu_top,$(1)), rev $(REV)), grade $(CSU_GRADE)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# A sign-off run holds the lock of each level that it reads, and every rule
# that writes a level's files takes that level's lock shared, so that no
# input is rebuilt under a running check. Level folder as the argument.
level_lock = flock --shared --nonblock $(1)/.signoff.lock
define lock_check
	@mkdir -p $(1)
	@$(call level_lock,$(1)) true || { echo "layout: a sign-off run is reading $(1), which is not rebuilt under it"; exit 1; }
endef

# Stage runner: level, stage script, corner of a timing view
define run_stage
	$(call lock_check,$(call layout_dir,$(1)))
	@mkdir -p $(call layout_dir,$(1))/logs
	cd $(call layout_dir,$(1)) && \
	FLOW_DIR=$(abspath $(FLOW_DIR)) BUILD=$(abspath $(BUILD)) LEVEL=$(1) REV=$(REV) THREADS=$(LAYOUT_THREADS) \
	OUT=$(abspath $(call layout_dir,$(1))) NETLIST=$(abspath $(call netlist_of,$(1))) \
	SDC=$(abspath $(call sdc_of,$(1))) $(if $(3),CORNER=$(3)) \
	$(call level_lock,.) /usr/bin/time -f "elapsed %e s, peak %M kB" \
	$(PNR) $(abspath $(FLOW_DIR))/$(2).tcl > logs/$(2)$(if $(3),_$(3)).log 2>&1 || \
	{ tail -20 logs/$(2)$(if $(3),_$(3)).log; exit 1; }
	@grep -h "^FLOW\|^floorplan \|^power grid \|^scan \|^worst slack\|^wns_ps\|^abstract \|^timing view " \
	    $(call layout_dir,$(1))/logs/$(2)$(if $(3),_$(3)).log || true
	@tail -1 $(call layout_dir,$(1))/logs/$(2)$(if $(3),_$(3)).log
endef

# ----------------------------------------------------------------------------
# Stages of each level
# ----------------------------------------------------------------------------
# Level, inputs of the floorplan beyond the netlist
define level_rules
$$(eval $$(call content_stamp,$(call layout_dir,$(1))/stamps/1_floorplan.sha256,\
    $(call netlist_of,$(1)) $(FLOW_DIR)/1_floorplan.tcl $(call level_inputs,$(1)) $(2)))
$$(eval $$(call content_stamp,$(call layout_dir,$(1))/stamps/2_pdn.sha256,\
    $(call layout_dir,$(1))/1_floorplan.odb $(FLOW_DIR)/2_pdn.tcl $(call level_inputs,$(1))))
$$(eval $$(call content_stamp,$(call layout_dir,$(1))/stamps/3_scan_swap.sha256,\
    $(call layout_dir,$(1))/2_pdn.odb $(FLOW_DIR)/3_scan_swap.tcl $(call level_inputs,$(1))))
$$(eval $$(call content_stamp,$(call layout_dir,$(1))/stamps/4_global_place.sha256,\
    $(call layout_dir,$(1))/3_scan_swap.odb $(FLOW_DIR)/4_global_place.tcl $(call level_inputs,$(1))))
$$(eval $$(call content_stamp,$(call layout_dir,$(1))/stamps/5_scan_stitch.sha256,\
    $(call layout_dir,$(1))/4_global_place.odb $(FLOW_DIR)/5_scan_stitch.tcl $(call level_inputs,$(1))))
$$(eval $$(call content_stamp,$(call layout_dir,$(1))/stamps/6_place.sha256,\
    $(call layout_dir,$(1))/5_scan_stitch.odb $(FLOW_DIR)/6_place.tcl $(call level_inputs,$(1))))

$(call layout_dir,$(1))/1_floorplan.odb: $(call layout_dir,$(1))/stamps/1_floorplan.sha256
	$$(call run_stage,$(1),1_floorplan)
$(call layout_dir,$(1))/2_pdn.odb: $(call layout_dir,$(1))/stamps/2_pdn.sha256
	$$(call run_stage,$(1),2_pdn)
$(call layout_dir,$(1))/3_scan_swap.odb: $(call layout_dir,$(1))/stamps/3_scan_swap.sha256
	$$(call run_stage,$(1),3_scan_swap)
$(call layout_dir,$(1))/4_global_place.odb: $(call layout_dir,$(1))/stamps/4_global_place.sha256
	$$(call run_stage,$(1),4_global_place)
$(call layout_dir,$(1))/5_scan_stitch.odb: $(call layout_dir,$(1))/stamps/5_scan_stitch.sha256
	$$(call run_stage,$(1),5_scan_stitch)
$(call layout_dir,$(1))/6_place.odb: $(call layout_dir,$(1))/stamps/6_place.sha256
	$$(call run_stage,$(1),6_place)
$(call layout_dir,$(1))/6_place.def: $(call layout_dir,$(1))/6_place.odb

.PHONY: place-$(1) floorplan-$(1) check-floorplan-$(1)
floorplan-$(1): $(call layout_dir,$(1))/1_floorplan.odb
place-$(1): $(call layout_dir,$(1))/6_place.odb
check-floorplan-$(1): $(call layout_dir,$(1))/6_place.odb
	$(CHECK_FLOORPLAN) --level $(1) --rev $(REV) --def $(call layout_dir,$(1))/6_place.def \
	    --floorplan-def $(call layout_dir,$(1))/1_floorplan.def --settings $(FLOW_DIR)/settings --build $(BUILD) --pending signoff/pending
endef

$(eval $(call level_rules,csu_slice,))
$(eval $(call level_rules,csu_packer,))
$(eval $(call level_rules,csu_top,$(FLOW_DIR)/pins/csu_top.$(REV).tsv))

# Two bits of a bus on the packer's east edge swapped must fail
FLOORPLAN_BAD_DIR := $(BUILD)/checks/floorplan_bad
.PHONY: check-floorplan-bad
check-floorplan-bad: $(BUILD)/csu_packer/6_place.odb
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	python3 tests/checks/swap_pins.py --def $(BUILD)/csu_packer/6_place.def \
	    --out $(FLOORPLAN_BAD_DIR)/csu_packer.def 'sl2_data[10]' 'sl2_data[11]'
	if $(CHECK_FLOORPLAN) --level csu_packer --rev A --def $(FLOORPLAN_BAD_DIR)/csu_packer.def \
	    --floorplan-def $(BUILD)/csu_packer/1_floorplan.def --settings $(FLOW_DIR)/settings --build $(BUILD) \
	    --pending signoff/pending > $(FLOORPLAN_BAD_DIR)/result.txt; then \
	    echo "floorplan check: passed with two bus pins swapped"; exit 1; fi
	@grep -q '^FAIL  bus sl2_data: 1 bits off the east edge order' $(FLOORPLAN_BAD_DIR)/result.txt || \
	 { echo "floorplan check: the swapped pins were not caught"; exit 1; }
	@echo "floorplan check: failed on two swapped bus pins, as it must"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
LAYOUT_IMAGES := $(foreach level,$(LAYOUT_LEVELS),doc/images/$(level)_placed.png)

define image_rule
$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/image.sha256,\
    $(BUILD)/$(1)/6_place.def $(FLOW_DIR)/image.tcl $(if $(filter csu_top,$(1)),$(BUILD)/handoff/csu_slice/csu_slice.lef $(BUILD)/handoff/csu_packer/csu_packer.lef)))

doc/images/$(1)_placed.png: $(BUILD)/$(1)/stamps/image.sha256
	cd $(BUILD)/$(1) && LEVEL=$(1) BUILD=$(abspath $(BUILD)) OUT=$(abspath $(BUILD)/$(1)) IMAGE=$(abspath $$@) \
	QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) $(abspath $(FLOW_DIR))/image.tcl > logs/image.log 2>&1 || \
	{ tail -20 logs/image.log; exit 1; }
	@test -s $$@ || { echo "layout: no picture written to $$@"; exit 1; }
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call image_rule,$(level))))

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
.PHONY: place layout-images ci-place
place: place-csu_slice place-csu_packer place-csu_top
layout-images: $(LAYOUT_IMAGES)

# Packer through global placement, with the constraint, macro and supply
# checks of each stage
ci-place: $(BUILD)/csu_packer/4_global_place.odb
