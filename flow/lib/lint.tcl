# RTL read and elaborated as synthesis reads it (make lint-slice, lint-top): kit cells and the SRAM
# view as black boxes, hardened blocks kept as black boxes, then a hierarchy check.
set block $::env(BLOCK)
source flow/lib/kit.tcl
source flow/$block/setup.tcl
foreach lib [concat [ssu_kit_libs $::env(KIT_LIB_DIR) SS {RVT LVT SLVT}] [list [ssu_sram_view SS]]] {
  yosys read_liberty -lib -overwrite $lib
}
# Assertions are for simulation: synthesis reads past them (unguarded SVA stops read_slang).
set slang_args [list --top $::ssu_design --ignore-assertions]
foreach m $::ssu_synth_blackboxes { lappend slang_args --blackboxed-module $m }
yosys read_slang {*}$slang_args {*}$::env(RTL)
yosys hierarchy -check -top $::ssu_design
