# ============================================================================
# Makefile: build and check the CSU
# ============================================================================

LEVELS        := csu_slice csu_packer csu_top
SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS  ?=
PYTHON        ?= python3

.PHONY: all test

all: synth

# Synthesis and equivalence (tools/), then floorplan, power grid and placement
include tools/tools.mk
include flow/flow.mk
-include flow/backend.mk
-include scripts/checks.mk
include eco/eco.mk
include eco/framing.mk

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
test:
	$(PYTHON) -m pytest -q tests

# ----------------------------------------------------------------------------
# Sign-off checks before layout
# ----------------------------------------------------------------------------
# function: the lock, the design files, the testbench, coverage and mutants.
# early: each level's constraints, on the packer's placed layout and on the
# other levels' synthesized netlists, the top with its partitions as boxes.
function: $(addprefix function-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

define signoff_function
function-$(1):
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$(1).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(1).function
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_function,$(level))))

early-csu_slice: build/csu_slice/synth/csu_slice.v
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/csu_slice.toml --early $< --out build/signoff/csu_slice.early

early-csu_packer: build/csu_packer/6_place.odb
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/csu_packer.toml --early build/csu_packer/6_place.def --out build/signoff/csu_packer.early

early-csu_top: build/csu_top/synth/csu_top.v
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/csu_top.toml -D views=boxes --early $< --out build/signoff/csu_top.early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# scripts/ci.sh runs each step below and prints one line per step. The
# packer is laid out through placement, its scan-stitched netlist is proved
# against the RTL, and its layout is held to the floorplan and scan targets.
.PHONY: ci cases function ci-layout equiv-ci check-floorplan-ci
ci:
	bash scripts/ci.sh

cases:
	$(PYTHON) model/gen_cases.py --check

ci-layout: ci-place build/csu_packer/6_place.odb

equiv-ci: build/csu_packer/6_place.odb
	$(MAKE) equiv EQUIV_NETLIST=build/csu_packer/6_place.v

check-floorplan-ci: check-floorplan-csu_packer

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Release 1.2 (eco/eco.mk) is the release that make signoff judges. Release
# 1.1's whole sign-off stays as signoff-1.1: every level from a clean
# checkout to GDS and its views, the sign-off command on each level,
# partitions first, then the project's own checks on the final layouts. Each
# sign-off run takes most of the memory, so run either without -j, as make
# -k, so that every miss is reported.
.PHONY: signoff signoff-1.1 $(addprefix signoff-,$(LEVELS)) signoff-csu_top-B signoff-checks check-channels-B
signoff: signoff-1.2

signoff-1.1: $(addprefix signoff-,$(LEVELS)) signoff-csu_top-B check-clock-slew signoff-checks \
         $(addprefix check-floorplan-,$(LEVELS)) check-floorplan-csu_top-B check-revision \
         check-revision-gds check-views clock-report clock-report-B ir-estimate ir-estimate-B check-channels-B \
         check-clock-slew-bad check-revision-bad check-revision-gds-bad check-views-bad clock-report-bad \
         ir-estimate-bad check-floorplan-bad

# Each run holds the locks of the levels that it reads, and fails at once
# if a layout rule is writing one of them
signoff_lock = $(foreach dir,$(1),flock --exclusive --nonblock $(dir)/.signoff.lock)
PARTITION_DIRS := $(BUILD)/csu_slice $(BUILD)/csu_packer

# The project's checks, read again by a make of their own once every layout
# is finished, so that each takes the final netlists, DEFs and SPEFs: their
# rules choose the files when make reads them, which in a clean checkout is
# before any layout exists
signoff-checks: $(addprefix handoff-,$(LEVELS))
	$(MAKE) CHECK_STAGE=final checks

signoff-csu_slice: handoff-csu_slice
	$(call signoff_lock,$(BUILD)/csu_slice) \
	    $(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) signoff/csu_slice.toml --out build/signoff/csu_slice

signoff-csu_packer: handoff-csu_packer
	$(call signoff_lock,$(BUILD)/csu_packer) \
	    $(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) signoff/csu_packer.toml --out build/signoff/csu_packer

signoff-csu_top: handoff-csu_top
	$(call signoff_lock,$(BUILD)/csu_top $(PARTITION_DIRS)) \
	    $(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) signoff/csu_top.toml --out build/signoff/csu_top

# Revision B: the top refitted to an outline 8% narrower, on the same
# partitions
signoff-csu_top-B: handoff-csu_slice handoff-csu_packer
	$(MAKE) REV=B handoff-csu_top
	$(call signoff_lock,$(BUILD)/csu_top/revB $(PARTITION_DIRS)) \
	    $(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) signoff/csu_top.toml -D rev=B --out build/signoff/csu_top-B

.PHONY: check-floorplan-csu_top-B clock-report-B ir-estimate-B
check-floorplan-csu_top-B:
	$(MAKE) REV=B check-floorplan-csu_top

clock-report-B:
	$(MAKE) REV=B clock-report

ir-estimate-B:
	$(MAKE) REV=B ir-estimate

check-channels-B:
	$(MAKE) REV=B check-channels

# ----------------------------------------------------------------------------
# Pictures of the routed levels
# ----------------------------------------------------------------------------
doc/images/%_routed.png: build/%/10_finish.def flow/image_routed.tcl
	cd build/$* && QT_QPA_PLATFORM=offscreen LEVEL=$* BUILD=$(abspath build) OUT=$(abspath build/$*) \
	    IMAGE=$(abspath $@) $(IMAGE_TOOL) $(abspath flow/image_routed.tcl) > logs/image_routed.log 2>&1 || \
	    { tail -20 logs/image_routed.log; exit 1; }

doc/images/csu_top_revB_routed.png: build/csu_top/revB/10_finish.def flow/image_routed.tcl
	cd build/csu_top/revB && QT_QPA_PLATFORM=offscreen LEVEL=csu_top BUILD=$(abspath build) \
	    OUT=$(abspath build/csu_top/revB) IMAGE=$(abspath $@) $(IMAGE_TOOL) $(abspath flow/image_routed.tcl) \
	    > logs/image_routed.log 2>&1 || { tail -20 logs/image_routed.log; exit 1; }

routed-images: $(foreach level,$(LEVELS),doc/images/$(level)_routed.png) doc/images/csu_top_revB_routed.png
