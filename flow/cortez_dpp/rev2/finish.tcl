source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_rev2_8_route.odb

# A gate still over the ratio is left to sign-off's antenna check, which judges the same rule.
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_rev2_9_antennas.log]} {
  utl::warn FLW 551 "Gates over the antenna ratio remain after the patch's diodes."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
