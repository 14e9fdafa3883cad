# Activity annotation

# Count the pins that a dump annotates
# Returns the annotated pin count and its share of the design in percent, and
# stops the script with the check's FAIL line when the dump covers no pin.
proc annotated_pins {check dump scope} {
    tee -variable annotation -quiet {report_activity_annotation}
    set annotated 0
    set unannotated 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
            set unannotated $count
        } elseif {[regexp {^\s*vcd\s+(\d+)} $line -> count]} {
            set annotated $count
        }
    }
    if {$annotated == 0} {
        puts "$check: FAIL no pin of the design is in $dump under $scope"
        exit 1
    }
    return [list $annotated [expr {100.0 * $annotated / ($annotated + $unannotated)}]]
}
