# ============================================================================
# tools.mk: synthesis and equivalence rules for gatesyn and eqcheck
# ============================================================================

GATESYN       ?= gatesyn
EQCHECK       ?= eqcheck
PNR           ?= laypnr -no_init -exit
# laypnr's own commands that some layout stages call, behind procedures
export LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)
PYTHON        ?= python3
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_LEVELS  := csu_slice csu_packer csu_top
LIB_DIR       := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# A partition has its own designs/LEVEL.json, the top has design.json
design_json = $(firstword $(wildcard designs/$(1).json) design.json)
rtl_files   = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The netlist is rebuilt only when the content of its inputs changes: the
# stamp holds their hashes and is rewritten only when these differ.
.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS)) FORCE
FORCE:

synth: $(addprefix synth-,$(SYNTH_LEVELS))

build/%/synth/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@files="$(call rtl_files,$*)"; \
	if [ -z "$$files" ]; then echo "synthesis: no RTL files for $* in $(call design_json,$*)"; exit 1; fi; \
	{ $(GATESYN) --version; echo "parameters: $(SYNTH_PARAMS_$*), grade $(CSU_GRADE)"; \
	  sha256sum $(SYNTH_SCRIPT) constraints/$*.func.sdc $(call design_json,$*) $$files; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

define synth_level
synth-$(1): build/$(1)/synth/$(1).v

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha256
	$(GATESYN) $(SYNTH_SCRIPT) $(1) build/$(1)/synth $(SYNTH_PARAMS_$(1)) $$(call rtl_files,$(1)) \
	    > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	@if grep "Warning: \[SDC-" build/$(1)/synth/synth.log; then \
	    echo "synthesis: constraints of $(1) that could not be applied"; rm -f $$@; exit 1; fi
	@grep -h "FLOW-040" build/$(1)/synth/synth.log
	@cat build/$(1)/synth/$(1).counts
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# make equiv EQUIV_NETLIST=build/csu_packer/4_global_place.v proves a later
# netlist of the packer. eqcheck refuses paths through a link and inputs in
# its own folder, so it runs in the real folder with its inputs in in/.
EQUIV_LEVEL   ?= csu_packer
EQUIV_NETLIST ?= build/$(EQUIV_LEVEL)/synth/$(EQUIV_LEVEL).v
EQUIV_STAGES  ?= build/$(EQUIV_LEVEL)/synth/stages
EQUIV_RTL     ?= $(call rtl_files,$(EQUIV_LEVEL))
EQUIV_DIR      = $(realpath build)/$(EQUIV_LEVEL)/equiv
EQUIV_LIBS    := $(addprefix $(LIB_DIR)/, \
                   asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                   asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                   asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                   asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                   asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                   asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                   fakeram7_64x256.lib)

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@test -n "$(realpath build)" || { echo "equivalence: no build folder"; exit 1; }
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(EQUIV_LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v \
	    $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/remove_ports.py scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	sed -e 's|@LIB_DIR@|$(LIB_DIR)|g' tools/$(EQUIV_LEVEL).eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -5 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: eqcheck exit $$status on $(EQUIV_NETLIST)"; exit 1; fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# sim_rtl and sim_gate take the top module and a file list. Netlists run from
# X with the cells' timing blocks off.
SIM           ?= poppy
SIM_THREADS   ?= 2
sim_rtl        = $(SIM) sim --threads $(SIM_THREADS) --seed 1 --top $(1) -f $(2)
sim_gate       = $(SIM) sim --threads $(SIM_THREADS) --seed 1 -nospecify --top $(1) -f $(2)

# ----------------------------------------------------------------------------
# Hand-off view check
# ----------------------------------------------------------------------------
# laypnr's reader warns on an output pin without timing groups. The view
# check accepts the warning only where every such output is proven tied off.
VIEW_UNTIMED_WARNING := STA-9716
