# Power report

foreach name {ODB SPEF SLOW_SPEF SDC VCD_DIR SCOPE MIN_ANNOTATED_PCT GATED_LOG REPORT RUN} {
    if {![info exists ::env($name)]} {
        puts "power_report: FAIL $name is not set"
        exit 1
    }
}

# Liberty at the typical and the slow corner
# The SRAM views exist at both corners. Their fast view is at -55 C, not at the
# fast corner of the timing, so no fast figure is given.
source [file join [file dirname [info script]] activity.tcl]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {typical slow}
set liberty(typical) [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
set liberty(slow) [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set corner_label(typical) "typical (1.20 V, 25 C)"
set corner_label(slow) "slow (1.08 V, 125 C)"
set core_volts(typical) 1.20
set core_volts(slow) 1.08
set io_volts(typical) 3.3
set io_volts(slow) 3.0
set spef(typical) $::env(SPEF)
set spef(slow) $::env(SLOW_SPEF)
set windows {cancel cancel_b idle capture}
set window_label(cancel) "cancellation pass, group A"
set window_label(cancel_b) "cancellation pass, group B"
set window_label(idle) "idle, host polling"
set window_label(capture) "capture only"

# Check every input before the long reads
set inputs [concat $liberty(typical) $liberty(slow) [list $::env(ODB) $spef(typical) $spef(slow) $::env(GATED_LOG)] \
    $::env(SDC)]
foreach window $windows {
    lappend inputs $::env(VCD_DIR)/$window.vcd
}
foreach input $inputs {
    if {![file readable $input]} {
        puts "power_report: FAIL cannot read $input"
        exit 1
    }
}

# Take the gated share from the gated_flops log
set gated_pct ""
set flop_line ""
set log [open $::env(GATED_LOG)]
foreach line [split [read $log] "\n"] {
    regexp {^FIGURE gated_flops_pct\s+([0-9.]+)} $line -> gated_pct
    regexp {^gated_flops: (\d+) flops, (\d+) behind} $line -> flop_count gated_count
}
close $log
if {$gated_pct eq "" || ![info exists gated_count]} {
    puts "power_report: FAIL no gated share in $::env(GATED_LOG)"
    exit 1
}

# Load the routed design at both corners
define_corners {*}$corners
foreach corner $corners {
    foreach file $liberty($corner) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(ODB)
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
foreach corner $corners {
    puts "power_report: reading $corner parasitics"
    read_spef -corner $corner $spef($corner)
}

# Split each window by group at each corner
# design_power gives internal, switching, leakage and total for the design and
# then for the sequential, combinational, clock, macro and pad groups.
foreach window $windows {
    puts "power_report: reading $window activity"
    read_vcd -scope $::env(SCOPE) $::env(VCD_DIR)/$window.vcd
    lassign [annotated_pins power_report $window.vcd $::env(SCOPE)] annotated share($window)
    if {$share($window) < $::env(MIN_ANNOTATED_PCT)} {
        puts [format "power_report: FAIL only %.1f%% of pins annotated from %s.vcd" $share($window) $window]
        exit 1
    }

    foreach corner $corners {
        set power [sta::design_power [sta::find_scene $corner]]
        if {[llength $power] < 24} {
            puts "power_report: FAIL design_power gave [llength $power] values"
            exit 1
        }
        foreach {group index} {total 3 registers 7 logic 11 clock 15 srams 19 pads 23} {
            set mw($window,$corner,$group) [expr {[lindex $power $index] * 1e3}]
        }
        set mw($window,$corner,cells) [expr {$mw($window,$corner,clock) + $mw($window,$corner,registers) \
            + $mw($window,$corner,logic)}]
        set core_ma($window,$corner) [expr {($mw($window,$corner,total) - $mw($window,$corner,pads)) \
            / $core_volts($corner)}]
        set io_ma($window,$corner) [expr {$mw($window,$corner,pads) / $io_volts($corner)}]
        puts [format "power_report: %s at %s, total %.3f mW, standard cells %.3f mW" \
            $window $corner $mw($window,$corner,total) $mw($window,$corner,cells)]
    }
}

# Window times from the dump settings
foreach window $windows {
    set span($window) "not recorded"
    set path $::env(VCD_DIR)/$window.window
    if {[file readable $path]} {
        set file [open $path]
        set text [read $file]
        close $file
        if {[regexp {dump_start_ns=([0-9.]+)\s+\+dump_end_ns=([0-9.]+)} $text -> start end]} {
            set span($window) [format "%.1f to %.1f ns (%.1f us)" $start $end [expr {($end - $start) / 1e3}]]
        }
    }
}

# Write the report
set out [open $::env(REPORT) w]
proc emit {out text} {
    puts $out $text
    puts $text
}
emit $out "Power report of the $::env(RUN)"
emit $out ""
emit $out "Database   $::env(ODB)"
emit $out "Parasitics $spef(typical) (typical), $spef(slow) (slow)"
emit $out "Activity   $::env(VCD_DIR), scope $::env(SCOPE)"
foreach window $windows {
    emit $out [format "  %-9s %-28s %s, %.1f%% of pins annotated" $window $window_label($window) $span($window) \
        $share($window)]
}
emit $out "Liberty    standard cells, pads and SRAMs at each corner:"
foreach corner $corners {
    emit $out "  $corner: [join [lmap file $liberty($corner) {file tail $file}] {, }]"
}
emit $out ""

set columns {clock registers logic cells srams pads total}
set header "Window     Clock tree  Registers      Logic  Std cells      SRAMs       Pads      Total"
foreach corner $corners {
    emit $out "Power in mW at the $corner_label($corner) corner"
    emit $out $header
    foreach window $windows {
        set row [format "%-9s" $window]
        foreach column $columns {
            append row [format " %10.3f" $mw($window,$corner,$column)]
            puts [format "FIGURE power_%s_%s_%s_mw %.4f" $window $corner $column $mw($window,$corner,$column)]
        }
        emit $out $row
    }
    emit $out ""
}

emit $out "Standard-cell power against the cancellation pass"
emit $out "Window     typical, group A  typical, group B  slow, group A  slow, group B"
foreach window {idle capture} {
    set row [format "%-9s" $window]
    foreach corner $corners {
        foreach full {cancel cancel_b} {
            set ratio [expr {100.0 * $mw($window,$corner,cells) / $mw($full,$corner,cells)}]
            append row [format " %15.2f%%" $ratio]
            puts [format "FIGURE %s_share_%s_%s_pct %.2f" $window $corner $full $ratio]
        }
    }
    emit $out $row
}
emit $out ""

emit $out [format "Flops behind clock gates: %d of %d, %.2f%% (gated_flops)" $gated_count $flop_count $gated_pct]
emit $out ""

# Core current holds cells and SRAMs. The pad views tie most of their power to
# iovdd, so every pad figure is charged to the I/O supply in full.
emit $out "Supply current in mA (core VDD carries cells and SRAMs, I/O carries the pads)"
emit $out "Window     core, typical 1.20 V  I/O, typical 3.3 V  core, slow 1.08 V  I/O, slow 3.0 V"
foreach window $windows {
    set row [format "%-9s" $window]
    foreach corner $corners {
        append row [format " %19.2f %19.3f" $core_ma($window,$corner) $io_ma($window,$corner)]
        puts [format "FIGURE supply_%s_%s_core_ma %.3f" $window $corner $core_ma($window,$corner)]
        puts [format "FIGURE supply_%s_%s_io_ma %.4f" $window $corner $io_ma($window,$corner)]
    }
    emit $out $row
}
close $out
puts "power_report: written $::env(REPORT)"
