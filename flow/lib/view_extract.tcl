set name $::env(LEVEL_NAME)
set views $::env(LEVEL_VIEWS)
set raw $::env(LEVEL_WORK)/$name.nominal.spef

read_db $::env(LEVEL_DATABASE)

# VIA RESISTANCE
# The pattern rules hold no via resistance, and the database carries the flow's set_layer_rc
# values. Each cut layer takes the resistance that the technology LEF states, as at sign-off.
set stated {}
set layer ""
set lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
while {[gets $lef line] >= 0} {
  regsub {#.*} $line "" line
  if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> layer]} continue
  if {$layer ne "" && [regexp "^\\s*END\\s+$layer\\M" $line]} {
    set layer ""
  } elseif {$layer ne "" && ![dict exists $stated $layer]
            && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)} $line -> ohms]} {
    dict set stated $layer $ohms
  }
}
close $lef
foreach cut [[ord::get_db_tech] getLayers] {
  if {[$cut getType] ne "CUT" || ![dict exists $stated [$cut getName]]} continue
  $cut setResistance [dict get $stated [$cut getName]]
  puts "Cut layer [$cut getName]: [dict get $stated [$cut getName]] ohms"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $raw

# CORNERS
# The kit's pattern rules are nominal. Sign-off spreads them by 12% in capacitance, through C_UNIT,
# for the slow and fast corners.
set spef [open $raw]
set header {}
while {[gets $spef line] >= 0 && ![string match {\*D_NET *} $line]} {
  lappend header $line
}
close $spef
if {[lsearch -exact $header "*C_UNIT 1 PF"] < 0 || ![string match {\*D_NET *} $line]} {
  error "$raw has no *C_UNIT 1 PF line or no routed net"
}
# A plain slash would be read as the divider, and the name looked for in a module.
set plain [lsearch -inline -regexp $header {^\*\d+ \S*[^\\\s]/}]
if {$plain ne ""} {
  error "$raw names an object with a plain slash: $plain"
}

foreach {corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
  set in [open $raw]
  set out [open $views/${name}_$corner.spef w]
  while {[gets $in line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      puts $out "*C_UNIT $scale PF"
    } else {
      puts $out $line
    }
    if {[string match {\*D_NET *} $line]} break
  }
  fcopy $in $out
  close $in
  close $out
}
