# ============================================================================
# checks.mk: project checks beyond the sign-off command
# ============================================================================
# Included after tools/tools.mk and flow/flow.mk, whose simulator, layout
# tool, BUILD and rtl_files it uses.

CHECK_DIR      ?= $(BUILD)/checks
CHECK_LEVELS   := csu_slice csu_packer csu_top
CHECK_THREADS  ?= 2
CHECK_PYTHON   ?= python3
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(addprefix $(CELL_MODEL_DIR)/, \
                    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SRAM_MODELS    := rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x128.sv

# Netlist and DEF of each level. The rules below are written when make
# reads this file, so the choice is made then: with CHECK_STAGE = final
# (as make signoff sets it, once every layout is finished) the final
# layouts alone, a missing one failing; with CHECK_STAGE = placed the
# placed ones; by default the final layout where it exists, else the
# placed one.
CHECK_STAGE ?= auto
ifeq ($(CHECK_STAGE),final)
check_netlist   = $(or $(CHECK_NETLIST_$(1)),$(call layout_dir,$(1))/10_finish.v)
check_def       = $(or $(CHECK_DEF_$(1)),$(call layout_dir,$(1))/10_finish.def)
else ifeq ($(CHECK_STAGE),placed)
check_netlist   = $(or $(CHECK_NETLIST_$(1)),$(call layout_dir,$(1))/6_place.v)
check_def       = $(or $(CHECK_DEF_$(1)),$(call layout_dir,$(1))/6_place.def)
else ifeq ($(CHECK_STAGE),auto)
check_netlist   = $(or $(CHECK_NETLIST_$(1)),$(wildcard $(call layout_dir,$(1))/10_finish.v),$(call layout_dir,$(1))/6_place.v)
check_def       = $(or $(CHECK_DEF_$(1)),$(wildcard $(call layout_dir,$(1))/10_finish.def),$(call layout_dir,$(1))/6_place.def)
else
$(error CHECK_STAGE is final, placed or auto, not $(CHECK_STAGE))
endif

# Layout files are never prerequisites, so that a check does not start the
# flow. A check whose file is missing fails here.
require = @for file in $(1); do test -f $$file || { echo "check: no $$file"; exit 1; }; done

.PHONY: checks check-xprop check-scan check-slvt check-channels flat-timing check-bad \
        $(addprefix check-scan-,$(CHECK_LEVELS)) $(addprefix check-slvt-,$(CHECK_LEVELS)) \
        check-xprop-rtl $(addprefix check-xprop-,$(CHECK_LEVELS)) \
        check-scan-bad check-xprop-bad check-slvt-bad check-channels-bad

checks: check-scan check-xprop check-slvt check-channels flat-timing check-aligner-error check-aw-queue
check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))
check-slvt: $(addprefix check-slvt-,$(CHECK_LEVELS))
check-xprop: check-xprop-rtl $(addprefix check-xprop-,$(CHECK_LEVELS))
check-bad: check-scan-bad check-xprop-bad check-slvt-bad check-channels-bad check-aligner-error-bad \
           check-vt-runs-bad check-aw-queue-bad

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit ships RVT models only. Each is copied for LVT and SLVT, the shared
# primitives are kept once, and flops get a 10 ps clock-to-output, because
# with zero-delay clock buffers a flop would otherwise take its neighbour's
# new value.
$(CHECK_DIR)/cells/asap7_cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	{ echo '`timescale 1ns/10ps'; \
	  perl -0ne 'while (/^(primitive\s+(\w+).*?^endprimitive\n)/gms) { print $$1 unless $$seen{$$2}++ }' $^; \
	  for flavour in R L SL; do \
	    perl -0pe 's/^primitive.*?^endprimitive\n//gms; s/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g; \
	               s/^\s*buf \((QN?), (int_fwire_IQN?)\);/\tbuf #(0.01) ($$1, $$2);/gm' $^; \
	  done; } > $@.new
	@test $$(grep -c '^module' $@.new) -gt 600 || { echo "cell models: too few modules in $@.new"; exit 1; }
	mv -f $@.new $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The top's partitions are empty boxes here. Their chains are shifted
# through their own netlists.
scan_files_csu_top = $(call check_netlist,csu_slice) $(call check_netlist,csu_packer)
scan_stubs_csu_top = --stub $(scan_files_csu_top)

# Chain table of a level, from its layout folder (the top's revision's),
# another with SCAN_CHAINS_LEVEL
scan_chains = $(or $(SCAN_CHAINS_$(1)),$(call layout_dir,$(1))/scan_chains.tsv)

# A run on the top is named after its revision too, as its layout folder is
check_name = $(1)$(if $(and $(filter csu_top,$(1)),$(filter-out A,$(REV))),_rev$(REV))

# Scan run: name, level, netlist, and a leading - where a failure is expected
define scan_run
	rm -rf $(CHECK_DIR)/scan_$(1) && mkdir -p $(CHECK_DIR)/scan_$(1)
	$(CHECK_PYTHON) scripts/scan_shift.py prepare --level $(2) --netlist $(3) \
	    --chains $(call scan_chains,$(2)) --cells $(CHECK_DIR)/cells/asap7_cells.v \
	    --models $(SRAM_MODELS) $(scan_stubs_$(2)) --work $(CHECK_DIR)/scan_$(1)
	$(4)$(call sim_gate,scan_tb,$(CHECK_DIR)/scan_$(1)/sources.f) $$(cat $(CHECK_DIR)/scan_$(1)/plusargs) \
	    > $(CHECK_DIR)/scan_$(1)/sim.log 2>&1 || { tail -20 $(CHECK_DIR)/scan_$(1)/sim.log; exit 1; }
	$(4)$(CHECK_PYTHON) scripts/scan_shift.py check --work $(CHECK_DIR)/scan_$(1) > $(CHECK_DIR)/scan_$(1)/result.txt; \
	    status=$$?; cat $(CHECK_DIR)/scan_$(1)/result.txt; exit $$status
endef

define scan_rules
check-scan-$(1): $(CHECK_DIR)/cells/asap7_cells.v
	$$(call require,$(call check_netlist,$(1)) $(call scan_chains,$(1)) $(scan_files_$(1)))
	$$(call scan_run,$(call check_name,$(1)),$(1),$(call check_netlist,$(1)))
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_rules,$(level))))

# A partition netlist with chain 1 opened and chain 2 shortened must fail on
# those two chains alone. The packer is the default, since CI places it.
SCAN_BAD_LEVEL ?= csu_packer

check-scan-bad: $(CHECK_DIR)/cells/asap7_cells.v
	$(call require,$(call check_netlist,$(SCAN_BAD_LEVEL)) $(BUILD)/$(SCAN_BAD_LEVEL)/scan_chains.tsv)
	$(CHECK_PYTHON) tests/checks/damage_scan.py --level $(SCAN_BAD_LEVEL) --netlist $(call check_netlist,$(SCAN_BAD_LEVEL)) \
	    --output $(CHECK_DIR)/bad/$(SCAN_BAD_LEVEL)_damaged.v
	$(call scan_run,bad,$(SCAN_BAD_LEVEL),$(CHECK_DIR)/bad/$(SCAN_BAD_LEVEL)_damaged.v,-)
	@grep -q '^FAIL  chain  1 ' $(CHECK_DIR)/scan_bad/result.txt && \
	 grep -q '^FAIL  chain  2 ' $(CHECK_DIR)/scan_bad/result.txt && \
	 grep -q '^2 passed, 2 failed' $(CHECK_DIR)/scan_bad/result.txt || \
	 { echo "scan check: the damaged chains were not caught"; exit 1; }
	@echo "scan check: damaged chains 1 and 2 caught"

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
# The top's netlist links the partitions' own netlists. RTL runs with the
# cell models too, for the cells that the RTL instantiates.
xprop_links_csu_top = $(call check_netlist,csu_slice) $(call check_netlist,csu_packer)

# Reset run: name, level, port file, sources, simulation macro, and a
# leading - where a failure is expected. The simulator's exit status is left
# to the log check, which also fails a run that did not finish.
define xprop_run
	rm -rf $(CHECK_DIR)/xprop_$(1) && mkdir -p $(CHECK_DIR)/xprop_$(1)
	$(CHECK_PYTHON) scripts/xprop.py prepare --level $(2) --ports $(3) \
	    --files $(CHECK_DIR)/cells/asap7_cells.v $(SRAM_MODELS) $(4) --work $(CHECK_DIR)/xprop_$(1)
	-$(call $(5),xprop_tb,$(CHECK_DIR)/xprop_$(1)/sources.f) > $(CHECK_DIR)/xprop_$(1)/sim.log 2>&1
	$(6)$(CHECK_PYTHON) scripts/xprop.py check --work $(CHECK_DIR)/xprop_$(1) --log $(CHECK_DIR)/xprop_$(1)/sim.log \
	    > $(CHECK_DIR)/xprop_$(1)/result.txt; status=$$?; cat $(CHECK_DIR)/xprop_$(1)/result.txt; exit $$status
endef

check-xprop-rtl: $(CHECK_DIR)/cells/asap7_cells.v
	$(call xprop_run,rtl,csu_top,rtl/csu_top.sv,$(call rtl_files,csu_top),sim_rtl)

define xprop_rules
check-xprop-$(1): $(CHECK_DIR)/cells/asap7_cells.v
	$$(call require,$(call check_netlist,$(1)) $(xprop_links_$(1)))
	$$(call xprop_run,$(call check_name,$(1)),$(1),$(call check_netlist,$(1)),$(call check_netlist,$(1)) $(xprop_links_$(1)),sim_gate)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call xprop_rules,$(level))))

# The stop control without the reset of its busy flags must fail
check-xprop-bad: $(CHECK_DIR)/cells/asap7_cells.v
	tests/checks/drop_reset.sh $(CHECK_DIR)/bad/drop_reset
	$(call xprop_run,bad,csu_top,$(CHECK_DIR)/bad/drop_reset/rtl/csu_top.sv,$(addprefix $(CHECK_DIR)/bad/drop_reset/,$(call rtl_files,csu_top)),sim_rtl,-)
	@grep -q '^FAIL  seq_stop_ready' $(CHECK_DIR)/xprop_bad/result.txt || \
	 { echo "reset check: the missing reset was not caught"; exit 1; }
	@echo "reset check: missing reset caught"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
slvt_parts_csu_top = --part csu_slice=$(call check_def,csu_slice) --part csu_packer=$(call check_def,csu_packer)

define slvt_rules
check-slvt-$(1):
	$$(call require,$(call check_def,$(1)))
	@mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/slvt_share.py --level $(1) --input $(call check_def,$(1)) $(slvt_parts_$(1)) \
	    > $(CHECK_DIR)/slvt_$(1).txt; status=$$$$?; cat $(CHECK_DIR)/slvt_$(1).txt; exit $$$$status
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call slvt_rules,$(level))))

check-slvt-bad:
	! $(CHECK_PYTHON) scripts/slvt_share.py --level slvt_heavy --input tests/checks/slvt_heavy.v

# ----------------------------------------------------------------------------
# Channels and the M7 reservation
# ----------------------------------------------------------------------------
# Read from the top's routed DEF of the revision, so that the block's own
# M7 wires are judged, else from its placed DEF or its floorplan. With
# CHECK_STAGE = final the routed DEF alone.
ifeq ($(CHECK_STAGE),final)
CHANNEL_DEF ?= $(call layout_dir,csu_top)/10_finish.def
else
CHANNEL_DEF ?= $(firstword $(wildcard $(call layout_dir,csu_top)/10_finish.def) \
                           $(wildcard $(call layout_dir,csu_top)/6_place.def) $(call layout_dir,csu_top)/1_floorplan.def)
endif

check-channels:
	$(call require,$(CHANNEL_DEF))
	@mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/check_channels.py --def $(CHANNEL_DEF) --rev $(REV) --build $(BUILD) \
	    > $(CHECK_DIR)/channels_$(REV).txt; status=$$?; cat $(CHECK_DIR)/channels_$(REV).txt; exit $$status

check-channels-bad:
	! $(CHECK_PYTHON) scripts/check_channels.py --def tests/checks/channels_bad.def --rev A \
	    --lef tests/checks/channels_bad.lef

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Each level's SPEF is the extracted one of its final layout where that
# exists (always with CHECK_STAGE = final), else estimated from its placed
# database. One run times one grade and one revision of the top.
FLAT_GRADE      ?= $(CSU_GRADE)
FLAT_DIR        := $(CHECK_DIR)/flat$(if $(filter-out A,$(REV)),_rev$(REV))$(if $(filter-out 1.15,$(FLAT_GRADE)),_$(FLAT_GRADE))
FLAT_CORNERS    := SS FF
FLAT_MODES      := func shift
FLAT_FINAL      := $(if $(filter final,$(CHECK_STAGE)),yes,$(if $(filter placed,$(CHECK_STAGE)),,$(and \
                     $(foreach level,$(CHECK_LEVELS),$(wildcard $(call layout_dir,$(level))/10_finish.spef)),yes)))
FLAT_PARASITICS ?= $(if $(FLAT_FINAL),extracted from the final layouts,estimated from placement)
flat_spef        = $(or $(FLAT_SPEF_$(1)),$(if $(FLAT_FINAL),$(call layout_dir,$(1))/10_finish.spef,$(FLAT_DIR)/$(1).estimated.spef))
flat_runs        = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-run-$(corner)-$(mode)))

.PHONY: $(addprefix flat-parasitics-,$(CHECK_LEVELS)) $(flat_runs)

define flat_spef_rule
flat-parasitics-$(1):
	$$(call require,$(call layout_dir,$(1))/6_place.odb)
	@mkdir -p $(FLAT_DIR)/logs
	$$(if $(or $(FLAT_SPEF_$(1)),$(FLAT_FINAL)),@echo "flat timing: $(1) takes $(call flat_spef,$(1))",\
	STEP=parasitics FLOW_DIR=$(abspath $(FLOW_DIR)) BUILD=$(abspath $(BUILD)) LEVEL=$(1) REV=A \
	THREADS=$(CHECK_THREADS) OUT=$(abspath $(FLAT_DIR)) DATABASE=$(abspath $(call layout_dir,$(1))/6_place.odb) \
	SPEF=$(abspath $(FLAT_DIR)/$(1).estimated.spef) $(PNR) scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/logs/$(1).parasitics.log 2>&1 || { tail -20 $(FLAT_DIR)/logs/$(1).parasitics.log; exit 1; })
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call flat_spef_rule,$(level))))

define flat_run_rule
flat-run-$(1)-$(2): $(addprefix flat-parasitics-,$(CHECK_LEVELS))
	$$(call require,$(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level)) $(call flat_spef,$(level))))
	@rm -f $(FLAT_DIR)/$(1).$(2).summary
	CSU_GRADE=$(FLAT_GRADE) STEP=timing CORNER=$(1) MODE=$(2) THREADS=$(CHECK_THREADS) OUT=$(abspath $(FLAT_DIR)) ROUTED=$(if $(FLAT_FINAL),1,0) \
	NETLISTS="$(foreach level,$(CHECK_LEVELS),$(abspath $(call check_netlist,$(level))))" \
	SDC=$(abspath constraints/csu_top.$(2).sdc) PARASITICS="$(FLAT_PARASITICS)" \
	$(foreach level,$(CHECK_LEVELS),SPEF_$(level)=$(abspath $(call flat_spef,$(level)))) \
	$(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/logs/$(1).$(2).log 2>&1 || \
	{ tail -20 $(FLAT_DIR)/logs/$(1).$(2).log; exit 1; }
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_run_rule,$(corner),$(mode)))))

FLAT_SUMMARIES := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(corner).$(mode).summary))

# Fails on negative setup or hold slack anywhere, and on a missing figure
flat-timing: $(flat_runs)
	@awk 'FNR == 1 { file++ } \
	      /^(corner|mode|wns_ps|tns_ps|whs_ps|ths_ps)/ { value[file, $$1] = $$2; seen[file] += 1 } \
	      /^parasitics/ { sub(/^parasitics +/, ""); source = $$0 } \
	      END { printf "%-7s %-6s %10s %12s %10s %12s\n", "corner", "mode", "wns_ps", "tns_ps", "whs_ps", "ths_ps"; \
	            bad = 0; \
	            for (run = 1; run <= file; run++) { \
	              if (seen[run] != 6) { print "FAIL  incomplete summary"; bad = 1; continue } \
	              printf "%-7s %-6s %10s %12s %10s %12s\n", value[run, "corner"], value[run, "mode"], \
	                     value[run, "wns_ps"], value[run, "tns_ps"], value[run, "whs_ps"], value[run, "ths_ps"]; \
	              if (value[run, "wns_ps"] < 0 || value[run, "whs_ps"] < 0) bad = 1 } \
	            print "parasitics: " source; print "grade $(FLAT_GRADE) GHz, revision $(REV)"; \
	            if (bad) { print "FAIL  flat timing has negative slack"; exit 1 } \
	            print "pass  flat timing met" }' $(FLAT_SUMMARIES) > $(FLAT_DIR)/flat_timing.txt; \
	status=$$?; cat $(FLAT_DIR)/flat_timing.txt; exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each hand-off folder is read back beside the kit, as an integrator would
# load it, and held against its level's final DEF. Nothing is built here,
# so a missing view or DEF fails.
VIEW_NAMES   := csu_slice csu_packer csu_top csu_top_revB
VIEW_BAD_DIR  = $(CHECK_DIR)/views_bad
VIEW_BUILD   ?= $(BUILD)
view_def      = $(VIEW_BUILD)/$(if $(filter csu_top_revB,$(1)),csu_top/revB,$(1))/10_finish.def
view_check    = $(CHECK_PYTHON) scripts/check_views.py check --platform $(PDK_DIR) --pnr "$(PNR)" \
                $(addprefix --untimed-warning ,$(VIEW_UNTIMED_WARNING))

.PHONY: check-views check-views-bad
check-views:
	@mkdir -p $(CHECK_DIR)
	$(view_check) --work $(CHECK_DIR)/views \
	    $(foreach name,$(VIEW_NAMES),--handoff $(HANDOFF_DIR)/$(name) --def $(call view_def,$(name))) \
	    > $(CHECK_DIR)/views.txt; status=$$?; cat $(CHECK_DIR)/views.txt; exit $$status

# Copies of the slice's folder with a pin moved 5 nm, a pin removed and the
# FF Liberty deleted must each fail, and for that reason
check-views-bad:
	rm -rf $(VIEW_BAD_DIR)
	$(CHECK_PYTHON) scripts/check_views.py damage --handoff $(HANDOFF_DIR)/csu_slice --out $(VIEW_BAD_DIR)/moved \
	    --move-pin 'ln_data[0]' --by 5
	$(CHECK_PYTHON) scripts/check_views.py damage --handoff $(HANDOFF_DIR)/csu_slice --out $(VIEW_BAD_DIR)/removed \
	    --remove-pin tg_valid
	$(CHECK_PYTHON) scripts/check_views.py damage --handoff $(HANDOFF_DIR)/csu_slice --out $(VIEW_BAD_DIR)/missing \
	    --remove-view FF.lib
	for case in moved removed missing; do \
	    $(view_check) --work $(VIEW_BAD_DIR)/work --handoff $(VIEW_BAD_DIR)/$$case/csu_slice \
	        --def $(call view_def,csu_slice) > $(VIEW_BAD_DIR)/$$case.txt; status=$$?; \
	    cat $(VIEW_BAD_DIR)/$$case.txt; \
	    if [ $$status -eq 0 ]; then echo "view check: passed the $$case copy"; exit 1; fi; \
	done
	@grep -q '^FAIL  csu_slice  *1 pin moved against the DEF: ln_data\[0\] (5 nm)$$' $(VIEW_BAD_DIR)/moved.txt && \
	 grep -q '^FAIL  csu_slice  *1 DEF pin missing from the LEF: tg_valid$$' $(VIEW_BAD_DIR)/removed.txt && \
	 grep -q '^FAIL  csu_slice  *missing views: csu_slice.FF.lib$$' $(VIEW_BAD_DIR)/missing.txt || \
	 { echo "view check: a fault was not caught for its own reason"; exit 1; }
	@echo "view check: moved pin, removed pin and missing view caught"

# ----------------------------------------------------------------------------
# Clock latency at the ports
# ----------------------------------------------------------------------------
# One corner a session, because a forwarded clock's latency mixes the
# corners when several are loaded. Reads the final layouts and builds
# nothing.
CLOCK_REPORT_DIR      = $(CHECK_DIR)/clock_report_$(REV)
CLOCK_REPORT_CORNERS := SS FF
clock_report_top      = $(call layout_dir,csu_top)/10_finish
clock_report_env      = THREADS=$(CHECK_THREADS) LABEL="csu_top $(REV)" \
                        SDC=$(abspath constraints/csu_top.func.sdc) \
                        SPEF_csu_top=$(abspath $(clock_report_top).spef) \
                        SPEF_csu_slice=$(abspath $(BUILD)/csu_slice/10_finish.spef) \
                        SPEF_csu_packer=$(abspath $(BUILD)/csu_packer/10_finish.spef)
clock_report_netlists = $(abspath $(clock_report_top).v $(BUILD)/csu_slice/10_finish.v $(BUILD)/csu_packer/10_finish.v)

.PHONY: clock-report clock-report-bad
clock-report:
	$(call require,$(clock_report_netlists) $(clock_report_top).spef $(BUILD)/csu_slice/10_finish.spef $(BUILD)/csu_packer/10_finish.spef)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@for corner in $(CLOCK_REPORT_CORNERS); do \
	    $(clock_report_env) CORNER=$$corner OUT=$(abspath $(CLOCK_REPORT_DIR)) NETLISTS="$(clock_report_netlists)" \
	    $(PNR) scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/$$corner.log 2>&1 || \
	    { tail -20 $(CLOCK_REPORT_DIR)/$$corner.log; exit 1; }; \
	    sed -n '/^clock /,/^clock report/p' $(CLOCK_REPORT_DIR)/$$corner.log; \
	done

# The top without the packer's netlist must fail on the empty partition
clock-report-bad:
	$(call require,$(clock_report_netlists) $(clock_report_top).spef)
	@mkdir -p $(CHECK_DIR)/bad/clock_report
	! $(clock_report_env) CORNER=SS OUT=$(abspath $(CHECK_DIR)/bad/clock_report) \
	    NETLISTS="$(filter-out %/csu_packer/10_finish.v,$(clock_report_netlists))" \
	    $(PNR) scripts/clock_report.tcl > $(CHECK_DIR)/bad/clock_report.log 2>&1
	@grep -q '^CLOCK REPORT FAIL: partition u_packer (csu_packer) has no netlist' $(CHECK_DIR)/bad/clock_report.log || \
	 { tail -5 $(CHECK_DIR)/bad/clock_report.log; echo "clock report: the missing packer was not caught"; exit 1; }
	@echo "clock report: missing packer netlist caught"
# ----------------------------------------------------------------------------
# Flush error of the packer
# ----------------------------------------------------------------------------
.PHONY: check-aligner-error check-aligner-error-bad

# Error run: name, RTL folder, and a leading - where a failure is expected
define aligner_error_run
	rm -rf $(CHECK_DIR)/aligner_error_$(1) && mkdir -p $(CHECK_DIR)/aligner_error_$(1)
	printf '%s\n' $(CHECK_DIR)/cells/asap7_cells.v $(addprefix $(2)/,$(call rtl_files,csu_packer)) \
	    rtl/models/fakeram7_64x256.sv tb/aligner_error_tb.sv > $(CHECK_DIR)/aligner_error_$(1)/sources.f
	$(3)$(call sim_rtl,aligner_error_tb,$(CHECK_DIR)/aligner_error_$(1)/sources.f) \
	    > $(CHECK_DIR)/aligner_error_$(1)/sim.log 2>&1; status=$$?; tail -3 $(CHECK_DIR)/aligner_error_$(1)/sim.log; \
	    grep -q 'BENCH PASS' $(CHECK_DIR)/aligner_error_$(1)/sim.log && exit $$status; exit 1
endef

check-aligner-error: $(CHECK_DIR)/cells/asap7_cells.v
	$(call aligner_error_run,rtl,.)

# The aligner's flush error select stuck at the input register must fail
check-aligner-error-bad: $(CHECK_DIR)/cells/asap7_cells.v
	rm -rf $(CHECK_DIR)/bad/aligner_error && mkdir -p $(CHECK_DIR)/bad/aligner_error
	cp -r rtl $(CHECK_DIR)/bad/aligner_error/
	sed -i 's/assign emit_error = flush ?/assign emit_error = 1'"'"'b0 ?/' $(CHECK_DIR)/bad/aligner_error/rtl/csu_packer_aligner.sv
	grep -q "emit_error = 1'b0 ?" $(CHECK_DIR)/bad/aligner_error/rtl/csu_packer_aligner.sv
	$(call aligner_error_run,bad,$(CHECK_DIR)/bad/aligner_error,-)
	@grep -q '^aligner_error_tb: FAIL done of SIMD 0 wave 5 with error 0' $(CHECK_DIR)/aligner_error_bad/sim.log || \
	 { echo "flush error check: the stuck select was not caught"; exit 1; }
	@echo "flush error check: stuck select caught"

# ----------------------------------------------------------------------------
# AW queue of the packer
# ----------------------------------------------------------------------------
AW_QUEUE_RUNS := alternate random

.PHONY: check-aw-queue check-aw-queue-bad $(addprefix check-aw-queue-,$(AW_QUEUE_RUNS))

# Queue run: output folder, folder that holds rtl/, run name, and a leading
# - where a failure is expected
define aw_queue_run
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(CHECK_DIR)/cells/asap7_cells.v $(addprefix $(2)/,$(call rtl_files,csu_packer)) \
	    rtl/models/fakeram7_64x256.sv tb/aw_queue_tb.sv > $(1)/sources.f
	$(4)$(call sim_rtl,aw_queue_tb,$(1)/sources.f) +test=$(3) \
	    > $(1)/sim.log 2>&1; status=$$?; tail -3 $(1)/sim.log; \
	    grep -q 'BENCH PASS' $(1)/sim.log && exit $$status; exit 1
endef

define aw_queue_rules
check-aw-queue-$(1): $(CHECK_DIR)/cells/asap7_cells.v
	$$(call aw_queue_run,$(CHECK_DIR)/aw_queue_$(1),.,$(1))
endef
$(foreach run,$(AW_QUEUE_RUNS),$(eval $(call aw_queue_rules,$(run))))

check-aw-queue: $(addprefix check-aw-queue-,$(AW_QUEUE_RUNS))

# With the grant's old AW limit of 3 the queue of 8 overflows and an AW is
# lost, so a descriptor line lands at the address of a record line
AW_QUEUE_BAD_DIR := $(CHECK_DIR)/aw_queue_bad
check-aw-queue-bad: $(CHECK_DIR)/cells/asap7_cells.v
	rm -rf $(AW_QUEUE_BAD_DIR) && mkdir -p $(AW_QUEUE_BAD_DIR)
	cp -r rtl $(AW_QUEUE_BAD_DIR)/rtl
	patch -s -d $(AW_QUEUE_BAD_DIR) -p1 < tests/faults/aw_queue_limit.patch
	$(call aw_queue_run,$(AW_QUEUE_BAD_DIR)/run,$(AW_QUEUE_BAD_DIR),alternate,-)
	@grep -m1 '^aw_queue_tb: FAIL' $(AW_QUEUE_BAD_DIR)/run/sim.log \
	    | grep -q '^aw_queue_tb: FAIL line 0x8000700100 of SIMD 3 wave 0 word 0 is 00000001, expected 8000204c (burst 6)$$' || \
	 { echo "AW queue check: the old limit was not caught"; exit 1; }
	@echo "AW queue check: the old limit caught"
