# Hand-off views

source flow/settings.tcl
source flow/timing.tcl
set_thread_count $thread_count

set handoff_dir build/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff_dir $::env(HANDOFF_DIR)
}
file mkdir $handoff_dir

# Name the commit
if {[info exists ::env(VIEW_COMMIT)]} {
    set commit $::env(VIEW_COMMIT)
} else {
    set commit [exec git rev-parse --short HEAD]
    if {[exec git status --porcelain --untracked-files=no] ne ""} {
        append commit -dirty
    }
}

# Put a header line above a written view
proc stamp_view {file_name header} {
    set file [open $file_name]
    set text [read $file]
    close $file
    set file [open $file_name w]
    puts $file $header
    puts -nonewline $file $text
    close $file
}

set view $::env(VIEW)
set started [clock seconds]

# Timing model of one corner
# Only this corner's libraries and parasitics are loaded. With several corners
# in one session the fast model takes the slow corner's clock-to-output delays,
# which hides hold misses at the board.
if {$view eq "liberty"} {
    set corner $::env(VIEW_CORNER)
    array set corner_name {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
    array set extraction {slow slow typ nominal fast fast}
    foreach lib $libs($corner) {
        read_liberty $lib
    }
    read_db $flow_dir/eco.odb
    set ::clock_tree_built 1
    read_constraints constraints/sheetra_func.sdc
    read_spef $flow_dir/eco_$extraction($corner).spef

    set name ${design_top}_$corner_name($corner)
    write_timing_model -library_name $name $handoff_dir/$name.lib
    stamp_view $handoff_dir/$name.lib \
        "/* $design_top timing model, $corner_name($corner), func mode, written by flow/views.tcl from eco.odb at commit $commit */"
    puts "Views: wrote $name.lib in [expr {[clock seconds] - $started}] s"
}

# Constraints of one mode
# The mode's SDC is read on the routed database and written back flat, with
# the propagated clocks of the built tree.
if {$view eq "sdc"} {
    set mode $::env(VIEW_MODE)
    foreach lib $libs(typ) {
        read_liberty $lib
    }
    read_db $flow_dir/eco.odb
    set ::clock_tree_built 1
    read_constraints constraints/sheetra_$mode.sdc

    set file_name $handoff_dir/sheetra_$mode.sdc
    write_sdc -no_timestamp $file_name
    stamp_view $file_name \
        "# $design_top $mode mode constraints, written by flow/views.tcl from constraints/sheetra_$mode.sdc at commit $commit"
    puts "Views: wrote sheetra_$mode.sdc in [expr {[clock seconds] - $started}] s"
}

# Abstract
if {$view eq "abstract"} {
    read_db $flow_dir/eco.odb

    set file_name $handoff_dir/$design_top.lef
    write_abstract_lef -bloat_occupied_layers $file_name
    stamp_view $file_name \
        "# $design_top abstract, written by flow/views.tcl from eco.odb at commit $commit"
    puts "Views: wrote $design_top.lef in [expr {[clock seconds] - $started}] s"
}
