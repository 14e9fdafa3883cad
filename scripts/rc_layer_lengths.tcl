# Per-layer guide lengths of the global-route estimate

source flow/settings.tcl
source flow/timing.tcl
set_thread_count 2
set out_dir $::env(RC_OUT)

# Load global route database
read_db $flow_dir/6_global_route.odb
load_corners
set ::clock_tree_built 1
read_constraints constraints/sheetra_func.sdc
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Estimate once per layer with unit figures
# Every other layer gets a negligible figure, so the spef of each pass holds
# that layer's guide length as 1 fF and 1 ohm per micron, and the pass named
# none holds the via resistance alone.
foreach probe [concat none $layers] {
    foreach layer $layers {
        if {$layer eq $probe} {
            set_layer_rc -layer $layer -resistance 1e-3 -capacitance 1e-3
        } else {
            set_layer_rc -layer $layer -resistance 1e-12 -capacitance 1e-12
        }
    }
    estimate_parasitics -global_routing -spef_file $out_dir/unit_$probe.spef
    puts "Unit estimate on $probe written"
}
