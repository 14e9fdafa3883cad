# Constraints after the clock tree

# Set sdc_file to the mode's constraints and source this between clock tree
# synthesis and timing repair, so that every clock is propagated.
set ::clock_tree_built 1
read_constraints $sdc_file
