# Astilbe-SSU four-state benches: the RTL of one level elaborated as synthesis reads it, written as
# plain Verilog for Icarus (run by tb/fourstate/run.sh: yosys -c tb/fourstate/elab.tcl).
# Environment: BLOCK (ssu_slice or ssu_top), RTL (file list, designs/BLOCK.json), KIT_LIB_DIR (the
# kit's Liberty, decompressed), SRAM_LIB (the SRAM's Liberty), OUT (the Verilog written).
#
# Icarus 13 does not read the RTL itself (variable indices into packed arrays of arrays, e.g.
# merge_plan's s_oh[i][s], lane_in's cnt_f[b_f]; concurrent assertions): read_slang elaborates it
# (flow/lib/synth.tcl's reader, SYNTHESIS defined, assertions left out), then only `proc` turns
# processes into registers and multiplexers; nothing is optimised or mapped. Registers keep no
# initial value, so every flop starts unknown. `pmuxtree` writes each parallel case as a tree of
# ?: multiplexers, which give X for an unknown select (a casez function, as write_verilog writes
# $pmux, would take the default branch for it and hide the X); `bwmuxmap` writes the bitwise
# multiplexers of part-selects at a variable index as AND/OR, which write_verilog can write. Kit cells (the clock gate, the root
# clock mux's INVx2 and AO22x2) and the SRAM are black boxes here; the bench reads the kit's
# Verilog models and tb/fakeregfile_64x64.sv for them. The hierarchy is flat, with dotted names
# (u_slice_0.u_ctl.icg_en), which the benches reach as escaped identifiers.
source flow/lib/kit.tcl
set block $::env(BLOCK)
foreach lib [concat [ssu_kit_libs $::env(KIT_LIB_DIR) SS {RVT}] [list $::env(SRAM_LIB)]] {
  yosys read_liberty -lib -overwrite $lib
}
yosys read_slang --top $block --ignore-assertions -D SYNTHESIS {*}$::env(RTL)
yosys hierarchy -check -top $block
yosys proc
yosys pmuxtree
yosys bwmuxmap
yosys opt_clean
yosys check -assert
yosys stat
yosys write_verilog -noattr $::env(OUT)
