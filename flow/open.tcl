# Libraries at the slow corner, read by every stage
source flow/settings.tcl
source tools/stage_checks.tcl

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach master $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# Database units to microns
proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Every supply pin of every instance on a supply net
proc check_supplies {stage} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial]} {
        error "$stage: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
