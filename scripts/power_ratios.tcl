# Idle and capture power ratios

foreach name {ODB SPEF SDC VCD_DIR SCOPE IDLE_MAX_PCT CAPTURE_MAX_PCT MIN_ANNOTATED_PCT} {
    if {![info exists ::env($name)]} {
        puts "power_ratios: FAIL $name is not set"
        exit 1
    }
}

# Read the typical corner, at which sign-off reports power
source [file join [file dirname [info script]] activity.tcl]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty_files [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
set windows {idle capture cancel}
set inputs [concat $liberty_files [list $::env(ODB) $::env(SPEF)] $::env(SDC)]
foreach window $windows {
    lappend inputs $::env(VCD_DIR)/$window.vcd
}
foreach input $inputs {
    if {![file readable $input]} {
        puts "power_ratios: FAIL cannot read $input"
        exit 1
    }
}

# Load the routed design with its parasitics
foreach liberty $liberty_files {
    read_liberty $liberty
}
read_db $::env(ODB)
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
read_spef $::env(SPEF)

# Take the standard-cell power of each window, without macros and pads
foreach window $windows {
    puts "power_ratios: reading $window activity"
    read_vcd -scope $::env(SCOPE) $::env(VCD_DIR)/$window.vcd
    lassign [annotated_pins power_ratios $window.vcd $::env(SCOPE)] annotated share
    puts [format "power_ratios: %s activity on %d pins, %.1f%% of the design" \
        $window $annotated $share]
    if {$share < $::env(MIN_ANNOTATED_PCT)} {
        puts [format "power_ratios: FAIL only %.1f%% of pins annotated from %s.vcd" $share $window]
        exit 1
    }

    set power [sta::design_power [sta::cmd_scene]]
    set total [lindex $power 3]
    set macro [lindex $power 19]
    set pad [lindex $power 23]
    set cell_power($window) [expr {$total - $macro - $pad}]
    puts [format "power_ratios: %s total %.3f mW, macros %.3f mW, pads %.3f mW, cells %.3f mW" \
        $window [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {$pad * 1e3}] \
        [expr {$cell_power($window) * 1e3}]]
    puts [format "FIGURE %s_cell_power_mw %.4f" $window [expr {$cell_power($window) * 1e3}]]
}

# Compare idle and capture with the cancellation pass
if {$cell_power(cancel) <= 0.0} {
    puts "power_ratios: FAIL no cancellation-pass power"
    exit 1
}
set failed 0
foreach {window limit} [list idle $::env(IDLE_MAX_PCT) capture $::env(CAPTURE_MAX_PCT)] {
    set ratio [expr {100.0 * $cell_power($window) / $cell_power(cancel)}]
    puts [format "FIGURE %s_power_pct %.2f" $window $ratio]
    if {$ratio > $limit} {
        puts [format "power_ratios: %s at %.2f%% of the cancellation pass, over %s%%" $window $ratio $limit]
        set failed 1
    } else {
        puts [format "power_ratios: %s at %.2f%% of the cancellation pass, within %s%%" $window $ratio $limit]
    }
}
if {$failed} {
    puts "power_ratios: FAIL"
    exit 1
}
puts "power_ratios: PASS"
