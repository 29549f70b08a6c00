# Astilbe-SSU checks: static IR drop of one level, our own maps (architecture plan 6; design review
# DR-12; requirements 8 and Exit: under 3% per rail at 1.25 x peak, 2.4% at peak for top plus slice).
# Run in a headless GUI (openroad -gui, QT_QPA_PLATFORM=offscreen) for the heat maps.
#   BLOCK, STAGE   the database build/BLOCK/STAGE.odb
#   POWER          instances' power at peak (checks/power.tcl: instance, watts, kind)
#   VOLTS          the supply at TT (the kit's nom_voltage)
#   SCALES         power multipliers, e.g. "1.0 1.25"
#   VSRC_DIR       the top's source points (vsrc_VDD.csv, vsrc_VSS.csv); empty: the block's own pins
#   OUT, PICTURES  folders for figures.txt and voltage files, and for the PNG maps
# Each instance draws its power from POWER, scaled, through set_pdnsim_inst_power; no Liberty is
# read, so that no instance draws the timer's power as well (psm adds the two: a slice whose every
# instance was given 1e-15 W by set_pdnsim_inst_power still read 8.28 mV, as with none).
source checks/lib/common.tcl

# The GUI stays open after an error: every error ends it with exit status 2.
proc chk_ir_main {} {
  global env
  set block [chk_env BLOCK]
  set stage [chk_env STAGE]
  set power_file [chk_env POWER]
  set volts [chk_env VOLTS]
  set scales [chk_env SCALES]
  set out [chk_env OUT]
  set pics [chk_env PICTURES]
  set vsrc_dir [expr {[info exists ::env(VSRC_DIR)] ? $::env(VSRC_DIR) : ""}]
  file mkdir $out $pics
  set figs $out/figures.txt
  file delete $figs

  read_db [chk_need [chk_env BUILD_DIR]/$block/$stage.odb "database"]
  set db_block [ord::get_db_block]
  if {[$db_block getName] ne $block} { chk_fail "database holds [$db_block getName], not $block" }

  # Units as the kit's Liberty has them (kohm, fF, ps), since no Liberty is read.
  set_cmd_units -resistance kohm -capacitance fF -time ps -distance um -voltage V -current mA -power W
  # Layer and via resistance: the platform's values (setRC.tcl's set_layer_rc lines); M8 and M9 have
  # none there (PSM-0021 otherwise): 0.01 kohm/um, as sign-off takes them (closing notes, power).
  set f [open [chk_need $::ssu_platform/setRC.tcl "platform RC"]]
  foreach line [split [read $f] \n] { if {[string match "set_layer_rc *" $line]} { eval $line } }
  close $f
  set_layer_rc -layer M8 -resistance 0.01 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 0.01 -capacitance 1.47e-1

  # ---- Instances' power: every placed cell and macro needs an entry ----
  foreach inst [$db_block getInsts] { set dbname([string map {\\ {}} [$inst getName]]) $inst }
  set f [open [chk_need $power_file "instances' power"]]
  array set pw {}
  set total 0.0
  set kinds {}
  while {[gets $f line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign [split $line \t] name p kind
    if {![info exists dbname($name)]} { chk_fail "$name (in $power_file) is not in the database" }
    if {![string is double -strict $p] || $p < 0} { chk_fail "power of $name is '$p'" }
    set pw($name) $p
    set total [expr {$total + $p}]
    dict incr kinds $kind
  }
  close $f
  set missing {}
  foreach {name inst} [array get dbname] {
    set m [$inst getMaster]
    if {[$m getType] eq "CORE_WELLTAP" || [$m isFiller] || [regexp {^(FILLER|DECAP|TAPCELL)} [$m getName]]} continue
    if {![info exists pw($name)]} { lappend missing $name }
  }
  if {[llength $missing]} { chk_fail "[llength $missing] instances have no power in $power_file, e.g. [lrange $missing 0 4]" }
  chk_figure $figs power_entries "[array size pw] ($kinds)"
  chk_figure $figs peak_power_mw [format %.3f [expr {1e3 * $total}]]

  # Voltage-file rows of the slices' supply pins (top) or of every cell pin: the worst drop there.
  proc chk_worst_in_file {file net volts pattern {except ""}} {
    set f [open $file]
    gets $f
    set worst -1.0
    set where ""
    while {[gets $f line] >= 0} {
      lassign [split $line ,] inst term layer x y v
      if {![string match $pattern $inst] || ($except ne "" && [string match $except $inst])} continue
      set d [expr {$net eq "VSS" ? $v : $volts - $v}]
      if {$d > $worst} { set worst $d; set where "$inst/$term ($x, $y) $layer" }
    }
    close $f
    return [list $worst $where]
  }

  foreach scale $scales {
    set tag [string map {. p} $scale]
    foreach {name p} [array get pw] { set_pdnsim_inst_power -inst [$dbname($name) getName] -power [expr {$p * $scale}] }
    foreach net {VDD VSS} {
      set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
      # The top is fed at its bump points, not over block pins.
      check_power_grid -net $net {*}[expr {$vsrc_dir ne "" ? "-dont_require_terminals" : ""}]
      set vfile $out/${net}_x$tag.voltage.csv
      set args [list -net $net -voltage_file $vfile]
      if {$vsrc_dir ne ""} { lappend args -vsrc [chk_need $vsrc_dir/vsrc_$net.csv "source points"] }
      puts "chk: analyze_power_grid $args (power x $scale)"
      analyze_power_grid {*}$args
      chk_need $vfile "voltage file"
      # The top's own cells: the slices' supply pins are reported apart.
      lassign [chk_worst_in_file $vfile $net $volts * [expr {$block eq "ssu_top" ? "u_slice_*" : ""}]] worst where
      if {$worst < 0} { chk_fail "no instance pins in $vfile" }
      chk_figure $figs ${net}_x${tag}_worst_cell_mv [format %.3f [expr {1e3 * $worst}]]
      chk_figure $figs ${net}_x${tag}_worst_cell_pct [format %.3f [expr {100.0 * $worst / $volts}]]
      chk_figure $figs ${net}_x${tag}_worst_cell_at $where
      if {$block eq "ssu_top"} {
        set sw -1.0
        foreach s {0 1 2 3 4 5 6 7} {
          lassign [chk_worst_in_file $vfile $net $volts u_slice_$s] w at
          if {$w < 0} { chk_fail "no supply pin of u_slice_$s in $vfile" }
          chk_figure $figs ${net}_x${tag}_u_slice_${s}_pins_mv [format %.3f [expr {1e3 * $w}]]
          set sw [expr {max($sw, $w)}]
        }
        chk_figure $figs ${net}_x${tag}_slice_pins_worst_pct [format %.3f [expr {100.0 * $sw / $volts}]]
      }
      # The heat map: drop on M1 (the cell rails), the whole block.
      if {[info commands gui::set_heatmap] ne ""} {
        gui::set_heatmap IRDrop Net $net
        gui::set_heatmap IRDrop Layer M1
        gui::set_heatmap IRDrop ShowLegend 1
        # Bins of 2 um at the slice, 5 um at the top (the grid's M5/M6 pitch is 5.4 um).
        set bin [expr {$block eq "ssu_top" ? 5 : 2}]
        gui::set_heatmap IRDrop GridX $bin
        gui::set_heatmap IRDrop GridY $bin
        gui::set_heatmap IRDrop rebuild
        set png $pics/${block}_${stage}_ir_${net}_x$tag.png
        set die [$db_block getDieArea]
        gui::set_display_controls "*" visible false
        gui::set_display_controls "Instances/Macro" visible true
        gui::set_display_controls "Misc/Scale bar" visible true
        gui::set_display_controls "Heat Maps/IR Drop" visible true
        save_image -width 1600 -area [list 0 0 [chk_um [$die xMax]] [chk_um [$die yMax]]] $png
        chk_need $png "picture"
        chk_figure $figs ${net}_x${tag}_picture $png
      } else {
        chk_fail "no GUI in this run: run openroad -gui for the heat maps"
      }
    }
  }
  chk_figure $figs complete 1
  puts "chk: IR of $block $stage done"

}
if {[catch {chk_ir_main} err]} {
  puts "CHECK ERROR: $err"
  exit 2
}
exit 0
