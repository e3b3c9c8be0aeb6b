# ============================================================================
# layout_hooks.tcl: laypnr's own commands behind the flow's procedures
# ============================================================================
# The stage scripts in flow/ keep to OpenROAD's commands. Where a stage needs
# a command that laypnr has beyond them, it calls one of the procedures below,
# and fails if the procedure is not defined. tools.mk names this file in
# LAYOUT_HOOKS; flow/backend.tcl sources it.

# Opens, dead ends, rings and joints in the routed wiring, by metal alone;
# returns the number of faults
proc wiring_faults {} {
    return [check_wiring]
}

# Repair of a routed design on extracted parasitics. laypnr's
# repair_routed_timing extracts, repairs slew, capacitance, setup and hold,
# routes the changed nets again in detail, extracts again and takes back a
# round that made the design worse.
#   rules          extraction rules file
#   slew_margin    percent of each slew and capacitance limit kept in hand
#   setup_margin   setup slack aimed for, in the SDC's time unit
#   hold_margin    hold slack aimed for
#   rounds         most rounds of repair
proc routed_repair {rules slew_margin setup_margin hold_margin rounds} {
    repair_routed_timing \
        -rounds        $rounds \
        -setup_margin  $setup_margin \
        -hold_margin   $hold_margin \
        -extract_args  [list -ext_model_file $rules] \
        -design_args   [list -slew_margin $slew_margin -cap_margin $slew_margin]
}

# Places the cells that the edits since the last call changed, and routes
# the nets that they changed in detail. The first call, made before the
# edits, opens the session.
proc follow_cell_edits {rules} {
    return [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
}
