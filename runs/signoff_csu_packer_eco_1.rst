..  ===========================================================================
..  signoff_csu_packer_eco_1.rst: release run of release 1.2's packer
..  ===========================================================================

=======================================================
Packer ECO sign-off, run 1: SIGNOFF PASS, release run
=======================================================

The packer of eco_csu_packer_1 (release 1.1's routed packer with the framing
check added by ECO) went through the whole sign-off command as a release run
(``signoff run --release signoff/csu_packer_eco.toml``, the target
``signoff-eco-csu_packer``) in the clean-checkout run of release 1.2
(release_1_2), from a fresh clone of commit 820d898 and an empty build
folder. The record item compared every figure with the rows of
runs/signoff.csv named ``csu_packer-eco``. It ended::

    SIGNOFF PASS csu_packer-eco: 30 passed; not applicable: lock, antenna,
    rebuilt, levels

Report excerpts::

    setup/func/SS          +39.5 ps, axw_awready to u_burst.u_addresses.count[2]
    output_setup/func/SS   +71.0 ps, u_aligner.frame_store[3] to scan_out[2]
    hold/func/FF           +6.2 ps, u_header.u_scalar.g_slot[1].data_q[468] to
                           u_header.u_scalar.g_slot[0].tag_q/SI
    port_skew/func/SS/clk  20.2 ps (at most 47.2 ps), 0 of 5,999 port registers over
    drop/VDD               0.526% (at most 1), 3.68 mV at sram_clock_buffer_1
    drop/VSS               0.505% (at most 1), 3.54 mV at sram_clock_buffer_0
    frozen                 ports, placement, pins, pin_order, outline, clock_tree:
                           0 changes each (the clock tree's six new sinks listed
                           under except)
    goals                  cells_added 38 (at most 40); cells_moved, cells_resized,
                           cells_removed 0 (at most 0); die_area_um2 19,194
    equiv, rtl             13,145 of 13,145 registers and 641 of 641 outputs
                           proved equal, to the synthesized changed RTL and to
                           the changed RTL
    faults                 4 of 4: framing_context, framing_popped_tag,
                           framing_clear and framing_drop each end 'BENCH FAIL'
    mutants                29 of 30 caught (96.7%); control 20 of 20
    gatesim                24 of 24: the synthesized and the final netlist,
                           12 runs each, from seeds 1 to 3 and all ones
    drc                    0 violations on 44 of the die's 220 windows; 25,590
                           markers in 11 rules that stock blocks break, not judged

The figures are compared below with release 1.1's packer
(signoff_csu_packer_6).

===================== ================== ==================
figure                release 1.1        release 1.2
===================== ================== ==================
placed cells          41,363             41,401
synthesized cells     29,262             29,303
setup SS              +38.8 ps           +39.5 ps
hold FF               +8.7 ps            +6.2 ps
static drop VDD       0.526%             0.526%
power (TT, workload)  62.31 mW           62.33 mW
cell area             7,442.8 um2        7,448.4 um2
wire length           502,660 um         503,377 um
timed endpoints       56,016             56,040
===================== ================== ==================

The worst hold path at FF moved from the aligner's residue registers (+8.7
ps) to a scan link inside the header engine's scalar slots (+6.2 ps), which
the ECO did not touch; the flow's own extraction read +6.5 ps there
(eco_csu_packer_1). The one mutant that survived is release 1.1's
(``u_aligner.flush`` stuck at 0 in the select of ``emit_error``), which the
directed bench kills (``make check-aligner-error-bad``). The lines not
covered are two of the aligner's, as in release 1.1; every line of the
header engine's change is covered.

Not run in this run: power and drop at the slow corner; the record item
holds the typical corner's figures only.
