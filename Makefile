# ============================================================================
# Makefile: build and check the CSU
# ============================================================================

LEVELS        := csu_slice csu_packer csu_top
SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS  ?=
PYTHON        ?= python3

# Speed grade of the layout. Every level is synthesized, placed and repaired
# at 1.15 GHz, and the same layouts are signed off at 1.15 and 1.06 GHz. The
# functional constraints read the grade from CSU_GRADE, which a check that
# times the other grade sets for its own command only.
override export CSU_GRADE := 1.15

.PHONY: all test

all: synth

# Synthesis and equivalence (tools/), then floorplan, power grid and placement
include tools/tools.mk
include flow/flow.mk
-include flow/backend.mk
-include scripts/checks.mk
include scripts/pins.mk
include scripts/vt.mk
include scripts/tracks.mk
include scripts/framing.mk

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
test:
	$(PYTHON) -m pytest -q tests

# ----------------------------------------------------------------------------
# Sign-off checks before layout
# ----------------------------------------------------------------------------
# function: the lock, the design files, the testbench, coverage and mutants.
# early: each level's constraints at the 1.15 GHz grade, on the packer's
# placed layout and on the other levels' synthesized netlists, the top with
# its partitions as boxes.
function: $(addprefix function-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

define signoff_function
function-$(1):
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$(1).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(1).function
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_function,$(level))))

early-csu_slice: build/csu_slice/synth/csu_slice.v
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/csu_slice_fast.toml --early $< --out build/signoff/csu_slice_fast.early

early-csu_packer: build/csu_packer/6_place.odb
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/csu_packer_fast.toml --early build/csu_packer/6_place.def --out build/signoff/csu_packer_fast.early

early-csu_top: build/csu_top/synth/csu_top.v
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/csu_top_fast.toml -D views=boxes --early $< --out build/signoff/csu_top_fast.early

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
# One layout of every level, built at 1.15 GHz, is signed off at both speed
# grades: each partition and both revisions of the top with the 1.15 GHz
# configurations (NAME_fast) and with the 1.06 GHz ones, partitions first,
# then the project's own checks on the final layouts. Each sign-off run takes
# most of the memory, so run it without -j, as make -k, so that every miss
# is reported. No run starts without the free disk that a whole sign-off
# has needed.
SIGNOFF_MIN_FREE_GB ?= 60
SIGNOFF_RUNS := csu_slice-fast csu_packer-fast csu_top-fast csu_top-fast-B \
                csu_slice csu_packer csu_top csu_top-B
SIGNOFF_BAD  := check-clock-slew-bad check-revision-bad check-revision-gds-bad check-views-bad \
                clock-report-bad ir-estimate-bad check-floorplan-bad check-pins-bad check-framing-bad \
                check-tracks-bad check-framing-bad-done-cycle check-framing-bad-enable \
                check-framing-bad-scan-out

.PHONY: signoff check-disk $(addprefix signoff-,$(SIGNOFF_RUNS)) signoff-checks check-channels-B \
        flat-timing-grades
signoff: check-disk $(addprefix signoff-,$(SIGNOFF_RUNS)) signoff-checks

check-disk:
	@mkdir -p $(BUILD)
	@free=$$(df --output=avail -BG $(BUILD)/ | tail -1 | tr -dc 0-9); \
	 test -n "$$free" || { echo "sign-off: free disk under $(BUILD) not read"; exit 1; }; \
	 echo "sign-off: $$free GB free under $(BUILD), $(SIGNOFF_MIN_FREE_GB) GB needed"; \
	 test $$free -ge $(SIGNOFF_MIN_FREE_GB)

# Each run holds the locks of the levels that it reads, and fails at once
# if a layout rule is writing one of them
signoff_lock = $(foreach dir,$(1),flock --exclusive --nonblock $(dir)/.signoff.lock)
PARTITION_DIRS := $(BUILD)/csu_slice $(BUILD)/csu_packer

# Sign-off run: make target, configuration, output folder, revision, levels read
define signoff_run
signoff-$(1): | check-disk
	$$(if $(filter csu_top,$(firstword $(subst -, ,$(1)))),$$(MAKE) REV=$(4) handoff-csu_slice handoff-csu_packer handoff-csu_top,\
	    $$(MAKE) handoff-$(firstword $(subst -, ,$(1))))
	$$(call signoff_lock,$(5)) \
	    $$(SIGNOFF) run -j $$(SIGNOFF_CORES) $$(SIGNOFF_ARGS) signoff/$(2).toml $(if $(filter B,$(4)),-D rev=B) \
	    --out build/signoff/$(3)
endef
$(eval $(call signoff_run,csu_slice-fast,csu_slice_fast,csu_slice_fast,A,$(BUILD)/csu_slice))
$(eval $(call signoff_run,csu_packer-fast,csu_packer_fast,csu_packer_fast,A,$(BUILD)/csu_packer))
$(eval $(call signoff_run,csu_top-fast,csu_top_fast,csu_top_fast,A,$(BUILD)/csu_top $(PARTITION_DIRS)))
$(eval $(call signoff_run,csu_top-fast-B,csu_top_fast,csu_top_fast-B,B,$(BUILD)/csu_top/revB $(PARTITION_DIRS)))
$(eval $(call signoff_run,csu_slice,csu_slice,csu_slice,A,$(BUILD)/csu_slice))
$(eval $(call signoff_run,csu_packer,csu_packer,csu_packer,A,$(BUILD)/csu_packer))
$(eval $(call signoff_run,csu_top,csu_top,csu_top,A,$(BUILD)/csu_top $(PARTITION_DIRS)))
$(eval $(call signoff_run,csu_top-B,csu_top,csu_top-B,B,$(BUILD)/csu_top/revB $(PARTITION_DIRS)))

# The project's checks, read again by a make of their own once every layout
# is finished, so that each takes the final netlists, DEFs and SPEFs: their
# rules choose the files when make reads them, which in a clean checkout is
# before any layout exists
signoff-checks: | check-disk
	$(MAKE) REV=A handoff
	$(MAKE) REV=B handoff-csu_top
	$(MAKE) -k CHECK_STAGE=final checks flat-timing-grades check-clock-slew check-floorplan-csu_slice \
	    check-floorplan-csu_packer check-floorplan-csu_top check-floorplan-csu_top-B check-revision \
	    check-revision-gds check-views clock-report clock-report-B ir-estimate ir-estimate-B check-channels-B \
	    check-scan-csu_top-B check-xprop-csu_top-B check-clock-slew-csu_top-B \
	    check-pins check-vt-runs check-tracks check-framing check-framing-data check-bad $(SIGNOFF_BAD)

# Flat timing across the levels at both grades and in both revisions
flat-timing-grades:
	$(MAKE) CHECK_STAGE=final REV=A FLAT_GRADE=1.06 flat-timing
	$(MAKE) CHECK_STAGE=final REV=B FLAT_GRADE=1.15 flat-timing
	$(MAKE) CHECK_STAGE=final REV=B FLAT_GRADE=1.06 flat-timing

# ----------------------------------------------------------------------------
# Power and drop at SS, 1.15 GHz grade
# ----------------------------------------------------------------------------
# Sign-off judges power and drop at TT. Each level's 1.15 GHz configuration
# judges them at SS, 0.63 V and 100 C, with -D power=ss, on the layouts of
# its whole runs, whose partition runs the tops read. The top grid's drop
# estimate then takes these SS powers at 0.63 V (ir-estimate-ss).
POWER_SS_RUNS := csu_slice-fast csu_packer-fast csu_top-fast csu_top-fast-B

# Run: make target, configuration, revision, output folder, levels read
define power_ss_run
.PHONY: power-ss-$(1)
power-ss-$(1): | check-disk
	$$(call signoff_lock,$(5)) \
	    $$(SIGNOFF) run -j $$(SIGNOFF_CORES) --only power,ir -D power=ss signoff/$(2).toml \
	    $(if $(filter B,$(3)),-D rev=B) --out build/signoff/$(4).power_ss
endef
$(eval $(call power_ss_run,csu_slice-fast,csu_slice_fast,A,csu_slice_fast,$(BUILD)/csu_slice))
$(eval $(call power_ss_run,csu_packer-fast,csu_packer_fast,A,csu_packer_fast,$(BUILD)/csu_packer))
$(eval $(call power_ss_run,csu_top-fast,csu_top_fast,A,csu_top_fast,$(BUILD)/csu_top $(PARTITION_DIRS)))
$(eval $(call power_ss_run,csu_top-fast-B,csu_top_fast,B,csu_top_fast-B,$(BUILD)/csu_top/revB $(PARTITION_DIRS)))

.PHONY: power-ss ir-estimate-ss-B
power-ss: $(addprefix power-ss-,$(POWER_SS_RUNS))
	$(MAKE) REV=A ir-estimate-ss
	$(MAKE) REV=B ir-estimate-ss

ir-estimate-ss-B:
	$(MAKE) REV=B ir-estimate-ss

.PHONY: check-floorplan-csu_top-B clock-report-B ir-estimate-B
check-floorplan-csu_top-B:
	$(MAKE) REV=B check-floorplan-csu_top

clock-report-B:
	$(MAKE) REV=B clock-report

ir-estimate-B:
	$(MAKE) REV=B ir-estimate

check-channels-B:
	$(MAKE) REV=B check-channels

# Scan shift, four-state reset and clock tree slew of revision B's top, on
# its own netlist, chain table and layout
.PHONY: check-scan-csu_top-B check-xprop-csu_top-B check-clock-slew-csu_top-B
check-scan-csu_top-B:
	$(MAKE) REV=B check-scan-csu_top

check-xprop-csu_top-B:
	$(MAKE) REV=B check-xprop-csu_top

check-clock-slew-csu_top-B:
	$(MAKE) REV=B check-clock-slew-csu_top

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
