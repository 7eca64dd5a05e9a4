# Hand-off views of the final layout, one kind a session (env SCF_VIEW):
#   lib SCF_CORNER=slow|typical|fast  timing model and SPEF of one corner
#   sdc SCF_MODE=func|bist|shift      constraints of one mode against the built tree
#   abstract                          LEF abstract with the reserved M7 bands open
source flow/settings.tcl
source tools/stage_checks.tcl
set view $::env(SCF_VIEW)
set corner [expr {$view eq "lib" ? $::env(SCF_CORNER) : "slow"}]
set mode [expr {$view eq "sdc" ? $::env(SCF_MODE) : "func"}]
set views_dir $flow_dir/views
file mkdir $views_dir

stage_checks {placement routed}

# One corner a session, so that no view takes another corner's delays
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set code [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  dict for {group date} $library_dates {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib*]
  }
}
foreach master $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $flow_dir/final.odb
source $platform_dir/setRC.tcl

# Timing model and SPEF
# The port drivers of the SDC are left out of the model, because the top times the block
# with its own drivers and would otherwise count the buffer twice.
if {$view eq "lib"} {
  rename set_driving_cell ""
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/scf_$corner.spef
  read_spef $views_dir/scf_$corner.spef
  write_timing_model -library_name scf_$corner -cell_name scf $views_dir/scf_$corner.lib
}

# Constraints of one mode, with the port delays against the built tree written out
if {$view eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views_dir/scf_$mode.sdc
}

# Abstract
# The M7 bands are obstructions in the block so that its own router keeps out. They are taken
# off in this session alone, so the abstract leaves them open for the top's buses.
if {$view eq "abstract"} {
  set block [ord::get_db_block]
  set m7 [[[ord::get_db] getTech] findLayer $reserved_layer]
  set bands 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      odb::dbObstruction_destroy $obstruction
      incr bands
    }
  }
  puts "views: $bands reserved bands opened"
  write_abstract_lef $views_dir/scf.lef
}
