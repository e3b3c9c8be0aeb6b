# ============================================================================
# pins.mk: top pins held to release 1.2's places
# ============================================================================

BUILD          ?= build
CHECK_DIR      ?= $(BUILD)/checks
CHECK_PYTHON   ?= python3

PINS_DIR          = $(CHECK_DIR)/pins
PINS_TABLE_DIR   := flow/pins
PINS_REVISIONS   := A B
PINS_RELEASE     := 1.2
PINS_TOLERANCE_NM ?= 1

# Layouts under check, and release 1.2's layouts that the tables came from,
# which a build of release 1.2 gives and which must be named
PINS_DEF_A         ?= $(BUILD)/csu_top/10_finish.def
PINS_DEF_B         ?= $(BUILD)/csu_top/revB/10_finish.def
PINS_RELEASE_DEF_A ?=
PINS_RELEASE_DEF_B ?=

pins_table = $(PINS_TABLE_DIR)/csu_top.$(1).tsv
pins_check = $(CHECK_PYTHON) scripts/check_pins.py --tolerance-nm $(PINS_TOLERANCE_NM)

.PHONY: check-pins $(addprefix check-pins-,$(PINS_REVISIONS)) check-pins-tables check-pins-bad pins-tables

check-pins: $(addprefix check-pins-,$(PINS_REVISIONS))

# ----------------------------------------------------------------------------
# Pin check
# ----------------------------------------------------------------------------
define pins_check_rule
check-pins-$(1):
	@mkdir -p $(PINS_DIR)
	$(pins_check) --table $(call pins_table,$(1)) --def $(PINS_DEF_$(1)) > $(PINS_DIR)/$(1).txt; \
	    status=$$$$?; cat $(PINS_DIR)/$(1).txt; exit $$$$status
endef
$(foreach rev,$(PINS_REVISIONS),$(eval $(call pins_check_rule,$(rev))))

# ----------------------------------------------------------------------------
# Pin tables
# ----------------------------------------------------------------------------
# Rewrites the committed tables
pins-tables:
	@test -n "$(PINS_RELEASE_DEF_A)" -a -n "$(PINS_RELEASE_DEF_B)" || \
	 { echo "pin tables: name release 1.2's DEFs as PINS_RELEASE_DEF_A and PINS_RELEASE_DEF_B"; exit 1; }
	$(foreach rev,$(PINS_REVISIONS),$(CHECK_PYTHON) scripts/pin_table.py --def $(PINS_RELEASE_DEF_$(rev)) \
	    --release $(PINS_RELEASE) --revision $(rev) --output $(call pins_table,$(rev)) &&) true

# Each table written again from its own DEF must equal the committed one
check-pins-tables:
	@test -n "$(PINS_RELEASE_DEF_A)" -a -n "$(PINS_RELEASE_DEF_B)" || \
	 { echo "pin tables: name release 1.2's DEFs as PINS_RELEASE_DEF_A and PINS_RELEASE_DEF_B"; exit 1; }
	@mkdir -p $(PINS_DIR)/tables
	@for rev in $(PINS_REVISIONS); do \
	    case $$rev in A) def=$(PINS_RELEASE_DEF_A) ;; B) def=$(PINS_RELEASE_DEF_B) ;; esac; \
	    $(CHECK_PYTHON) scripts/pin_table.py --def $$def --release $(PINS_RELEASE) --revision $$rev \
	        --output $(PINS_DIR)/tables/csu_top.$$rev.tsv || exit 1; \
	    diff $(PINS_TABLE_DIR)/csu_top.$$rev.tsv $(PINS_DIR)/tables/csu_top.$$rev.tsv > $(PINS_DIR)/tables/$$rev.diff || \
	    { head -20 $(PINS_DIR)/tables/$$rev.diff; \
	      echo "pin table: revision $$rev from $$def differs from the committed table"; exit 1; }; \
	done
	@echo "pin tables: both revisions written again equal the committed tables"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A copy of revision A's DEF with one west pin moved 2 nm along the edge and
# one east pin removed must fail on both pins by name. Without a new layout,
# PINS_BAD_DEF can name release 1.2's own DEF.
PINS_BAD_DIR     = $(CHECK_DIR)/bad/pins
PINS_BAD_DEF    ?= $(PINS_DEF_A)
PINS_BAD_MOVE   ?= axr_araddr[0]
PINS_BAD_REMOVE ?= test_mode

check-pins-bad:
	rm -rf $(PINS_BAD_DIR) && mkdir -p $(PINS_BAD_DIR)
	$(CHECK_PYTHON) tests/checks/damage_pins.py --def $(PINS_BAD_DEF) --out $(PINS_BAD_DIR)/csu_top.def \
	    --move '$(PINS_BAD_MOVE)' --dy-nm 2 --remove '$(PINS_BAD_REMOVE)'
	if $(pins_check) --table $(call pins_table,A) --def $(PINS_BAD_DIR)/csu_top.def > $(PINS_BAD_DIR)/result.txt; then \
	    cat $(PINS_BAD_DIR)/result.txt; echo "pin check: passed the damaged DEF"; exit 1; fi
	@cat $(PINS_BAD_DIR)/result.txt
	@grep -qF 'FAIL  pin $(PINS_BAD_MOVE): moved 2 nm (dx 0, dy 2 nm)' $(PINS_BAD_DIR)/result.txt && \
	 grep -qF 'FAIL  pin $(PINS_BAD_REMOVE): missing' $(PINS_BAD_DIR)/result.txt && \
	 test $$(grep -c '^FAIL  pin ' $(PINS_BAD_DIR)/result.txt) -eq 2 || \
	 { echo "pin check: the moved and the removed pin were not both caught"; exit 1; }

# The table of the damaged copy differs from its source's in those two rows alone
	$(CHECK_PYTHON) scripts/pin_table.py --def $(PINS_BAD_DEF) --release $(PINS_RELEASE) --revision A \
	    --output $(PINS_BAD_DIR)/source.tsv
	$(CHECK_PYTHON) scripts/pin_table.py --def $(PINS_BAD_DIR)/csu_top.def --release $(PINS_RELEASE) --revision A \
	    --output $(PINS_BAD_DIR)/damaged.tsv
	@diff $(PINS_BAD_DIR)/source.tsv $(PINS_BAD_DIR)/damaged.tsv | grep '^[<>]' > $(PINS_BAD_DIR)/table.diff; \
	 test "$$(cut -f1 $(PINS_BAD_DIR)/table.diff | sort)" = \
	      "$$(printf '%s\n' '< $(PINS_BAD_MOVE)' '> $(PINS_BAD_MOVE)' '< $(PINS_BAD_REMOVE)' | sort)" || \
	 { cat $(PINS_BAD_DIR)/table.diff; echo "pin table: the damaged copy's rows are not the two pins'"; exit 1; }

# A missing file, a DEF cut inside its PINS section and one with no pins
	sed '/^END PINS/,$$d' $(PINS_BAD_DIR)/csu_top.def > $(PINS_BAD_DIR)/cut.def
	sed -n '1,/^DIEAREA/p' $(PINS_BAD_DIR)/csu_top.def > $(PINS_BAD_DIR)/empty.def
	printf 'PINS 0 ;\nEND PINS\nEND DESIGN\n' >> $(PINS_BAD_DIR)/empty.def
	@for case in missing:'no such file' cut:'without END PINS' empty:'empty PINS section'; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if $(pins_check) --table $(call pins_table,A) --def $(PINS_BAD_DIR)/$$name.def > $(PINS_BAD_DIR)/$$name.txt; then \
	        echo "pin check: passed the $$name DEF"; exit 1; fi; \
	    grep -qi "^FAIL  .*$$reason" $(PINS_BAD_DIR)/$$name.txt || \
	    { cat $(PINS_BAD_DIR)/$$name.txt; echo "pin check: the $$name DEF failed for another reason"; exit 1; }; \
	    echo "pin check: $$name DEF fails: $$(cat $(PINS_BAD_DIR)/$$name.txt)"; \
	done
	@echo "pin check: $(PINS_BAD_MOVE) moved 2 nm and $(PINS_BAD_REMOVE) removed caught, bad DEFs failed"
