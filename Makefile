# ============================================================================
# Makefile: build and check the CSU
# ============================================================================

LEVELS        := csu_slice csu_packer csu_top
SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 4
PYTHON        ?= python3

.PHONY: all ci test design early $(addprefix design-,$(LEVELS)) $(addprefix early-,$(LEVELS))

all: synth

# Synthesis and equivalence (tools/), then floorplan, power grid and placement
include tools/tools.mk
include flow/flow.mk

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
test:
	$(PYTHON) -m pytest -q tests

# ----------------------------------------------------------------------------
# Sign-off checks before layout
# ----------------------------------------------------------------------------
# design: the lock, the design files and the testbench of each level.
# early: each level's constraints on its synthesized netlist.
design: $(addprefix design-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

define signoff_level
design-$(1):
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$(1).toml --only lock,design,bench --out build/signoff/$(1).design

early-$(1): build/$(1)/synth/$(1).v
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$(1).toml --early build/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_level,$(level))))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The packer's flow stops after global placement, and its netlist there is
# proved against the RTL.
ci: test design early ci-place
	$(MAKE) equiv EQUIV_NETLIST=build/csu_packer/4_global_place.v
