# ============================================================================
# backend.mk: clock tree, routing and hand-off views
# ============================================================================
# Included after flow.mk and tools.mk. A stage runs again only when the
# content of its inputs changes: each has a stamp of their hashes, which is
# rewritten only when these differ.

BACKEND_THREADS ?= 6
PDK_DIR         := $(FLOW_HOME)/platforms/asap7
PDK_LIB_DIR     := $(PDK_DIR)/lib/NLDM
CLOCK_SLEW_PS   ?= 60
HANDOFF_CORNERS := SS TT FF
HANDOFF_DIR     := $(BUILD)/handoff
# Speed grades of the hand-off constraints, named 1g06 and 1g15
HANDOFF_GRADES  := 1.06 1.15
grade_tag        = $(subst .,g,$(1))
HANDOFF_SDCS     = $(foreach mode,func shift,$(foreach grade,$(HANDOFF_GRADES),$(mode).$(call grade_tag,$(grade)).sdc))

# Hand-off folder of a level; the top's revision B has its own
handoff_dir = $(HANDOFF_DIR)/$(1)$(if $(filter csu_top,$(1)),$(if $(filter-out A,$(REV)),_rev$(REV)))

BACKEND_SOURCES := $(FLOW_DIR)/backend.tcl $(FLOW_DIR)/common.tcl \
                   $(FLOW_DIR)/settings/backend.tcl $(FLOW_DIR)/settings/floorplan.tcl \
                   $(LAYOUT_HOOKS)

# Stamp: target, files whose content counts. Only the top's stamps hold the
# revision: with it in a partition's, each revision's run rebuilt the
# partitions, which the other revision's sign-off was reading.
define write_stamp
	@mkdir -p $(dir $(1))
	@{ $(PNR) -version; echo "threads $(BACKEND_THREADS)$(if $(findstring csu_top,$(1)), rev $(REV)), grade $(CSU_GRADE)"; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

# Stage runner: level, script, extra environment, log suffix
define backend_stage
	$(call lock_check,$(call layout_dir,$(1)))
	@mkdir -p $(call layout_dir,$(1))/logs
	cd $(call layout_dir,$(1)) && \
	FLOW_DIR=$(abspath $(FLOW_DIR)) BUILD=$(abspath $(BUILD)) LEVEL=$(1) REV=$(REV) \
	THREADS=$(BACKEND_THREADS) OUT=$(abspath $(call layout_dir,$(1))) \
	SDC=$(abspath $(call sdc_of,$(1))) $(3) \
	$(call level_lock,.) /usr/bin/time -f "elapsed %e s, peak %M kB" \
	$(PNR) $(abspath $(FLOW_DIR))/$(2).tcl > logs/$(2)$(4).log 2>&1 || \
	{ tail -20 logs/$(2)$(4).log; exit 1; }
	@tail -1 $(call layout_dir,$(1))/logs/$(2)$(4).log
endef

# The top reads the partitions' hand-off views, each named by its level
part_view     = $(HANDOFF_DIR)/$(1)/$(1).$(2)
backend_views = $(if $(filter csu_top,$(1)),$(foreach part,csu_slice csu_packer,\
    $(call part_view,$(part),lef) $(foreach corner,$(HANDOFF_CORNERS),$(call part_view,$(part),$(corner).lib))))

backend_lefs = $(PDK_DIR)/lef/asap7_tech_1x_201209.lef \
               $(PDK_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PDK_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $(PDK_DIR)/lef/fakeram7_64x256.lef $(PDK_DIR)/lef/fakeram_256x128.lef \
               $(if $(filter csu_top,$(1)),$(call part_view,csu_slice,lef) $(call part_view,csu_packer,lef))

backend_gds  = $(PDK_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PDK_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
               $(if $(filter csu_top,$(1)),$(call part_view,csu_slice,gds) $(call part_view,csu_packer,gds))

backend_libs = $(foreach group,AO_LVT_{corner}_nldm_211120.lib.gz INVBUF_LVT_{corner}_nldm_220122.lib.gz \
                   OA_LVT_{corner}_nldm_211120.lib.gz SIMPLE_LVT_{corner}_nldm_211120.lib.gz \
                   SEQ_LVT_{corner}_nldm_220123.lib SEQ_RVT_{corner}_nldm_220123.lib,\
                   $(PDK_LIB_DIR)/asap7sc7p5t_$(group)) \
               $(PDK_LIB_DIR)/fakeram7_64x256.lib $(PDK_LIB_DIR)/fakeram_256x128.lib \
               $(if $(filter csu_top,$(1)),$(call part_view,csu_slice,{corner}.lib) $(call part_view,csu_packer,{corner}.lib))

check_lefs = $(call backend_lefs,$(1))
check_libs = $(call backend_libs,$(1))

# ----------------------------------------------------------------------------
# Stages of each level
# ----------------------------------------------------------------------------
define backend_rules
$(call layout_dir,$(1))/stamps/7_cts.sha256: FORCE $(call layout_dir,$(1))/6_place.odb $(call backend_views,$(1))
	$$(call write_stamp,$$@,$(call layout_dir,$(1))/6_place.odb $(FLOW_DIR)/7_cts.tcl \
	    $(BACKEND_SOURCES) $(FLOW_DIR)/settings/$(1).tcl $(call sdc_of,$(1)) $(call backend_views,$(1)))
$(call layout_dir,$(1))/7_cts.odb: $(call layout_dir,$(1))/stamps/7_cts.sha256
	$$(call backend_stage,$(1),7_cts)

$(call layout_dir,$(1))/stamps/8_global_route.sha256: FORCE $(call layout_dir,$(1))/7_cts.odb
	$$(call write_stamp,$$@,$(call layout_dir,$(1))/7_cts.odb $(FLOW_DIR)/8_global_route.tcl \
	    $(BACKEND_SOURCES) $(FLOW_DIR)/settings/$(1).tcl $(call sdc_of,$(1)))
$(call layout_dir,$(1))/8_global_route.odb: $(call layout_dir,$(1))/stamps/8_global_route.sha256
	$$(call backend_stage,$(1),8_global_route)

$(call layout_dir,$(1))/stamps/9_route.sha256: FORCE $(call layout_dir,$(1))/8_global_route.odb
	$$(call write_stamp,$$@,$(call layout_dir,$(1))/8_global_route.odb $(FLOW_DIR)/9_route.tcl \
	    $(BACKEND_SOURCES) $(FLOW_DIR)/settings/$(1).tcl $(call sdc_of,$(1)))
$(call layout_dir,$(1))/9_route.odb: $(call layout_dir,$(1))/stamps/9_route.sha256
	$$(call backend_stage,$(1),9_route)

$(call layout_dir,$(1))/stamps/9_eco.sha256: FORCE $(call layout_dir,$(1))/9_route.odb
	$$(call write_stamp,$$@,$(call layout_dir,$(1))/9_route.odb $(FLOW_DIR)/9_eco.tcl \
	    $(BACKEND_SOURCES) $(FLOW_DIR)/settings/$(1).tcl $(call sdc_of,$(1)))
$(call layout_dir,$(1))/9_eco.odb: $(call layout_dir,$(1))/stamps/9_eco.sha256
	$$(call backend_stage,$(1),9_eco)

$(call layout_dir,$(1))/stamps/10_finish.sha256: FORCE $(call layout_dir,$(1))/9_eco.odb
	$$(call write_stamp,$$@,$(call layout_dir,$(1))/9_eco.odb $(FLOW_DIR)/10_finish.tcl \
	    $(BACKEND_SOURCES) $(FLOW_DIR)/settings/$(1).tcl $(call sdc_of,$(1)))
$(call layout_dir,$(1))/10_finish.odb: $(call layout_dir,$(1))/stamps/10_finish.sha256
	$$(call backend_stage,$(1),10_finish)
$(addprefix $(call layout_dir,$(1))/10_finish.,def lef v spef): $(call layout_dir,$(1))/10_finish.odb

$(call layout_dir,$(1))/10_finish.gds: $(call layout_dir,$(1))/10_finish.odb $(FLOW_DIR)/10_gds.py $(call backend_gds,$(1))
	$$(call lock_check,$(call layout_dir,$(1)))
	$(call level_lock,$(call layout_dir,$(1))) $(PYTHON) $(FLOW_DIR)/10_gds.py --def $(call layout_dir,$(1))/10_finish.def --top $(1) \
	    --tech $(PDK_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(call backend_lefs,$(1))) \
	    $(addprefix --gds ,$(call backend_gds,$(1))) --allow-empty 'fakeram.*' --out $$@

$(call layout_dir,$(1))/clock_slew/summary.tsv: $(call layout_dir,$(1))/10_finish.odb scripts/check_clock_slew.py scripts/check_clock_slew.tcl \
    $(call backend_views,$(1))
	$(PYTHON) scripts/check_clock_slew.py --def $(call layout_dir,$(1))/10_finish.def \
	    --spef $(call layout_dir,$(1))/10_finish.spef $(addprefix --lef ,$(call check_lefs,$(1))) \
	    $(addprefix --lib ,$(call check_libs,$(1))) \
	    $(foreach mode,func shift,--mode $(mode)=constraints/$(1).$(mode).sdc) \
	    $(addprefix --corner ,$(HANDOFF_CORNERS)) --limit $(CLOCK_SLEW_PS) \
	    --out $(call layout_dir,$(1))/clock_slew

.PHONY: cts-$(1) global-route-$(1) route-$(1) eco-$(1) finish-$(1) handoff-$(1) check-clock-slew-$(1)
cts-$(1): $(call layout_dir,$(1))/7_cts.odb
global-route-$(1): $(call layout_dir,$(1))/8_global_route.odb
route-$(1): $(call layout_dir,$(1))/9_route.odb
eco-$(1): $(call layout_dir,$(1))/9_eco.odb
finish-$(1): $(call layout_dir,$(1))/10_finish.odb $(call layout_dir,$(1))/10_finish.gds
check-clock-slew-$(1): $(call layout_dir,$(1))/clock_slew/summary.tsv

# Hand-off views, each named by its level, and their checksums
$(foreach kind,gds lef v spef $(addsuffix .lib,$(HANDOFF_CORNERS)),
$(call handoff_dir,$(1))/$(1).$(kind): $(call layout_dir,$(1))/10_finish.$(kind)
	$$(call lock_check,$(call layout_dir,$(1)))
	@mkdir -p $$(@D)
	$(call level_lock,$(call layout_dir,$(1))) cp $$< $$@)
# Each mode's constraints at each grade stand alone: the grade is set
# ahead of the committed file
$(foreach mode,func shift,$(foreach grade,$(HANDOFF_GRADES),
$(call handoff_dir,$(1))/$(1).$(mode).$(call grade_tag,$(grade)).sdc: constraints/$(1).$(mode).sdc
	$$(call lock_check,$(call layout_dir,$(1)))
	@mkdir -p $$(@D)
	$(call level_lock,$(call layout_dir,$(1))) sh -c '{ printf "%s\n" \
	    "# Generated by make from constraints/$(1).$(mode).sdc for the $(grade) GHz grade" \
	    "set ::env(CSU_GRADE) $(grade)"; cat $$<; } > $$@'))
$(call handoff_dir,$(1))/SHA256SUMS: $(foreach kind,gds lef v spef $(addsuffix .lib,$(HANDOFF_CORNERS)) $(HANDOFF_SDCS),\
    $(call handoff_dir,$(1))/$(1).$(kind))
	$$(call lock_check,$(call layout_dir,$(1)))
	cd $$(@D) && $(call level_lock,$(abspath $(call layout_dir,$(1)))) sh -c 'sha256sum $$(notdir $$^) > SHA256SUMS'

handoff-$(1): $(call handoff_dir,$(1))/SHA256SUMS
endef

# Timing views: level, corner
define view_rules
$(call layout_dir,$(1))/10_finish.$(2).lib: $(call layout_dir,$(1))/10_finish.odb $(FLOW_DIR)/10_view.tcl
	$$(call backend_stage,$(1),10_view,CORNERS=$(2),_$(2))
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call backend_rules,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view_rules,$(level),$(corner)))))

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
.PHONY: route handoff check-clock-slew
route: $(addprefix route-,$(LAYOUT_LEVELS))
handoff: $(addprefix handoff-,$(LAYOUT_LEVELS))
check-clock-slew: $(addprefix check-clock-slew-,$(LAYOUT_LEVELS))

# ----------------------------------------------------------------------------
# Bad inputs of the clock slew check
# ----------------------------------------------------------------------------
# On the slice's final layout the check must fail three times: at a limit
# of 20 ps, under the tree's slowest pins; with the SRAMs' LEF left out,
# where the design cannot be read whole; and with a LEF read twice, whose
# second library the reader refuses with an error, as it did when both
# partitions' abstracts had one file name.
.PHONY: check-clock-slew-bad
check-clock-slew-bad: $(BUILD)/csu_slice/10_finish.odb
	rm -rf $(BUILD)/checks/clock_slew_bad
	if $(PYTHON) scripts/check_clock_slew.py --def $(BUILD)/csu_slice/10_finish.def \
	    --spef $(BUILD)/csu_slice/10_finish.spef $(addprefix --lef ,$(call check_lefs,csu_slice)) \
	    $(addprefix --lib ,$(call check_libs,csu_slice)) --mode func=constraints/csu_slice.func.sdc \
	    --corner SS --limit 20 --out $(BUILD)/checks/clock_slew_bad/limit; then \
	    echo "clock slew check: passed at a 20 ps limit"; exit 1; fi
	if $(PYTHON) scripts/check_clock_slew.py --def $(BUILD)/csu_slice/10_finish.def \
	    --spef $(BUILD)/csu_slice/10_finish.spef \
	    $(addprefix --lef ,$(filter-out %/fakeram7_64x256.lef,$(call check_lefs,csu_slice))) \
	    $(addprefix --lib ,$(call check_libs,csu_slice)) --mode func=constraints/csu_slice.func.sdc \
	    --corner SS --limit 60 --out $(BUILD)/checks/clock_slew_bad/lef; then \
	    echo "clock slew check: passed without the SRAMs' LEF"; exit 1; fi
	if $(PYTHON) scripts/check_clock_slew.py --def $(BUILD)/csu_slice/10_finish.def \
	    --spef $(BUILD)/csu_slice/10_finish.spef $(addprefix --lef ,$(call check_lefs,csu_slice)) \
	    --lef $(PDK_DIR)/lef/fakeram7_64x256.lef \
	    $(addprefix --lib ,$(call check_libs,csu_slice)) --mode func=constraints/csu_slice.func.sdc \
	    --corner SS --limit 60 --out $(BUILD)/checks/clock_slew_bad/twice; then \
	    echo "clock slew check: passed with a LEF read twice"; exit 1; fi
	@echo "clock slew check: failed on all three bad inputs, as it must"

# ----------------------------------------------------------------------------
# Revision B against revision A
# ----------------------------------------------------------------------------
# The kept edges' pins, the east pins moved with the edge, the partitions'
# places and the partition views that each top read. The bad input is a copy
# of revision B's DEF with one west pin moved by 5 nm, which must fail.
REV_A_DIR := $(BUILD)/csu_top
REV_B_DIR := $(BUILD)/csu_top/revB

.PHONY: check-revision check-revision-bad
check-revision: $(REV_A_DIR)/10_finish.odb
	@test -f $(REV_B_DIR)/10_finish.def || { echo "check-revision: no revision B layout, run make REV=B handoff-csu_top"; exit 1; }
	$(PYTHON) scripts/check_revision.py --a $(REV_A_DIR)/10_finish.def --b $(REV_B_DIR)/10_finish.def \
	    --stamp-a $(REV_A_DIR)/stamps/7_cts.sha256 --stamp-b $(REV_B_DIR)/stamps/7_cts.sha256

check-revision-bad: $(REV_A_DIR)/10_finish.odb
	@test -f $(REV_B_DIR)/10_finish.def || { echo "check-revision-bad: no revision B layout"; exit 1; }
	mkdir -p $(BUILD)/checks/revision_bad
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    pin = re.search(r"(- axr_araddr\[0\] .*?\( )(\d+) (\d+)( \) N ;)", text, re.S); \
	    sys.exit("no pin axr_araddr[0]") if not pin else None; \
	    edit = pin.group(1) + pin.group(2) + " " + str(int(pin.group(3)) + 5) + pin.group(4); \
	    open(sys.argv[2], "w").write(text[:pin.start()] + edit + text[pin.end():])' \
	    $(REV_B_DIR)/10_finish.def $(BUILD)/checks/revision_bad/10_finish.def
	if $(PYTHON) scripts/check_revision.py --a $(REV_A_DIR)/10_finish.def \
	    --b $(BUILD)/checks/revision_bad/10_finish.def \
	    --stamp-a $(REV_A_DIR)/stamps/7_cts.sha256 --stamp-b $(REV_B_DIR)/stamps/7_cts.sha256; then \
	    echo "revision check: passed with a moved west pin"; exit 1; fi
	@echo "revision check: failed on the moved pin, as it must"

# ----------------------------------------------------------------------------
# Partitions inside both tops' GDS
# ----------------------------------------------------------------------------
# The partition cells of each top, with everything below them, against the
# partition GDS that the top read, and the places of the partitions in A and
# B. The bad inputs are copies of revision B's GDS, one with a packer shape
# moved by 1 nm and one without its first slice, and a cut-off packer GDS.
REV_GDS_DIR   = $(CHECK_DIR)/revision_gds
SLICE_GDS     = $(BUILD)/csu_slice/10_finish.gds
PACKER_GDS    = $(BUILD)/csu_packer/10_finish.gds
REV_GDS_FILES = $(REV_A_DIR)/10_finish.gds $(REV_B_DIR)/10_finish.gds $(SLICE_GDS) $(PACKER_GDS)
REV_GDS_CHECK = $(PYTHON) scripts/check_partition_gds.py --jobs $(CHECK_THREADS) --a $(REV_A_DIR)/10_finish.gds \
                --copies csu_slice=4 --copies csu_packer=1

.PHONY: check-revision-gds check-revision-gds-bad
check-revision-gds:
	$(call require,$(REV_GDS_FILES))
	@mkdir -p $(REV_GDS_DIR)
	$(REV_GDS_CHECK) --b $(REV_B_DIR)/10_finish.gds --part csu_slice=$(SLICE_GDS) --part csu_packer=$(PACKER_GDS) \
	    > $(REV_GDS_DIR)/result.txt; status=$$?; cat $(REV_GDS_DIR)/result.txt; exit $$status

check-revision-gds-bad:
	$(call require,$(REV_GDS_FILES))
	@mkdir -p $(REV_GDS_DIR)/bad
	$(PYTHON) -c 'import sys, klayout.db as db; \
	    layout = db.Layout(); layout.read(sys.argv[1]); packer = layout.cell("csu_packer"); \
	    kinds = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths; \
	    shape = next(shape for index in layout.layer_indexes() for shape in packer.shapes(index).each(kinds)); \
	    print("moved by 1 nm:", shape, "on", layout.get_info(shape.layer)); \
	    shape.transform(db.Trans(round(0.001 / layout.dbu), 0)); layout.write(sys.argv[2])' \
	    $(REV_B_DIR)/10_finish.gds $(REV_GDS_DIR)/bad/moved_shape.gds
	if $(REV_GDS_CHECK) --b $(REV_GDS_DIR)/bad/moved_shape.gds --part csu_packer=$(PACKER_GDS) \
	    > $(REV_GDS_DIR)/bad/moved_shape.txt; then echo "GDS revision check: passed with a moved shape"; exit 1; fi
	@grep -q '^FAIL  csu_packer B [0-9]*/[0-9]*: 1 polygons and 0 texts only in the partition GDS, 1 and 0 only in B' \
	     $(REV_GDS_DIR)/bad/moved_shape.txt && \
	 grep -q '^FAIL  csu_packer B cell shapes: 1 of [0-9]* cells differ: csu_packer (1 shapes only in the partition GDS, 1 only in B)$$' \
	     $(REV_GDS_DIR)/bad/moved_shape.txt && \
	 grep -q '^FAIL  csu_packer A and B cell shapes: 1 of [0-9]* cells differ: csu_packer (1 shapes only in A, 1 only in B)$$' \
	     $(REV_GDS_DIR)/bad/moved_shape.txt && \
	 ! grep -q '^FAIL  csu_packer A [0-9]*/' $(REV_GDS_DIR)/bad/moved_shape.txt || \
	 { echo "GDS revision check: the moved shape was not caught"; exit 1; }
	$(PYTHON) -c 'import sys, klayout.db as db; \
	    layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell("csu_top"); \
	    slices = [instance for instance in top.each_inst() if instance.cell.name == "csu_slice"]; \
	    print("removed: csu_slice at", slices[0].dcplx_trans); slices[0].delete(); layout.write(sys.argv[2])' \
	    $(REV_B_DIR)/10_finish.gds $(REV_GDS_DIR)/bad/missing_slice.gds
	if $(REV_GDS_CHECK) --b $(REV_GDS_DIR)/bad/missing_slice.gds --part csu_slice=$(SLICE_GDS) \
	    > $(REV_GDS_DIR)/bad/missing_slice.txt; then echo "GDS revision check: passed without a slice"; exit 1; fi
	@grep -q '^FAIL  csu_slice placements: 4 in A, 3 in B, 4 expected, different places' \
	     $(REV_GDS_DIR)/bad/missing_slice.txt || { echo "GDS revision check: the missing slice was not caught"; exit 1; }
	head -c 1000000 $(PACKER_GDS) > $(REV_GDS_DIR)/bad/cut_packer.gds
	if $(REV_GDS_CHECK) --b $(REV_B_DIR)/10_finish.gds --part csu_packer=$(REV_GDS_DIR)/bad/cut_packer.gds \
	    > $(REV_GDS_DIR)/bad/cut_packer.txt; then echo "GDS revision check: passed on a cut-off GDS"; exit 1; fi
	@grep -q '^FAIL  read csu_packer: ' $(REV_GDS_DIR)/bad/cut_packer.txt || \
	 { echo "GDS revision check: the cut-off GDS was not caught"; exit 1; }
	@echo "GDS revision check: failed on the moved shape, the missing slice and the cut-off GDS, as it must"

# ----------------------------------------------------------------------------
# Static drop estimate of the top grid
# ----------------------------------------------------------------------------
# The flow's own analysis of the finished top, with the powers of the last
# sign-off runs: each partition's current spread evenly along its own M6
# straps, fed at the middle of each strap as sign-off feeds it, and fed
# under the worst reservation stripe (farthest). The powers are those of the
# 1.15 GHz grade's runs, the higher of the two grades.
IR_DIR     = $(call layout_dir,csu_top)
IR_SIGNOFF = $(BUILD)/signoff/csu_top_fast$(if $(filter-out A,$(REV)),-$(REV))
IR_LIMITS  = signoff/csu_top_fast.limits.toml
IR_PARTS   = $(HANDOFF_DIR)/csu_slice/csu_slice.TT.lib:$(BUILD)/signoff/csu_slice_fast/report.json \
             $(HANDOFF_DIR)/csu_packer/csu_packer.TT.lib:$(BUILD)/signoff/csu_packer_fast/report.json
IR_FEEDS  ?= spread centre farthest

$(IR_DIR)/ir/views/partitions.tsv: $(IR_SIGNOFF)/power/instances.tsv $(IR_LIMITS) \
        $(subst :, ,$(IR_PARTS)) scripts/ir_liberty.py
	$(PYTHON) scripts/ir_liberty.py --instances $< --limits $(IR_LIMITS) \
	    $(addprefix --partition ,$(IR_PARTS)) --out $(@D)

.PHONY: ir-estimate
ir-estimate: $(IR_DIR)/10_finish.odb $(IR_DIR)/ir/views/partitions.tsv
	@mkdir -p $(IR_DIR)/logs
	for feed in $(IR_FEEDS); do \
	  OUT=$(abspath $(IR_DIR)) REV=$(REV) THREADS=4 IR_VIEWS=$(abspath $(IR_DIR)/ir/views) IR_FEED=$$feed \
	  /usr/bin/time -f "elapsed %e s, peak %M kB" $(PNR) $(abspath flow/ir_estimate.tcl) \
	    > $(IR_DIR)/logs/ir_estimate_$$feed.log 2>&1; status=$$?; \
	  grep -h "^ir estimate\|^FLOW" $(IR_DIR)/logs/ir_estimate_$$feed.log; \
	  test $$status -eq 0 || exit 1; done

# The same estimate at SS, 0.63 V, with the powers of the SS runs of
# power and drop (make power-ss). The layer resistances stay sign-off's,
# which are not raised for 100 C.
IR_SS_DIR     = $(IR_DIR)/ir_ss
IR_SS_SIGNOFF = $(IR_SIGNOFF).power_ss
IR_SS_PARTS   = $(HANDOFF_DIR)/csu_slice/csu_slice.SS.lib:$(BUILD)/signoff/csu_slice_fast.power_ss/report.json \
                $(HANDOFF_DIR)/csu_packer/csu_packer.SS.lib:$(BUILD)/signoff/csu_packer_fast.power_ss/report.json

$(IR_SS_DIR)/views/partitions.tsv: $(IR_SS_SIGNOFF)/power/instances.tsv $(IR_LIMITS) \
        $(subst :, ,$(IR_SS_PARTS)) scripts/ir_liberty.py
	$(PYTHON) scripts/ir_liberty.py --instances $< --limits $(IR_LIMITS) \
	    $(addprefix --partition ,$(IR_SS_PARTS)) --out $(@D)

.PHONY: ir-estimate-ss
ir-estimate-ss: $(IR_DIR)/10_finish.odb $(IR_SS_DIR)/views/partitions.tsv
	@mkdir -p $(IR_SS_DIR)/logs
	for feed in $(IR_FEEDS); do \
	  OUT=$(abspath $(IR_SS_DIR)) REV=$(REV) THREADS=4 IR_VIEWS=$(abspath $(IR_SS_DIR)/views) IR_FEED=$$feed \
	  IR_DB=$(abspath $(IR_DIR)/10_finish.odb) IR_VOLTS=0.63 \
	  /usr/bin/time -f "elapsed %e s, peak %M kB" $(PNR) $(abspath flow/ir_estimate.tcl) \
	    > $(IR_SS_DIR)/logs/ir_estimate_$$feed.log 2>&1; status=$$?; \
	  grep -h "^ir estimate\|^FLOW" $(IR_SS_DIR)/logs/ir_estimate_$$feed.log; \
	  test $$status -eq 0 || exit 1; done

# The packer's power ten times over, fed as sign-off feeds it, must fail
.PHONY: ir-estimate-bad
ir-estimate-bad: $(IR_DIR)/10_finish.odb $(IR_DIR)/ir/views/partitions.tsv
	rm -rf $(IR_DIR)/ir_bad && mkdir -p $(IR_DIR)/ir_bad && cp -r $(IR_DIR)/ir/views $(IR_DIR)/ir_bad/views
	awk -F'\t' -v OFS='\t' '$$1 == "csu_packer" { $$2 = $$2 * 10 } { print }' \
	    $(IR_DIR)/ir/views/partitions.tsv > $(IR_DIR)/ir_bad/views/partitions.tsv
	if OUT=$(abspath $(IR_DIR)/ir_bad) REV=$(REV) THREADS=4 IR_VIEWS=$(abspath $(IR_DIR)/ir_bad/views) \
	    IR_DB=$(abspath $(IR_DIR)/10_finish.odb) IR_FEED=centre $(PNR) $(abspath flow/ir_estimate.tcl) \
	    > $(IR_DIR)/ir_bad/estimate.log 2>&1; then \
	    echo "ir estimate: passed with ten times the packer's power"; exit 1; fi
	@grep -h "^ir estimate\|^FLOW" $(IR_DIR)/ir_bad/estimate.log
	@echo "ir estimate: failed on ten times the packer's power, as it must"
