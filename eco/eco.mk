# ============================================================================
# eco.mk: release 1.2, the framing ECO on release 1.1
# ============================================================================
# Included after backend.mk. Release 1.1's databases are built by the rules
# there; every file of release 1.2 is written below build/eco.

ECO_BUILD   := $(BUILD)/eco
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_PACKER  := $(ECO_BUILD)/csu_packer
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_SYNTH   := $(ECO_PACKER)/synth/csu_packer.v

eco_top_dir  = $(ECO_BUILD)/csu_top$(if $(filter-out A,$(REV)),/revB)

# ----------------------------------------------------------------------------
# Changed RTL
# ----------------------------------------------------------------------------
# A copy of rtl/ with the patches applied, written again when any changes.
# The framing check is the change; the stop control's assertions are armed
# only by a reset seen in two cycles running, since one fired two cycles into
# a random start of the packer's gate simulation, before any reset.
ECO_PATCHES := eco/framing.patch eco/arming.patch
.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_DIR)/patched

$(ECO_BUILD)/stamps/rtl.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $$(find rtl -type f | sort) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_RTL_DIR)/patched: $(ECO_BUILD)/stamps/rtl.sha256
	rm -rf $(ECO_BUILD)/patch $(ECO_RTL_DIR)
	mkdir -p $(ECO_BUILD)/patch
	cp -r rtl $(ECO_BUILD)/patch/rtl
	for file in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_BUILD)/patch < $$file || exit 1; done
	mv $(ECO_BUILD)/patch/rtl $(ECO_RTL_DIR) && rmdir $(ECO_BUILD)/patch
	cp $< $@

$(eval $(call synth_copy,csu_packer,$(ECO_PACKER)/synth,designs/csu_packer_eco.json,$(ECO_RTL_DIR)/patched))

# The sign-off command's checks of the changed RTL alone, for CI
.PHONY: function-eco
function-eco: eco-rtl
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/csu_packer_eco.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/csu_packer-eco.function

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Stage runner: folder, level, script, extra environment, log name. The
# partitions' views come from release 1.2's hand-off folder.
define eco_stage
	$(call lock_check,$(1))
	@mkdir -p $(1)/logs
	cd $(1) && FLOW_DIR=$(abspath $(FLOW_DIR)) BUILD=$(abspath $(ECO_BUILD)) LEVEL=$(2) REV=$(REV) \
	THREADS=$(BACKEND_THREADS) OUT=$(abspath $(1)) SDC=$(abspath constraints/$(2).func.sdc) $(4) \
	$(call level_lock,.) /usr/bin/time -f "elapsed %e s, peak %M kB" \
	$(PNR) $(abspath $(3)) > logs/$(5).log 2>&1 || { tail -20 logs/$(5).log; exit 1; }
	@grep -h "^eco \|^FLOW" $(1)/logs/$(5).log || true
	@tail -1 $(1)/logs/$(5).log
endef

# Finish, timing views, GDS and hand-off of a folder: level, folder, start
# database, ECO script, hand-off folder, and more of the ECO's environment
define eco_level
$(2)/stamps/9_eco.sha256: FORCE $(3) $(if $(filter csu_top,$(1)),$(ECO_HANDOFF)/csu_packer/SHA256SUMS $(ECO_HANDOFF)/csu_slice/SHA256SUMS)
	$$(call write_stamp,$$@,$(3) $(4) $(BACKEND_SOURCES) $(FLOW_DIR)/settings/$(1).tcl constraints/$(1).func.sdc \
	    $(if $(filter csu_top,$(1)),$(ECO_HANDOFF)/csu_packer/SHA256SUMS $(ECO_HANDOFF)/csu_slice/SHA256SUMS))
$(2)/9_eco.odb: $(2)/stamps/9_eco.sha256
	$$(call eco_stage,$(2),$(1),$(4),START=$(abspath $(3)) $(6),9_eco)

$(2)/stamps/10_finish.sha256: FORCE $(2)/9_eco.odb
	$$(call write_stamp,$$@,$(2)/9_eco.odb $(FLOW_DIR)/10_finish.tcl $(BACKEND_SOURCES) \
	    $(FLOW_DIR)/settings/$(1).tcl constraints/$(1).func.sdc)
$(2)/10_finish.odb: $(2)/stamps/10_finish.sha256
	$$(call eco_stage,$(2),$(1),$(FLOW_DIR)/10_finish.tcl,,10_finish)
$(addprefix $(2)/10_finish.,def lef v spef): $(2)/10_finish.odb

$(foreach corner,$(HANDOFF_CORNERS),
$(2)/10_finish.$(corner).lib: $(2)/10_finish.odb $(FLOW_DIR)/10_view.tcl
	$$(call eco_stage,$(2),$(1),$(FLOW_DIR)/10_view.tcl,CORNERS=$(corner),10_view_$(corner)))

$(2)/10_finish.gds: $(2)/10_finish.odb $(FLOW_DIR)/10_gds.py $(if $(filter csu_top,$(1)),$(ECO_HANDOFF)/csu_packer/SHA256SUMS)
	$$(call lock_check,$(2))
	$(call level_lock,$(2)) $(PYTHON) $(FLOW_DIR)/10_gds.py --def $(2)/10_finish.def --top $(1) \
	    --tech $(PDK_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(call eco_lefs,$(1))) \
	    $(addprefix --gds ,$(call eco_gds,$(1))) --allow-empty 'fakeram.*' --out $$@

$(foreach kind,gds lef v spef $(addsuffix .lib,$(HANDOFF_CORNERS)),
$(5)/$(1).$(kind): $(2)/10_finish.$(kind)
	@mkdir -p $$(@D)
	cp $$< $$@)
$(foreach mode,func shift,
$(5)/$(1).$(mode).sdc: constraints/$(1).$(mode).sdc
	@mkdir -p $$(@D)
	cp $$< $$@)
$(5)/SHA256SUMS: $(foreach kind,gds lef v spef $(addsuffix .lib,$(HANDOFF_CORNERS)) func.sdc shift.sdc,$(5)/$(1).$(kind))
	cd $$(@D) && sh -c 'sha256sum $$(notdir $$^) > SHA256SUMS'
endef

eco_lefs = $(filter-out $(HANDOFF_DIR)/%,$(call backend_lefs,$(1))) \
           $(if $(filter csu_top,$(1)),$(ECO_HANDOFF)/csu_slice/csu_slice.lef $(ECO_HANDOFF)/csu_packer/csu_packer.lef)
eco_gds  = $(filter-out $(HANDOFF_DIR)/%,$(call backend_gds,$(1))) \
           $(if $(filter csu_top,$(1)),$(ECO_HANDOFF)/csu_slice/csu_slice.gds $(ECO_HANDOFF)/csu_packer/csu_packer.gds)

# ----------------------------------------------------------------------------
# Packer
# ----------------------------------------------------------------------------
$(eval $(call eco_level,csu_packer,$(ECO_PACKER),$(BUILD)/csu_packer/10_finish.odb,eco/framing_eco.tcl,$(ECO_HANDOFF)/csu_packer,\
    START_CHAINS=$(abspath $(BUILD)/csu_packer/scan_chains.tsv)))

# The tops keep their placement and pins, so the packer's abstract must be
# release 1.1's
.PHONY: eco-packer check-eco-abstract
eco-packer: $(ECO_HANDOFF)/csu_packer/SHA256SUMS

check-eco-abstract: $(ECO_HANDOFF)/csu_packer/SHA256SUMS $(HANDOFF_DIR)/csu_packer/SHA256SUMS
	cmp $(HANDOFF_DIR)/csu_packer/csu_packer.lef $(ECO_HANDOFF)/csu_packer/csu_packer.lef
	@echo "eco abstract: the packer's abstract is release 1.1's"

# Clock tree slew of the changed packer at every corner and mode; the tops'
# own trees are release 1.1's
$(ECO_PACKER)/clock_slew/summary.tsv: $(ECO_PACKER)/10_finish.odb scripts/check_clock_slew.py scripts/check_clock_slew.tcl
	$(PYTHON) scripts/check_clock_slew.py --def $(ECO_PACKER)/10_finish.def --spef $(ECO_PACKER)/10_finish.spef \
	    $(addprefix --lef ,$(call check_lefs,csu_packer)) $(addprefix --lib ,$(call check_libs,csu_packer)) \
	    $(foreach mode,func shift,--mode $(mode)=constraints/csu_packer.$(mode).sdc) \
	    $(addprefix --corner ,$(HANDOFF_CORNERS)) --limit $(CLOCK_SLEW_PS) --out $(ECO_PACKER)/clock_slew

.PHONY: check-eco-clock-slew
check-eco-clock-slew: $(ECO_PACKER)/clock_slew/summary.tsv

# The slice is release 1.1's
$(ECO_HANDOFF)/csu_slice/SHA256SUMS: $(HANDOFF_DIR)/csu_slice/SHA256SUMS
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(HANDOFF_DIR)/csu_slice/* $(@D)/
	cd $(@D) && sha256sum -c --quiet SHA256SUMS

# ----------------------------------------------------------------------------
# Tops
# ----------------------------------------------------------------------------
$(eval $(call eco_level,csu_top,$(call eco_top_dir),$(call layout_dir,csu_top)/10_finish.odb,eco/top_eco.tcl,$(ECO_HANDOFF)/csu_top$(if $(filter-out A,$(REV)),_revB)))

.PHONY: eco-top
eco-top: check-eco-abstract $(ECO_HANDOFF)/csu_top$(if $(filter-out A,$(REV)),_revB)/SHA256SUMS

# Each top's DEF and netlist are release 1.1's to the byte: cells, places,
# pins, outline and wiring. The sign-off command refuses a frozen start equal
# to the final layout, so its frozen table starts from the netlist. The bad
# input moves one component of revision A's DEF by one unit.
.PHONY: check-eco-top-unchanged check-eco-top-unchanged-bad
check-eco-top-unchanged:
	$(call require,$(foreach dir,csu_top csu_top/revB,$(BUILD)/$(dir)/10_finish.def $(ECO_BUILD)/$(dir)/10_finish.def))
	for dir in csu_top csu_top/revB; do for kind in def v; do \
	    cmp $(BUILD)/$$dir/10_finish.$$kind $(ECO_BUILD)/$$dir/10_finish.$$kind || exit 1; done; done
	@echo "eco tops: both tops' DEF and netlist are release 1.1's"

check-eco-top-unchanged-bad:
	$(call require,$(BUILD)/csu_top/10_finish.def)
	@mkdir -p $(ECO_BUILD)/checks/top_bad
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    place = re.search(r"( \+ (?:PLACED|FIXED) \( )(\d+) ", text); \
	    sys.exit("no placed component") if not place else None; \
	    open(sys.argv[2], "w").write(text[:place.start(2)] + str(int(place.group(2)) + 1) + text[place.end(2):])' \
	    $(BUILD)/csu_top/10_finish.def $(ECO_BUILD)/checks/top_bad/10_finish.def
	if cmp -s $(BUILD)/csu_top/10_finish.def $(ECO_BUILD)/checks/top_bad/10_finish.def; then \
	    echo "eco tops: a moved component was not seen"; exit 1; fi
	@echo "eco tops: a component moved by one unit is seen"

# ----------------------------------------------------------------------------
# Sign-off of release 1.2
# ----------------------------------------------------------------------------
# Every level at the release bars. The slice is release 1.1's layout; the
# packer is the ECO, and both tops are release 1.1's with it. The ECO's
# layout needs no RTL, but its sign-off reads the changed copy and its
# netlist.
ECO_SIGNOFF_ARGS ?= --release

.PHONY: signoff-1.2 signoff-eco-csu_slice signoff-eco-csu_packer signoff-eco-csu_top signoff-eco-csu_top-B \
        signoff-eco-checks
signoff-eco-csu_slice: handoff-csu_slice
	$(call signoff_lock,$(BUILD)/csu_slice) \
	    $(SIGNOFF) run -j $(SIGNOFF_CORES) $(ECO_SIGNOFF_ARGS) $(SIGNOFF_ARGS) signoff/csu_slice.toml \
	    --out build/signoff/csu_slice.release

signoff-eco-csu_packer: eco-packer eco-rtl $(ECO_SYNTH)
	$(call signoff_lock,$(ECO_PACKER)) \
	    $(SIGNOFF) run -j $(SIGNOFF_CORES) $(ECO_SIGNOFF_ARGS) $(SIGNOFF_ARGS) signoff/csu_packer_eco.toml \
	    --out build/signoff/csu_packer-eco

signoff-eco-csu_top: eco-packer eco-rtl
	$(MAKE) REV=A eco-top
	$(call signoff_lock,$(ECO_BUILD)/csu_top $(ECO_PACKER)) \
	    $(SIGNOFF) run -j $(SIGNOFF_CORES) $(ECO_SIGNOFF_ARGS) $(SIGNOFF_ARGS) signoff/csu_top_eco.toml \
	    --out build/signoff/csu_top-eco-A

signoff-eco-csu_top-B: eco-packer eco-rtl
	$(MAKE) REV=B eco-top
	$(call signoff_lock,$(ECO_BUILD)/csu_top/revB $(ECO_PACKER)) \
	    $(SIGNOFF) run -j $(SIGNOFF_CORES) $(ECO_SIGNOFF_ARGS) $(SIGNOFF_ARGS) signoff/csu_top_eco.toml -D rev=B \
	    --out build/signoff/csu_top-eco-B

# The project's checks that read the changed layouts, run again on release
# 1.2's: flat timing and the packer's scan chains and reset on its ECO
# netlist, the partitions inside both tops' GDS, and the new hand-off views
ECO_CHECKS := CHECK_STAGE=final CHECK_DIR=$(ECO_BUILD)/checks \
              CHECK_NETLIST_csu_packer=$(ECO_PACKER)/10_finish.v FLAT_SPEF_csu_packer=$(ECO_PACKER)/10_finish.spef \
              SCAN_CHAINS_csu_packer=$(ECO_PACKER)/scan_chains.tsv \
              CHECK_NETLIST_csu_top=$(ECO_BUILD)/csu_top/10_finish.v FLAT_SPEF_csu_top=$(ECO_BUILD)/csu_top/10_finish.spef

signoff-eco-checks: eco-packer
	$(MAKE) REV=A eco-top
	$(MAKE) REV=B eco-top
	$(MAKE) check-eco-abstract check-eco-clock-slew check-eco-top-unchanged check-eco-top-unchanged-bad \
	    check-framing check-framing-bad check-framing-data
	$(MAKE) $(ECO_CHECKS) flat-timing check-scan-csu_packer check-xprop-csu_packer
	$(MAKE) $(ECO_CHECKS) REV_A_DIR=$(ECO_BUILD)/csu_top REV_B_DIR=$(ECO_BUILD)/csu_top/revB \
	    PACKER_GDS=$(ECO_PACKER)/10_finish.gds check-revision-gds
	$(MAKE) $(ECO_CHECKS) HANDOFF_DIR=$(ECO_HANDOFF) VIEW_BUILD=$(ECO_BUILD) \
	    VIEW_NAMES="csu_packer csu_top csu_top_revB" check-views

# Release 1.2 from a clean checkout: release 1.1's layouts, the ECO, then
# each level's release run, partitions first, and the checks
signoff-1.2: signoff-eco-csu_slice signoff-eco-csu_packer signoff-eco-csu_top signoff-eco-csu_top-B signoff-eco-checks

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The cells that the ECO added, highlighted on release 1.2's packer
doc/images/csu_packer_eco.png: $(ECO_PACKER)/10_finish.def $(ECO_PACKER)/9_eco.odb eco/image_eco.tcl
	cd $(ECO_PACKER) && QT_QPA_PLATFORM=offscreen OUT=$(abspath $(ECO_PACKER)) IMAGE=$(abspath $@) \
	    $(IMAGE_TOOL) $(abspath eco/image_eco.tcl) > logs/image_eco.log 2>&1 || { tail -20 logs/image_eco.log; exit 1; }
	@test -s $@ || { echo "eco: no picture written to $@"; exit 1; }
