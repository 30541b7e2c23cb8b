source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(REV2_INPUT)

# Only nets without wires are routed, along the guides of the session before. Detailed routing
# runs in a session of its own: in the session that started the global router on the routed
# database, it left the clock trunk's nets open at their pins (DRT-0206).
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
utl::info FLW 535 "$unrouted nets to route."
if {$unrouted} {
  source $::env(FASTROUTE_TCL)
  detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname $::env(REV2_OUTPUT)]_drc.rpt -verbose 1
}
write_db $::env(RESULTS_DIR)/$::env(REV2_OUTPUT)
