# BLOCK VIEWS
# One corner is loaded per session. With several, write_timing_model gives
# every view the slow corner's clock-to-output, which hides hold misses at
# the top. With no corner, only the LEF is written.
set name $::env(LEVEL_NAME)
set corner $::env(VIEW_CORNER)
set views $::env(LEVEL_VIEWS)
set database $::env(LEVEL_DATABASE)

if {$corner ne ""} {
  set libraries {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
  }
  read_liberty $::env(PLATFORM_DIR)/lib/[dict get $libraries $corner]

  # pads, SRAMs and partitions of the chip
  if {[info exists ::env(LEVEL_LIBS)]} {
    foreach library $::env(LEVEL_LIBS) { read_liberty $library }
  }
}
read_db $database

if {$corner ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set spef [file rootname $database].spef
  if {[info exists ::env(LEVEL_SPEF)]} { set spef $::env(LEVEL_SPEF) }
  read_spef $spef
  set_propagated_clock [all_clocks]

  # A clock generated on an output port (the chip's out_clk) would be written
  # as the related pin of its own arcs. Without it, the port keeps its arcs
  # from the clock of the register that drives it.
  foreach clock [all_clocks] {
    if {![$clock is_generated]} continue
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
        delete_generated_clock $clock
        break
      }
    }
  }

  # write_timing_model counts source latency into the arcs
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
}

# ABSTRACT
# Metal1 to Metal4 are obstructed over the whole partition. Metal5 and
# TopMetal1 keep their exact shapes, the grid's via pads and straps, so that
# the top can route across the partition on Metal5 between the pads. The chip
# names every layer in LEVEL_COVERED_LAYERS, since nothing routes over it.
if {$corner in {slow ""}} {
  write_abstract_lef -bloat_factor 0 $views/$name.exact.lef
  lassign [ord::get_die_area] left bottom right top
  set full_layers {Metal1 Metal2 Metal3 Metal4}
  if {[info exists ::env(LEVEL_COVERED_LAYERS)]} { set full_layers $::env(LEVEL_COVERED_LAYERS) }
  set in [open $views/$name.exact.lef]
  set out [open $views/$name.lef w]
  set in_obstruction 0
  set layer ""
  set written {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer in $full_layers} {
        if {$layer ni $written} {
          puts $out $line
          puts $out "      RECT $left $bottom $right $top ;"
          lappend written $layer
        }
        continue
      }
    } elseif {$in_obstruction && $layer in $full_layers} {
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $views/$name.exact.lef
}
