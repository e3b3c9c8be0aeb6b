# ============================================================================
# framing.mk: framing bench of the scalar beats
# ============================================================================
# Included after scripts/checks.mk, whose CHECK_DIR, CHECK_PYTHON,
# SRAM_MODELS and cell model rule it uses.

FRAMING_RUNS        := directed stalled random enable extra enable_open reset enable_race
FRAMING_CYCLE_RUNS  := directed stalled random enable extra enable_open reset
FRAMING_DATA        := tb/framing/data
FRAMING_BENCH       := tb/csu_tb_pkg.sv tb/framing/framing_tb.sv

.PHONY: check-framing check-framing-bad check-framing-data check-framing-bad-done-cycle \
        check-framing-bad-enable check-framing-bad-scan-out $(addprefix check-framing-,$(FRAMING_RUNS)) \
        $(addprefix check-framing-cycles-,$(FRAMING_CYCLE_RUNS))

# The case files are committed, so that the sign-off command's runs of the
# bench find them; the generator must write them again unchanged
check-framing-data:
	rm -rf $(CHECK_DIR)/framing/data && mkdir -p $(CHECK_DIR)/framing/data
	$(CHECK_PYTHON) tb/framing/gen_framing.py $(CHECK_DIR)/framing/data
	diff -r $(FRAMING_DATA) $(CHECK_DIR)/framing/data
	@echo "framing data: the committed case files are the generator's"

# Sources from an RTL folder that stands in for rtl/
framing_sources = $(CHECK_DIR)/cells/asap7_cells.v \
                  $(patsubst rtl/%,$(1)/%,$(call rtl_files,csu_top) $(SRAM_MODELS)) $(FRAMING_BENCH)

# Framing run: output folder, RTL folder, run name, a leading - where a
# failure is expected, and further plusargs. A failed run prints its first
# failed check and its last lines. These runs are on RTL alone, so each
# also holds scan_out low in every cycle (+rtl_scan_out), as the RTL drives
# it before the chains are stitched; the sign-off command's runs of the
# bench, which may take a stitched netlist, leave that check out.
define framing_run
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(call framing_sources,$(2)) > $(1)/sources.f
	$(4)$(call sim_rtl,framing_tb,$(1)/sources.f) +test=$(3) +data=$(FRAMING_DATA)/$(3) +rtl_scan_out $(5) \
	    > $(1)/sim.log 2>&1; status=$$?; grep -m1 '^framing_tb: FAIL' $(1)/sim.log; tail -3 $(1)/sim.log; \
	    grep -q 'BENCH PASS' $(1)/sim.log && exit $$status; exit 1
endef

# A case with flags that agree with every beat's place records each wave's
# done cycle, and the case as sent must report every wave in the same cycle.
# Output folder, RTL folder, run name, and a leading - where the second run
# is expected to fail.
define framing_cycles
	$(call framing_run,$(1)/clean,$(2),$(3),,+flags=clean +done_out=$(1)/clean/done.hex)
	$(call framing_run,$(1)/sent,$(2),$(3),$(4),+done_ref=$(1)/clean/done.hex)
endef

define framing_rules
check-framing-$(1): $(CHECK_DIR)/cells/asap7_cells.v
	$$(call framing_run,$(CHECK_DIR)/framing/$(1),rtl,$(1))
endef
$(foreach run,$(FRAMING_RUNS),$(eval $(call framing_rules,$(run))))

define framing_cycle_rules
check-framing-cycles-$(1): $(CHECK_DIR)/cells/asap7_cells.v
	$$(call framing_cycles,$(CHECK_DIR)/framing/cycles_$(1),rtl,$(1))
endef
$(foreach run,$(FRAMING_CYCLE_RUNS),$(eval $(call framing_cycle_rules,$(run))))

check-framing: $(addprefix check-framing-,$(FRAMING_RUNS)) $(addprefix check-framing-cycles-,$(FRAMING_CYCLE_RUNS))

# Release 1.1's RTL, which never reports a framing error, must fail at its
# first wave with an early flag. tests/checks/release_1_1_rtl.patch turns a
# copy of rtl/ into it.
FRAMING_BAD_DIR := $(CHECK_DIR)/framing_bad
check-framing-bad: $(CHECK_DIR)/cells/asap7_cells.v
	rm -rf $(FRAMING_BAD_DIR) && mkdir -p $(FRAMING_BAD_DIR)
	cp -r rtl $(FRAMING_BAD_DIR)/rtl
	patch -s -d $(FRAMING_BAD_DIR) -p1 < tests/checks/release_1_1_rtl.patch
	$(call framing_run,$(FRAMING_BAD_DIR)/run,$(FRAMING_BAD_DIR)/rtl,directed,-)
	@grep -m1 '^framing_tb: FAIL' $(FRAMING_BAD_DIR)/run/sim.log \
	    | grep -q '^framing_tb: FAIL done of SIMD 2 wave 0 with error 0, expected 1' || \
	 { echo "framing check: release 1.1 was not caught"; exit 1; }
	@echo "framing check: release 1.1 caught"

# The last write response of a wave with an error taken a cycle late, which
# delays its done report. Only the comparison with clean flags sees it.
FRAMING_BAD_CYCLE_DIR := $(CHECK_DIR)/framing_bad_done_cycle
check-framing-bad-done-cycle: $(CHECK_DIR)/cells/asap7_cells.v
	rm -rf $(FRAMING_BAD_CYCLE_DIR) && mkdir -p $(FRAMING_BAD_CYCLE_DIR)
	cp -r rtl $(FRAMING_BAD_CYCLE_DIR)/rtl
	patch -s -d $(FRAMING_BAD_CYCLE_DIR) -p1 < tests/faults/framing_done_cycle.patch
	$(call framing_cycles,$(FRAMING_BAD_CYCLE_DIR)/run,$(FRAMING_BAD_CYCLE_DIR)/rtl,stalled,-)
	@grep -m1 '^framing_tb: FAIL' $(FRAMING_BAD_CYCLE_DIR)/run/sent/sim.log \
	    | grep -qF 'framing_tb: FAIL done of SIMD 2 wave 2 at cycle 521, at cycle 520 with clean flags (stop 8, late)' || \
	 { echo "framing check: the late done report was not caught"; exit 1; }
	@echo "framing check: the late done report caught"

# The hub takes a wave's reads from the ENABLE copy of the cycle after its
# acknowledge, while the packer keeps the acknowledge's. A write applied in
# between leaves a wave that the packer saves and that reads nothing, and
# the run hangs on it.
FRAMING_BAD_ENABLE_DIR := $(CHECK_DIR)/framing_bad_enable
check-framing-bad-enable: $(CHECK_DIR)/cells/asap7_cells.v
	rm -rf $(FRAMING_BAD_ENABLE_DIR) && mkdir -p $(FRAMING_BAD_ENABLE_DIR)
	cp -r rtl $(FRAMING_BAD_ENABLE_DIR)/rtl
	patch -s -d $(FRAMING_BAD_ENABLE_DIR) -p1 < tests/faults/framing_enable_race.patch
	$(call framing_run,$(FRAMING_BAD_ENABLE_DIR)/run,$(FRAMING_BAD_ENABLE_DIR)/rtl,enable_race,-)
	@grep -m1 '^framing_tb: FAIL' $(FRAMING_BAD_ENABLE_DIR)/run/sim.log \
	    | grep -q '^framing_tb: FAIL watchdog: no progress at cycle [0-9]*, stop 25 of 64 next' && \
	 grep -qF 'framing_tb: SIMD 0 waits for the done of wave 6 (stop 24, ok)' $(FRAMING_BAD_ENABLE_DIR)/run/sim.log || \
	 { echo "framing check: the ENABLE copy read a cycle late was not caught"; exit 1; }
	@echo "framing check: the ENABLE copy read a cycle late caught"

# Bit 0 of the packer's scan_out driven high in the RTL shows at the top's
# scan_out[16] from the first cycle, before any other check can fail
FRAMING_BAD_SCAN_DIR := $(CHECK_DIR)/framing_bad_scan_out
check-framing-bad-scan-out: $(CHECK_DIR)/cells/asap7_cells.v
	rm -rf $(FRAMING_BAD_SCAN_DIR) && mkdir -p $(FRAMING_BAD_SCAN_DIR)
	cp -r rtl $(FRAMING_BAD_SCAN_DIR)/rtl
	patch -s -d $(FRAMING_BAD_SCAN_DIR) -p1 < tests/faults/packer_scan_out.patch
	$(call framing_run,$(FRAMING_BAD_SCAN_DIR)/run,$(FRAMING_BAD_SCAN_DIR)/rtl,directed,-)
	@grep -m1 '^framing_tb: FAIL' $(FRAMING_BAD_SCAN_DIR)/run/sim.log \
	    | grep -q '^framing_tb: FAIL scan_out is 00000010000000000000000 at ' || \
	 { echo "framing check: the packer's scan_out bit driven high was not caught"; exit 1; }
	@echo "framing check: the packer's scan_out bit driven high caught"
