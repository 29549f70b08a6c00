# ASAP7 kit files, where the kit lies ($FLOW_HOME/platforms/asap7); shared by Yosys and OpenROAD.
# Liberty comes from a decompressed copy under build/kit (make kit), since ABC reads no .gz.

set ::ssu_platform $::env(FLOW_HOME)/platforms/asap7

# Vt flavour -> cell-name suffix and LEF tag.
proc ssu_vt_tag {vt} {
  return [dict get {RVT R LVT L SLVT SL} $vt]
}

# Combinational and sequential Liberty files of the given flavours at one corner (SS, TT or FF).
proc ssu_kit_libs {dir corner vts} {
  set libs {}
  foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend libs $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
    }
  }
  return $libs
}

proc ssu_kit_seq_lib {dir corner vt} {
  return $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

proc ssu_kit_tech_lef {} {
  return $::ssu_platform/lef/asap7_tech_1x_201209.lef
}

proc ssu_kit_cell_lefs {vts} {
  set lefs {}
  foreach vt $vts {
    lappend lefs $::ssu_platform/lef/asap7sc7p5t_28_[ssu_vt_tag $vt]_1x_220121a.lef
  }
  return $lefs
}

# Cells the flow never chooses: fractional and sub-unit drives (the platform's list: they crowd
# routing), scan flops and clock gates (placed by the scan swap and the RTL only), and DFFHQx4,
# which has no scan twin (closing notes, asap7 at 20,000 cells).
set ::ssu_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Macro views per corner for a block's setup.tcl: {SS {files} TT {files} FF {files}}.
proc ssu_same_view_all_corners {files} {
  return [dict create SS $files TT $files FF $files]
}

# The staging SRAM's view at one corner (SS, TT or FF): the typical view and the slow and fast views
# scaled from it by the kit's own ratios (specification 5.7; Makefile: SRAM_VIEW, SRAM_VIEW_SS,
# SRAM_VIEW_FF).
proc ssu_sram_view {corner} {
  set var [expr {$corner eq "TT" ? "SRAM_VIEW" : "SRAM_VIEW_$corner"}]
  if {![info exists ::env($var)]} { error "ssu_sram_view: $var is not set (make views)" }
  return $::env($var)
}
