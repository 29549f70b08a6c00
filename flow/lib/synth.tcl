# Yosys synthesis of one level to ASAP7 (run by make: yosys -c flow/lib/synth.tcl).
# Environment: BLOCK (ssu_slice or ssu_top), RTL (file list), OUT (netlist), KIT_LIB_DIR
# (decompressed kit Liberty at SS), SRAM_VIEW (the project's SRAM view), REPORT (area report).
# Per-block settings come from flow/$BLOCK/setup.tcl (plain variables, shared with OpenROAD).

set block $::env(BLOCK)
source flow/lib/kit.tcl
source flow/$block/setup.tcl

# Cells ABC maps to: RVT and LVT only; SLVT is left to timing repair (requirements, Exit: at most 32%).
set map_libs [ssu_kit_libs $::env(KIT_LIB_DIR) SS $::ssu_synth_vts]
# Flops: DFFHQx4 is on the don't-use list, so flops map to DFFHQN, which the floorplan stage
# swaps for the kit's scan flop SDFH (closing notes, asap7 at 20,000 cells).
set dff_lib [ssu_kit_seq_lib $::env(KIT_LIB_DIR) SS [lindex $::ssu_synth_vts 0]]

# Every kit cell and the SRAM view as black boxes, so that read_slang finds the kit ICG and the SRAM.
foreach lib [concat [ssu_kit_libs $::env(KIT_LIB_DIR) SS {RVT LVT SLVT}] [list [ssu_sram_view SS]]] {
  yosys read_liberty -lib -overwrite $lib
}

# Assertions are for simulation: synthesis reads past them (unguarded SVA stops read_slang).
set slang_args [list --top $::ssu_design --ignore-assertions]
foreach m $::ssu_synth_blackboxes { lappend slang_args --blackboxed-module $m }
yosys read_slang {*}$slang_args {*}$::env(RTL)
yosys hierarchy -check -top $::ssu_design

# Generic synthesis, flat. No adder techmap and no early ABC: the stock adder map (FAx1, HAxp5)
# was 160 ps short of 800 ps on ASAP7 (closing notes, asap7 at 20,000 cells).
yosys synth -top $::ssu_design -flatten -noabc
yosys opt -purge
# Flops take the name of the register they hold (name_reg), so that reports, ECOs and the
# equivalence check can find them; write_verilog would number them otherwise.
yosys rename -wire -suffix _reg {t:$_*DFF*}

set dont_use {}
foreach pattern $::ssu_dont_use { lappend dont_use -dont_use $pattern }

yosys dfflibmap -liberty $dff_lib {*}$dont_use
yosys opt

# ABC maps for delay with flow/lib/abc_speed.script: rounds of SOP balancing (&if -g) and delay
# mapping (&nf), then buffering and sizing against ssu_abc_delay_ps (setup.tcl). Not ABC's default
# script for -D: it maps the slice's 49-bit address adder to a carry chain of MAJ cells that is
# almost a whole period long (record 001).
set constr [file rootname $::env(OUT)].abc.constr
set f [open $constr w]
puts $f "set_driving_cell BUFx2_ASAP7_75t_R"
puts $f "set_load 3.898"
close $f
set liberty_args {}
foreach lib $map_libs { lappend liberty_args -liberty $lib }
yosys abc -script flow/lib/abc_speed.script -D $::ssu_abc_delay_ps -constr $constr {*}$liberty_args {*}$dont_use

yosys setundef -zero
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
yosys insbuf -buf BUFx2_ASAP7_75t_R A Y
yosys opt_clean -purge
yosys check -assert

set stat_args {}
foreach lib [concat $map_libs [list $dff_lib [ssu_sram_view SS]]] { lappend stat_args -liberty $lib }
yosys tee -q -o $::env(REPORT) stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $::env(OUT)
