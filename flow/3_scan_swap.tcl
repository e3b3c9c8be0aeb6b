# ============================================================================
# 3_scan_swap.tcl: plain flops to scan flops
# ============================================================================

source $env(FLOW_DIR)/common.tcl
load_step 2_pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The kit's scan insertion fails on ASAP7, so the swap is done in the
# database. DFFHQNxN and SDFHxN both drive QN alone, so the data polarity is
# unchanged; the chain itself inverts at every flop.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    flow_fail "no scan_en net"
}

# The masters differ in pins, so each flop is rebuilt under its own name
proc swap_flop {inst scan_master scan_enable} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set nets  {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan_flop [odb::dbInst_create $block $scan_master ${name}__scan]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_([LRS]+)$} $master -> drive flavour]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
        if {$scan_master eq "NULL"} {
            flow_fail "no scan twin for $master"
        }
        swap_flop $inst $scan_master $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend refused "[$inst getName] ($master)"
    }
}

# Flops without a scan twin, latches and asynchronous resets stop the flow
if {[llength $refused]} {
    foreach item [lrange $refused 0 20] {
        puts "FLOW FAIL: no scan twin: $item"
    }
    flow_fail "[llength $refused] sequential cells cannot join a chain"
}

global_connect
check_supplies
save_step 3_scan_swap
puts "scan swap $level: $swapped flops to SDFH"
