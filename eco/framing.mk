# ============================================================================
# framing.mk: framing check of the scalar beats
# ============================================================================
# Included after scripts/checks.mk, whose CHECK_DIR, CHECK_PYTHON,
# SRAM_MODELS and cell model rule it uses. ECO_RTL_DIR holds a full copy of
# rtl/ with the framing check, built by eco-rtl.

ECO_RTL_DIR   ?= $(BUILD)/eco/rtl
FRAMING_RUNS  := directed stalled random enable
FRAMING_DATA  := eco/tb/data
FRAMING_BENCH := tb/csu_tb_pkg.sv eco/tb/framing_tb.sv

.PHONY: check-framing check-framing-bad check-framing-data $(addprefix check-framing-,$(FRAMING_RUNS))

# The case files are committed, so that the sign-off command's runs of the
# bench find them; the generator must write them again unchanged
check-framing-data:
	rm -rf $(CHECK_DIR)/framing/data && mkdir -p $(CHECK_DIR)/framing/data
	$(CHECK_PYTHON) eco/tb/gen_framing.py $(CHECK_DIR)/framing/data
	diff -r $(FRAMING_DATA) $(CHECK_DIR)/framing/data
	@echo "framing data: the committed case files are the generator's"

# Sources from an RTL folder that stands in for rtl/
framing_sources = $(CHECK_DIR)/cells/asap7_cells.v \
                  $(patsubst rtl/%,$(1)/%,$(call rtl_files,csu_top) $(SRAM_MODELS)) $(FRAMING_BENCH)

# Framing run: output folder, RTL folder, run name, and a leading - where a
# failure is expected
define framing_run
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(call framing_sources,$(2)) > $(1)/sources.f
	$(4)$(call sim_rtl,framing_tb,$(1)/sources.f) +test=$(3) +data=$(FRAMING_DATA)/$(3) \
	    > $(1)/sim.log 2>&1; status=$$?; tail -3 $(1)/sim.log; \
	    grep -q 'BENCH PASS' $(1)/sim.log && exit $$status; exit 1
endef

define framing_rules
check-framing-$(1): eco-rtl $(CHECK_DIR)/cells/asap7_cells.v
	$$(call framing_run,$(CHECK_DIR)/framing/$(1),$(ECO_RTL_DIR),$(1))
endef
$(foreach run,$(FRAMING_RUNS),$(eval $(call framing_rules,$(run))))

check-framing: $(addprefix check-framing-,$(FRAMING_RUNS))

# Release 1.1 never reports a framing error, so its first wave with an early
# flag must be the first failure
check-framing-bad: $(CHECK_DIR)/cells/asap7_cells.v
	$(call framing_run,$(CHECK_DIR)/framing_bad,rtl,directed,-)
	@grep -m1 '^framing_tb: FAIL' $(CHECK_DIR)/framing_bad/sim.log \
	    | grep -q '^framing_tb: FAIL done of SIMD 2 wave 0 with error 0, expected 1' || \
	 { echo "framing check: release 1.1 was not caught"; exit 1; }
	@echo "framing check: release 1.1 caught"
