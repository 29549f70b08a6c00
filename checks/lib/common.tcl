# Astilbe-SSU checks: shared procedures for the checks' OpenROAD and OpenSTA runs.
# The kit's files are named by the flow's own procedures (flow/lib/kit.tcl, read, not changed).
# Environment: FLOW_HOME, KIT_LIB_DIR (decompressed kit Liberty), SRAM_VIEW, BUILD_DIR.

source flow/lib/kit.tcl

# Stop the run with a message and a non-zero exit: a check that cannot run fails.
proc chk_fail {msg} {
  puts "CHECK ERROR: $msg"
  exit 2
}

# A file that must exist and be non-empty; returns its path.
proc chk_need {path {what "input"}} {
  if {![file exists $path]} { chk_fail "missing $what: $path" }
  if {[file size $path] == 0} { chk_fail "empty $what: $path" }
  puts "chk: read $what $path ([file size $path] bytes, [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}])"
  return $path
}

proc chk_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { chk_fail "environment variable $name not set" }
  return $::env($name)
}

# One figure a line, "name value", into the check's figures file and the log.
proc chk_figure {file name value} {
  set f [open $file a]
  puts $f "$name $value"
  close $f
  puts "chk: figure $name $value"
}

# Kit Liberty of one corner (every Vt) and the project's SRAM view of that corner (design review
# DR-13; specification 5.7: the slow and fast views scaled from the typical one).
proc chk_corner_libs {corner} {
  set libs [ssu_kit_libs [chk_env KIT_LIB_DIR] $corner {RVT LVT SLVT}]
  lappend libs [chk_env [expr {$corner eq "TT" ? "SRAM_VIEW" : "SRAM_VIEW_$corner"}]]
  foreach lib $libs { if {![file exists $lib]} { chk_fail "missing Liberty $lib (make views and the kit's Liberty first)" } }
  return $libs
}

# The kit's Liberty has timing groups on output pins that OpenSTA reports by the thousand (STA-1212).
proc chk_quiet_liberty {} {
  if {[info commands suppress_message] ne ""} {
    source $::ssu_platform/liberty_suppressions.tcl
  } else {
    # Plain sta names the command suppress_msg.
    suppress_msg 1212
  }
}

# Micrometres from database units.
proc chk_um {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
