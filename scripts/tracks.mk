# ============================================================================
# tracks.mk: channel track use of the routed top
# ============================================================================

BUILD        ?= build
CHECK_DIR    ?= $(BUILD)/checks
CHECK_PYTHON ?= python3

TRACKS_DIR        = $(CHECK_DIR)/tracks
TRACKS_REVISIONS := A B
TRACKS_STEP_UM   ?= 0.5
TRACKS_LEFS      ?= $(BUILD)/handoff/csu_slice/csu_slice.lef $(BUILD)/handoff/csu_packer/csu_packer.lef

# Routed DEF of each revision, in the top's layout folder for REV=A or REV=B
tracks_def   = $(or $(TRACKS_DEF_$(1)),$(BUILD)/csu_top$(if $(filter-out A,$(1)),/rev$(1))/10_finish.def)
tracks_check = $(CHECK_PYTHON) scripts/check_tracks.py check $(addprefix --lef ,$(TRACKS_LEFS)) --step $(TRACKS_STEP_UM)

.PHONY: check-tracks $(addprefix check-tracks-,$(TRACKS_REVISIONS)) check-tracks-bad

check-tracks: $(addprefix check-tracks-,$(TRACKS_REVISIONS))

# ----------------------------------------------------------------------------
# Track check
# ----------------------------------------------------------------------------
# Nothing is built here, so a missing DEF or partition LEF fails
define tracks_check_rule
check-tracks-$(1):
	$$(call require,$(call tracks_def,$(1)) $(TRACKS_LEFS))
	@mkdir -p $(TRACKS_DIR)/$(1)
	$(tracks_check) --def $(call tracks_def,$(1)) --tsv $(TRACKS_DIR)/$(1)/channels.tsv \
	    --profile $(TRACKS_DIR)/$(1)/cuts.tsv > $(TRACKS_DIR)/$(1)/result.txt; \
	    status=$$$$?; cat $(TRACKS_DIR)/$(1)/result.txt; exit $$$$status
endef
$(foreach rev,$(TRACKS_REVISIONS),$(eval $(call tracks_check_rule,$(rev))))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A copy of revision A's DEF that keeps every tenth M4 and M6 track in the
# spine must fail on the spine alone. A small copy with the five partitions
# and the first nets must pass, and copies of it with no M6 tracks, no
# packer, the packer moved onto the slices, a wire it cannot read, no
# routing and a cut NETS section must each fail for that reason, as must a
# missing file.
TRACKS_BAD_DIR  = $(CHECK_DIR)/bad/tracks
TRACKS_BAD_DEF ?= $(call tracks_def,A)
TRACKS_BAD_NETS := 200

check-tracks-bad:
	$(call require,$(TRACKS_BAD_DEF) $(TRACKS_LEFS))
	rm -rf $(TRACKS_BAD_DIR) && mkdir -p $(TRACKS_BAD_DIR)
	$(CHECK_PYTHON) scripts/check_tracks.py damage --def $(TRACKS_BAD_DEF) $(addprefix --lef ,$(TRACKS_LEFS)) \
	    --channel spine --keep 10 --out $(TRACKS_BAD_DIR)/thin.def
	if $(tracks_check) --def $(TRACKS_BAD_DIR)/thin.def > $(TRACKS_BAD_DIR)/thin.txt; then \
	    cat $(TRACKS_BAD_DIR)/thin.txt; echo "track check: passed the thinned spine"; exit 1; fi
	@cat $(TRACKS_BAD_DIR)/thin.txt
	@grep -q '^FAIL  spine: [0-9]* nets on M4+M6 at x [0-9.]* exceed [0-9]* usable tracks' $(TRACKS_BAD_DIR)/thin.txt && \
	 test $$(grep -c '^FAIL' $(TRACKS_BAD_DIR)/thin.txt) -eq 1 || \
	 { echo "track check: the thinned spine was not caught alone"; exit 1; }

	awk -v keep=$(TRACKS_BAD_NETS) ' \
	    /^COMPONENTS / { print "COMPONENTS 5 ;"; components = 1; next } \
	    components && /^END COMPONENTS/ { components = 0 } \
	    components && !/ csu_(slice|packer) / { next } \
	    /^SPECIALNETS /, /^END SPECIALNETS/ { next } \
	    /^NETS / { print "NETS " keep " ;"; nets = 1; next } \
	    nets && /^END NETS/ { nets = 0 } \
	    nets && /^ *- / { count++ } \
	    nets && count > keep { next } \
	    { print }' $(TRACKS_BAD_DEF) > $(TRACKS_BAD_DIR)/small.def
	$(tracks_check) --def $(TRACKS_BAD_DIR)/small.def > $(TRACKS_BAD_DIR)/small.txt; \
	    status=$$?; cat $(TRACKS_BAD_DIR)/small.txt; exit $$status

	sed '/^TRACKS Y .* LAYER M6 ;/d' $(TRACKS_BAD_DIR)/small.def > $(TRACKS_BAD_DIR)/no_m6.def
	sed 's/ u_packer csu_packer / u_packer csu_packer_stub /' $(TRACKS_BAD_DIR)/small.def > $(TRACKS_BAD_DIR)/no_packer.def
	sed -E 's/(- u_packer csu_packer \+ [A-Z]+ \( -?[0-9]+ )-?[0-9]+ /\10 /' $(TRACKS_BAD_DIR)/small.def \
	    > $(TRACKS_BAD_DIR)/packer_down.def
	sed -E '0,/(ROUTED|NEW) M4 \(/s//\1 M4 STUB (/' $(TRACKS_BAD_DIR)/small.def > $(TRACKS_BAD_DIR)/unread.def
	sed -E '/^ *(\+ ROUTED|NEW) /{/;\s*$$/!d; s/.*/      ;/}' $(TRACKS_BAD_DIR)/small.def > $(TRACKS_BAD_DIR)/unrouted.def
	sed '/^END NETS/,$$d' $(TRACKS_BAD_DIR)/small.def > $(TRACKS_BAD_DIR)/cut.def
	@for case in missing:'No such file' no_m6:'no horizontal TRACKS (Y) for M6' \
	             no_packer:'0 csu_packer placed, 1 expected' packer_down:'spine: empty channel' \
	             unread:"cannot read 'STUB' in the routing on M4" unrouted:'no routed signal wires' \
	             cut:'NETS section without END NETS'; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if $(tracks_check) --def $(TRACKS_BAD_DIR)/$$name.def > $(TRACKS_BAD_DIR)/$$name.txt; then \
	        cat $(TRACKS_BAD_DIR)/$$name.txt; echo "track check: passed the $$name DEF"; exit 1; fi; \
	    grep -q "^FAIL  .*$$reason" $(TRACKS_BAD_DIR)/$$name.txt || \
	    { cat $(TRACKS_BAD_DIR)/$$name.txt; echo "track check: the $$name DEF failed for another reason"; exit 1; }; \
	    echo "track check: $$name DEF fails: $$(grep -m1 '^FAIL' $(TRACKS_BAD_DIR)/$$name.txt)"; \
	done
	@echo "track check: thinned spine caught, small copy passed, bad DEFs failed"
