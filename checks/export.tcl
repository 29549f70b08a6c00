# Astilbe-SSU checks: a level's netlist and parasitics from its database, for the flat checks.
#   BLOCK   ssu_slice or ssu_top          STAGE  the database's stage (7_eco; earlier stages while developing)
#   OUT     folder for netlist.v, parasitics.spef and export.txt (what was read and how)
# A routed database is extracted (extract_parasitics, the kit's rules file); an unrouted one gets
# placement estimates (estimate_parasitics -placement), and export.txt says so: every later check
# prints it beside its figures.
source checks/lib/common.tcl

set block [chk_env BLOCK]
set stage [chk_env STAGE]
set out [chk_env OUT]
file mkdir $out
set odb [chk_need [chk_env BUILD_DIR]/$block/$stage.odb "database"]
set info $out/export.txt
file delete $info $out/netlist.v $out/parasitics.spef

chk_quiet_liberty
foreach lib [chk_corner_libs SS] { read_liberty $lib }
if {$block eq "ssu_top"} {
  # The hardened slice's timing view, so that the top's database links (its arcs are not used:
  # the flat checks read the slice's own netlist).
  read_liberty [chk_need [chk_env BUILD_DIR]/ssu_slice/abstract/ssu_slice_SS.lib "slice view"]
}
read_db $odb
set dbblock [ord::get_db_block]
if {[$dbblock getName] ne $block} { chk_fail "$odb holds [$dbblock getName], not $block" }

# Routed when signal nets carry wires.
set nets 0
set routed 0
foreach net [$dbblock getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr nets
  if {[$net getWire] ne "NULL"} { incr routed }
}
puts "chk: $block $stage: $routed of $nets connected signal nets routed"

# Physical-only cells (taps, fill, decap) have no function: left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach m [$lib getMasters] {
    if {[$m getType] eq "CORE_WELLTAP" || [$m isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$m getName]]} {
      lappend physical [$m getName]
    }
  }
}
puts "chk: left out of the netlist: $physical"
write_verilog -remove_cells $physical $out/netlist.v

# Wire parasitics, as the flow sets them (platform values; M8/M9 resistance of the extraction
# rules, PSM-0021 otherwise; closing notes, asap7).
source $::ssu_platform/setRC.tcl
if {$routed > 0 && $routed == $nets} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [chk_need $::ssu_platform/rcx_patterns.rules "extraction rules"]
  write_spef $out/parasitics.spef
  set how "extracted (extract_parasitics, rcx_patterns.rules)"
} elseif {$routed == 0} {
  estimate_parasitics -placement -spef_file $out/parasitics.spef
  set how "placement estimate (estimate_parasitics -placement; not routed)"
} else {
  chk_fail "$odb: only $routed of $nets signal nets routed; neither extraction nor estimate is right"
}
foreach f {netlist.v parasitics.spef} { chk_need $out/$f "written $f" }

set fh [open $info w]
puts $fh "block $block"
puts $fh "stage $stage"
puts $fh "database $odb"
puts $fh "database_time [clock format [file mtime $odb] -format {%Y-%m-%d %H:%M:%S}]"
puts $fh "database_mtime [file mtime $odb]"
puts $fh "parasitics $how"
puts $fh "routed_nets $routed/$nets"
close $fh
puts "chk: export of $block $stage done: $out (parasitics: $how)"
exit 0
