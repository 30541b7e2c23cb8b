set name $::env(LEVEL_NAME)
set mode $::env(SIGNOFF_MODE)

foreach library $::env(LEVEL_LIBS) { read_liberty $library }
read_db $::env(LEVEL_DATABASE)

read_spef $::env(LEVEL_SPEF)

# MODE CONSTRAINTS
# The mode's files are read as sign-off reads them, with SIGNOFF_MODE set and the clock tree built,
# and the clocks are then propagated. What the files derive from the layout, such as the port
# budgets' reference pins, is written out as found here.
set ::clock_tree_built 1
foreach file $::env(LEVEL_SDC) { source $file }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

write_sdc -no_timestamp -digits 4 $::env(LEVEL_VIEWS)/${name}_$mode.sdc
