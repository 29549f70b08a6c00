# Views of a hardened block for the level above (signoff help levels; closing notes, asap7).

# Abstract LEF from the block's database: pins, supply pins and obstructions of the layers used.
proc ssu_write_abstract_lef {file} {
  write_abstract_lef -bloat_occupied_layers $file
}

# Liberty timing model at the one corner loaded in this session: one session a corner, since with
# several loaded every view takes the slow clock-to-output. The SDC is read without
# set_driving_cell (SDC_NO_DRIVER=1), which write_timing_model would count into every arc.
# write_timing_model leaves the SDC's derates out of its setup and hold constraints at the input
# pins: at FF, lane_valid's hold read 81.1 ps in the view against 93.4 ps derated, and flat timing
# of the top missed hold by 4.9 ps where the top, through the views, read it met (record 049).
# Each constraint is therefore measured twice, with the derates and without, and the view takes
# the more pessimistic of the derated measurement and the model moved by the derates' difference.
# Hold is measured with the top's clock slew at the block's clock pin (ssu_view_clock_slew_ps).
proc ssu_write_timing_view {file corner} {
  write_timing_model -library_name ${::ssu_design}_$corner -cell_name $::ssu_design $file
  set model [ssu_view_read_constraints $file]
  ssu_view_constraints_prepare
  set derated [ssu_view_measure $model $::ssu_view_clock_slew_ps]
  foreach kind {cell_delay net_delay} { foreach el {early late} { set_timing_derate -$el 1.0 -$kind } }
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells -quiet */fakeregfile_64x64]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells -quiet */fakeregfile_64x64]
  set plain [ssu_view_measure $model 0]
  ssu_view_write_constraints $file [ssu_view_merge $model $derated $plain]
}

# Each data input at 0 ps against the clock port's edge, no uncertainty (the top adds its own).
proc ssu_view_constraints_prepare {} {
  set clk [lindex [all_clocks] 0]
  set ins [all_inputs -no_clocks]
  unset_input_delay -clock $clk $ins
  set_input_delay 0 -clock $clk $ins
  set_input_transition 0 $ins
  set_clock_uncertainty -setup 0 $clk
  set_clock_uncertainty -hold 0 $clk
}

# The model's constraints: dict pin -> {hold_rising|setup_rising} -> {rise|fall} -> value (ps).
proc ssu_view_read_constraints {file} {
  set fh [open $file]
  set model {}
  set pin ""; set type ""
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set type ""; continue }
    if {[regexp {timing_type : (\w+);} $line -> type]} continue
    if {$type ni {hold_rising setup_rising}} continue
    if {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} continue
    if {[regexp {values\("([-0-9.]+)"\)} $line -> v]} { dict set model $pin $type $edge $v }
  }
  close $fh
  if {![dict size $model]} { error "ssu_view_read_constraints: no setup or hold constraint in $file" }
  return $model
}

# Measure every constraint the model has: hold = clock late + hold - data early (the negated hold
# slack at 0 ps input delay); setup = period - setup slack. Hold is measured with the clock port at
# the given slew, setup with a sharp clock edge (each side's pessimistic choice).
proc ssu_view_measure {model clock_slew} {
  set clk [lindex [all_clocks] 0]
  set period [get_property $clk period]
  set clk_port [get_ports [get_property $clk name]]
  set out {}
  foreach {type delay} {hold_rising min setup_rising max} {
    set_input_transition [expr {$type eq "hold_rising" ? $clock_slew : 0}] $clk_port
    dict for {pin arcs} $model {
      if {![dict exists $arcs $type]} continue
      foreach edge {rise fall} {
        if {![dict exists $arcs $type $edge]} continue
        set pe [lindex [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $delay \
                          -group_path_count 1 -endpoint_path_count 1] 0]
        if {$pe eq ""} { error "ssu_view_measure: no $delay path from $pin ($edge), which the model constrains" }
        set slack [get_property $pe slack]
        dict set out $pin $type $edge [expr {$type eq "hold_rising" ? -$slack : $period - $slack}]
      }
    }
  }
  set_input_transition 0 $clk_port
  return $out
}

# Each constraint: the larger of the derated measurement and the model plus the derates'
# difference (derated - plain). The plain measurement equals the model within 0.1 ps on ungated
# registers; behind the slice's root clock gate the model reads hold up to 7.9 ps larger and setup
# 6.9 ps smaller than the measurement (record 049), so the larger of the two keeps each side's
# pessimism. A difference over 15 ps means the measurement is not the model's method: stop.
proc ssu_view_merge {model derated plain} {
  set out {}; set worst 0.0; set up 0.0; set n 0
  dict for {pin arcs} $model {
    dict for {type edges} $arcs {
      dict for {edge v} $edges {
        set d [dict get $derated $pin $type $edge]
        set p [dict get $plain $pin $type $edge]
        if {abs($p - $v) > abs($worst)} { set worst [expr {$p - $v}]; set at "$pin $type $edge" }
        if {abs($p - $v) > 15.0} { error "ssu_view_merge: $pin $type $edge measured [format %.2f $p] ps without derates, the model [format %.2f $v] ps" }
        set m [expr {max($d, $v + $d - $p)}]
        set up [expr {max($up, $m - $v)}]
        dict set out $pin $type $edge $m
        incr n
      }
    }
  }
  puts "ssu: view constraints: $n; measured without derates against the model: largest difference [format %.2f $worst] ps ($at); largest increase with derates [format %.2f $up] ps"
  return $out
}

# Write the given constraints over the model's values, in place.
proc ssu_view_write_constraints {file constraints} {
  set fh [open $file]
  set lines [split [read $fh] "\n"]
  close $fh
  set pin ""; set type ""; set n 0
  set new {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set type "" }
    regexp {timing_type : (\w+);} $line -> type
    regexp {(rise|fall)_constraint\(scalar\)} $line -> edge
    if {$type in {hold_rising setup_rising} && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> a v b]} {
      set line "$a[format %.5f [dict get $constraints $pin $type $edge]]$b"
      incr n
    }
    lappend new $line
  }
  set want 0
  dict for {pin arcs} $constraints { dict for {type edges} $arcs { incr want [dict size $edges] } }
  if {$n != $want} { error "ssu_view_write_constraints: wrote $n values of $want in $file" }
  set fh [open $file w]
  puts -nonewline $fh [join $new "\n"]
  close $fh
  puts "ssu: view constraints: $n values written in $file"
}
