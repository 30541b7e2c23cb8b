# Misses of one sign-off mode on the routed database, for the ECO to mend: hold at register and
# macro pins, and setup at the link outputs. The session loads the corners that the mode is judged
# at and reads the mode's SDC with SIGNOFF_MODE set, as sign-off does.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
}

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Paths within this margin of a miss are listed too.
set margin 0.05
set misses [open $::env(RESULTS_DIR)/eco_$::env(SIGNOFF_MODE).misses w]

# HOLD
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    puts $misses [list hold $corner [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [get_property $path slack]]
  }
}

# LINK OUTPUTS
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay max -scenes $corner -to [all_outputs] \
                  -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    puts $misses [list output $corner [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}
close $misses
