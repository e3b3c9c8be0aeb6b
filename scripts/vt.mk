# ============================================================================
# vt.mk: threshold-layer widths along the rows
# ============================================================================

BUILD        ?= build
CHECK_DIR    ?= $(BUILD)/checks
CHECK_PYTHON ?= python3

VT_DIR       = $(CHECK_DIR)/vt_runs
VT_BAD_DIR   = $(CHECK_DIR)/bad/vt_runs
VT_LEF_DIR  := $(FLOW_HOME)/platforms/asap7/lef
VT_LEFS     := $(addprefix $(VT_LEF_DIR)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram_256x128.lef)
VT_PART_LEFS = $(BUILD)/handoff/csu_slice/csu_slice.lef $(BUILD)/handoff/csu_packer/csu_packer.lef
VT_LAYOUTS  := csu_slice csu_packer csu_top csu_top_revB

# Final DEF and LEFs of a layout; the top's partitions are blocks there
vt_def   = $(BUILD)/$(if $(filter csu_top_revB,$(1)),csu_top/revB,$(1))/10_finish.def
vt_lefs  = $(addprefix --lef ,$(VT_LEFS) $(if $(filter csu_top%,$(1)),$(VT_PART_LEFS)))
vt_check = $(CHECK_PYTHON) scripts/check_vt_runs.py

.PHONY: check-vt-runs check-vt-runs-bad

# ----------------------------------------------------------------------------
# Final layouts
# ----------------------------------------------------------------------------
# The platform's KLayout deck does not check the threshold layers' width, so
# runs of each layer are measured along the rows of the final DEFs. Nothing
# is built here, so a missing DEF or partition LEF fails. Every layout is
# reported before the rule fails.
check-vt-runs:
	@mkdir -p $(VT_DIR)
	@failed=; \
	$(foreach name,$(VT_LAYOUTS),\
	    $(vt_check) --def $(call vt_def,$(name)) $(call vt_lefs,$(name)) > $(VT_DIR)/$(name).txt || failed="$$failed $(name)"; \
	    cat $(VT_DIR)/$(name).txt;) \
	if [ -n "$$failed" ]; then echo "vt run check: failed on$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The clean fixture must pass with every run counted. One LVT filler between
# two RVT cells, and SLVT fillers beside a gap and at a row end, must fail by
# name. Copies of the clean fixture with no components, an unplaced cell and a
# cell of the SRAM flavour, and a missing file, must fail for that reason.
VT_BAD_LEFS = $(VT_LEFS) $(VT_LEF_DIR)/asap7sc7p5t_28_SRAM_1x_220121a.lef

check-vt-runs-bad:
	rm -rf $(VT_BAD_DIR) && mkdir -p $(VT_BAD_DIR)
	$(vt_check) --def tests/checks/vt_clean.def $(addprefix --lef ,$(VT_LEFS)) > $(VT_BAD_DIR)/clean.txt; \
	    status=$$?; cat $(VT_BAD_DIR)/clean.txt; exit $$status
	@grep -qxF 'vt runs: 3 rows, 8 runs, 0 narrower than 0.108 um' $(VT_BAD_DIR)/clean.txt || \
	 { echo "vt run check: the clean fixture's runs were not all counted"; exit 1; }

	@for case in lvt slvt; do \
	    if $(vt_check) --def tests/checks/vt_$${case}_bad.def $(addprefix --lef ,$(VT_LEFS)) > $(VT_BAD_DIR)/$$case.txt; then \
	        cat $(VT_BAD_DIR)/$$case.txt; echo "vt run check: passed the $$case fixture"; exit 1; fi; \
	    cat $(VT_BAD_DIR)/$$case.txt; \
	done
	@grep -qxF 'FAIL  ROW_0 x=0.702 : LVT run of 0.054 um between RVT inv_left and RVT inv_right (lvt_fill FILLERxp5_ASAP7_75t_L)' \
	    $(VT_BAD_DIR)/lvt.txt && \
	 grep -qxF 'FAIL  ROW_0 x=0.810 : SLVT run of 0.054 um between LVT buf0 and a gap (slvt_fill FILLERxp5_ASAP7_75t_SL)' \
	    $(VT_BAD_DIR)/slvt.txt && \
	 grep -qxF 'FAIL  ROW_1 x=2.646 : SLVT run of 0.054 um between RVT dff0 and the row end (slvt_end FILLERxp5_ASAP7_75t_SL)' \
	    $(VT_BAD_DIR)/slvt.txt && \
	 test $$(cat $(VT_BAD_DIR)/lvt.txt $(VT_BAD_DIR)/slvt.txt | grep -c '^FAIL') -eq 3 || \
	 { echo "vt run check: the narrow runs were not caught by name"; exit 1; }

	sed '/^COMPONENTS/,$$d' tests/checks/vt_clean.def > $(VT_BAD_DIR)/empty.def
	printf 'COMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n' >> $(VT_BAD_DIR)/empty.def
	sed '/- inv0 /s/+ PLACED .*;/+ UNPLACED ;/' tests/checks/vt_clean.def > $(VT_BAD_DIR)/unplaced.def
	sed 's/INVx1_ASAP7_75t_R /INVx1_ASAP7_75t_SRAM /' tests/checks/vt_clean.def > $(VT_BAD_DIR)/flavour.def
	@for case in missing:'No such file' empty:'empty COMPONENTS section' unplaced:'inv0 is unplaced' \
	             flavour:'unknown threshold type of INVx1_ASAP7_75t_SRAM (inv0)'; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if $(vt_check) --def $(VT_BAD_DIR)/$$name.def $(addprefix --lef ,$(VT_BAD_LEFS)) > $(VT_BAD_DIR)/$$name.txt; then \
	        cat $(VT_BAD_DIR)/$$name.txt; echo "vt run check: passed the $$name DEF"; exit 1; fi; \
	    grep -q "^FAIL  .*$$reason" $(VT_BAD_DIR)/$$name.txt || \
	    { cat $(VT_BAD_DIR)/$$name.txt; echo "vt run check: the $$name DEF failed for another reason"; exit 1; }; \
	    echo "vt run check: $$name DEF fails: $$(grep -m1 '^FAIL' $(VT_BAD_DIR)/$$name.txt)"; \
	done
	@echo "vt run check: narrow LVT and SLVT runs caught, clean fixture passed, bad DEFs failed"
