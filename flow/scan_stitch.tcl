# Scan chain stitching by placement

set block [ord::get_db_block]

proc pad_net {block pad_name pin_name} {
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] &&
            ($name eq $pad_name || [string match "$pad_name\[./\]*" $name])} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "scan: expected one pad cell for $pad_name, found [llength $found]"
    }
    set iterm [[lindex $found 0] findITerm $pin_name]
    return [list $iterm [$iterm getNet]]
}

proc output_net {block inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getId]_$pin_name"]
        $iterm connect $net
    }
    return $net
}

# Find the scan flops
# A flop whose clock comes straight from an inverter captures on the falling edge.
set rising {}
set falling {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_dfrbp* $master_name]} {
        incr plain_flops
        continue
    }
    if {![string match sg13g2_sdf* $master_name]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set inverted 0
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]]} {
            set inverted 1
        }
    }
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$inverted} {
        lappend falling $entry
    } else {
        lappend rising $entry
    }
}
if {$plain_flops} {
    error "scan: $plain_flops flops were not replaced by scan flops"
}
set flops [concat $falling $rising]
set flop_count [llength $flops]
puts "Scan: $flop_count scan flops, [llength $falling] on the falling edge"

# Count the clock gates above each flop
# The chain ends are port registers, which sign-off holds to the mean clock
# arrival. Flops behind the usual number of clock gates arrive near the mean,
# while deeper ones, such as the canceller's, arrive up to 1.4 ns later.
proc gate_depth {inst} {
    set depth 0
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {[$master getType] eq "PAD" || [string match sg13g2_IOPad* [$master getName]]} break
        if {[string match *lgcp* [$master getName]]} {
            incr depth
            set net [[[$driver getInst] findITerm CLK] getNet]
        } else {
            set input {}
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input $iterm
                    break
                }
            }
            if {$input eq ""} break
            set net [$input getNet]
        }
    }
    return $depth
}
set depth_count [dict create]
foreach entry $rising {
    set depth [gate_depth [lindex $entry 0]]
    dict set flop_depth [[lindex $entry 0] getName] $depth
    dict incr depth_count $depth
}
set usual_depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $depth_count] 0]
puts "Scan: clock gate depths [lsort -stride 2 -index 0 -integer $depth_count], ends taken at depth $usual_depth"

# Split into columns
# Chain order follows the scan pads from west to east, and each chain takes an
# equal share of the flops sorted by x.
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chain_count}]
    set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
    lappend chains [lrange $by_x $first $last]
}

# Order each chain
# A chain runs south through the west half of its column and back north through
# the east half, in bands of alternating direction, so that it starts and ends
# near its pads on the north edge.
set band [expr {round(30.0 * [$block getDbUnitsPerMicron])}]
set ordered {}
foreach column $chains {
    set half [expr {[llength $column] / 2}]
    set path {}
    foreach part [list [lrange $column 0 [expr {$half - 1}]] [lrange $column $half end]] direction {down up} {
        set bands [dict create]
        foreach entry $part {
            dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set members [lsort -integer -index 1 [dict get $bands $key]]
            if {$flip} {
                set members [lreverse $members]
            }
            set path [concat $path $members]
            set flip [expr {!$flip}]
        }
    }

    # Move falling-edge flops to the head
    set head {}
    set tail {}
    foreach entry $path {
        if {$entry in $falling} {
            lappend head $entry
        } else {
            lappend tail $entry
        }
    }
    set path [concat $head $tail]

    # Take the ends at the usual gate depth
    # A falling-edge head stays, since it must shift first.
    set usual {}
    for {set k 0} {$k < [llength $path]} {incr k} {
        set name [[lindex $path $k 0] getName]
        if {[dict exists $flop_depth $name] && [dict get $flop_depth $name] == $usual_depth &&
            ![regexp $sync_first_stage_pattern $name]} {
            lappend usual $k
        }
    }
    if {[llength $usual] < 2} {
        error "scan: a chain has fewer than two flops at clock gate depth $usual_depth"
    }
    set last [lindex $usual end]
    set tail_flop [lindex $path $last]
    set path [lreplace $path $last $last]
    if {[llength $head] == 0} {
        set first [lindex $usual 0]
        set head_flop [lindex $path $first]
        set path [concat [list $head_flop] [lreplace $path $first $first]]
    }
    lappend path $tail_flop

    # Keep a synchronizer first stage off the end
    set end [expr {[llength $path] - 1}]
    for {set k $end} {$k >= 0} {incr k -1} {
        if {![regexp $sync_first_stage_pattern [[lindex $path $k 0] getName]]} break
    }
    if {$k < 0} {
        error "scan: a chain holds only synchronizer first stages"
    }
    if {$k != $end} {
        set keeper [lindex $path $k]
        set path [concat [lreplace $path $k $k] [list $keeper]]
    }
    lappend ordered $path
}

# Stitch
lassign [pad_net $block u_pad_scan_en p2c] enable_iterm enable_net
if {$enable_net eq "NULL"} {
    error "scan: the scan_en pad drives no net"
}
lassign [pad_net $block u_pad_test_mode p2c] test_mode_iterm test_mode_net
if {$test_mode_net eq "NULL"} {
    error "scan: the test_mode pad drives no net"
}
set scan_out_gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set report [open $flow_dir/scan_chains.txt w]
puts $report "# Each chain line gives the index and the flop count, then its flops from scan_in to scan_out"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set path [lindex $ordered $chain]
    lassign [pad_net $block u_pad_scan_in_$chain p2c] in_iterm in_net
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_core_$chain"]
        $in_iterm connect $in_net
    }
    set previous $in_net
    puts $report "chain $chain [llength $path]  # scan_in\[$chain\] to scan_out\[$chain\]"
    foreach entry $path {
        set inst [lindex $entry 0]
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable_net
        set previous [output_net $block $inst Q]
        puts $report [$inst getName]
    }

    # Replace the scan_out tie by the last flop, gated by test_mode
    # The last flop of a chain is a data register without reset, so the gate
    # keeps scan_out low and known in normal operation.
    lassign [pad_net $block u_pad_scan_out_$chain c2p] out_iterm tie_net
    $out_iterm disconnect
    set gate [odb::dbInst_create $block $scan_out_gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    set gated_net [odb::dbNet_create $block scan_out_core_$chain]
    [$gate findITerm X] connect $gated_net
    $out_iterm connect $gated_net
    set last_box [[lindex $path end 0] getBBox]
    $gate setLocation [$last_box xMin] [$last_box yMin]
    $gate setPlacementStatus PLACED
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
        foreach iterm [$tie_net getITerms] {
            set driver [$iterm getInst]
            if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $tie_net
    }
    puts "Scan: chain $chain holds [llength $path] flops"
}
close $report

# Check the balance
set lengths [lmap path $ordered {llength $path}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > $scan_balance_limit} {
    error "scan: chain lengths $lengths differ by more than $scan_balance_limit"
}
