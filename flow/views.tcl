# Hand-off views

source flow/settings.tcl
source flow/timing.tcl
set_thread_count $thread_count
set handoff_dir build/handoff
file mkdir $handoff_dir

# Pick corner and mode
# Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output delays.
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
array set corner_name {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set capacitance_scale {slow 1.12 typ 1 fast 0.88}
puts "Views: corner $corner, mode $mode"

# Load the ECO database
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $flow_dir/eco.odb
set ::clock_tree_built 1
read_constraints constraints/sheetra_$mode.sdc

# Write constraints
if {$corner eq "typ"} {
    write_sdc -no_timestamp $handoff_dir/sheetra_$mode.sdc
    puts "Views: wrote sheetra_$mode.sdc"
}
if {$mode ne "func"} {
    exit
}

# Write abstract and netlist
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef
    write_verilog -remove_cells {sg13g2_fill_*} $handoff_dir/$design_top.v
    puts "Views: wrote $design_top.lef and $design_top.v"
}

# Extract parasitics
# The kit's extraction rules are nominal. Capacitance is scaled by 1.12 at
# the slow corner and by 0.88 at the fast one, the spread that sign-off uses.
set spef_file $handoff_dir/${design_top}_$corner_name($corner).spef
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef_file
set file [open $spef_file]
set spef [read $file]
close $file
set file [open $spef_file w]
puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $capacitance_scale($corner) PF"] $spef]
close $file
unset spef
read_spef $spef_file
puts "Views: wrote ${design_top}_$corner_name($corner).spef"

# Write timing model
# The board driver in the SDC would be counted into every input arc, so the
# inputs are set to an ideal drive first.
set_drive 0 [all_inputs]
write_timing_model -library_name ${design_top}_$corner_name($corner) \
    $handoff_dir/${design_top}_$corner_name($corner).lib
puts "Views: wrote ${design_top}_$corner_name($corner).lib"
