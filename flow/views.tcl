# Hand-off views of the final layout, one kind a session (env SCF_VIEW):
#   lib SCF_CORNER=slow|typical|fast  timing model and SPEF of one corner
#   sdc SCF_MODE=func|bist|shift      constraints of one mode against the built tree, at the
#                                     grade that CORE_PERIOD_PS and CORE_SETUP_MARGIN_PS give
#   abstract                          LEF abstract with the reserved M7 bands open
source flow/settings.tcl
source tools/stage_checks.tcl
source tools/timer.tcl
set view $::env(SCF_VIEW)
if {$view ni {lib sdc abstract}} {
  error "views: unknown view kind $view"
}
set corner [expr {$view eq "lib" ? $::env(SCF_CORNER) : "slow"}]
# A timing model takes its own corner's SRAM derates. The SDC views hold both corners' sides.
if {$view eq "lib"} {
  set ::env(SCF_CORNER_ROLE) $corner
}
set mode [expr {$view eq "sdc" ? $::env(SCF_MODE) : "func"}]
set views_dir $flow_dir/views
file mkdir $views_dir

# The abstract session takes the signal wiring off before it writes (see below)
stage_checks [expr {$view eq "abstract" ? {placement} : {placement routed}}]

# One corner a session, so that no view takes another corner's delays
foreach liberty [kit_liberty [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty $liberty
}
foreach master $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $flow_dir/final.odb
source $platform_dir/setRC.tcl

# Timing model and SPEF
# The port drivers of the SDC are left out of the model, because the top times the block
# with its own drivers and would otherwise count the buffer twice. Each input of a gate is
# timed on its own, as the open timer of the hand-off check times the flat netlist. Timed as
# switching together, the inputs of a gate that carry one signal made early delays shorter
# (2.97 ps on one AO32x1 of the map_ready path), and the fast model of route-10 read port hold
# 6.06 ps under flat timing (runs/handoff_model.rst).
if {$view eq "lib"} {
  time_inputs_one_by_one
  rename set_driving_cell ""
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  read_sdc constraints/sram_checks.sdc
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
  read_sdc constraints/sram_checks.sdc
  set_propagated_clock [all_clocks]
  # The 900 MHz grade's views carry a suffix (SCF_SDC_SUFFIX).
  set suffix [expr {[info exists ::env(SCF_SDC_SUFFIX)] ? $::env(SCF_SDC_SUFFIX) : ""}]
  write_sdc $views_dir/scf_$mode$suffix.sdc
}

# Abstract
# The M7 bands are obstructions in the block so that its own router keeps out. They are taken
# off in this session alone, so the abstract leaves them open for the top's buses. Every other
# part of M1 to M7 is covered, because the block's own shapes alone leave half of the upper
# layers open to the top's router. The covers keep 72 nm off each pin on its layer, the spacing
# that M4 to M7 ask of a wire beside a wide shape, so that the top lands on it from outside.
if {$view eq "abstract"} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m7 [$tech findLayer $reserved_layer]
  set die [$block getDieArea]
  set die_lx [$die xMin]
  set die_ly [$die yMin]
  set die_ux [$die xMax]
  set die_uy [$die yMax]
  set clearance [expr {round(0.072 * [$block getDbUnitsPerMicron])}]

  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend bands [list [$box xMin] [$box xMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  puts "views: [llength $bands] reserved bands opened"

  # Pin shapes by layer and edge, grown by the clearance
  set edge_pins [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set grown [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        set key [[$box getTechLayer] getName]
        if {[$box xMin] == $die_lx} {
          dict lappend edge_pins $key,west $grown
        } elseif {[$box xMax] == $die_ux} {
          dict lappend edge_pins $key,east $grown
        } elseif {[$box yMax] == $die_uy} {
          dict lappend edge_pins $key,north $grown
        } elseif {[$box yMin] == $die_ly} {
          dict lappend edge_pins $key,south $grown
        }
      }
    }
  }

  # Obstructions over the gaps that a list of spans leaves between low and high, on one axis
  proc cover_gaps {block layer axis spans low high across_low across_high} {
    set at $low
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $high $high]]] {
      lassign $span from to
      if {$from > $at} {
        if {$axis eq "x"} {
          odb::dbObstruction_create $block $layer $at $across_low $from $across_high
        } else {
          odb::dbObstruction_create $block $layer $across_low $at $across_high $from
        }
      }
      set at [expr {max($at, $to)}]
    }
  }

  # Each layer is covered but for a strip along each edge that holds its pins, and the strip
  # is covered between the pins and behind each of them. A pin box is {lx ly ux uy}: along an
  # edge its span is two of those, and its inner side a third.
  set edge_axes {
    west  {y 1 3 2 max}
    east  {y 1 3 0 min}
    north {x 0 2 1 min}
    south {x 0 2 3 max}
  }
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set inner [dict create west $die_lx east $die_ux north $die_uy south $die_ly]
    dict for {edge axes} $edge_axes {
      if {![dict exists $edge_pins $name,$edge]} continue
      lassign $axes axis low_index high_index inner_index pick
      set pins [dict get $edge_pins $name,$edge]
      set depth [tcl::mathfunc::$pick {*}[lmap pin $pins {lindex $pin $inner_index}]]
      set outer [expr {$edge eq "west" ? $die_lx : $edge eq "east" ? $die_ux : $edge eq "north" ? $die_uy : $die_ly}]
      dict set inner $edge $depth
      set strip [lsort -integer [list $outer $depth]]
      set along [expr {$axis eq "y" ? [list $die_ly $die_uy] : [list $die_lx $die_ux]}]
      set across [expr {$axis eq "y" ? "x" : "y"}]
      cover_gaps $block $layer $axis [lmap pin $pins {list [lindex $pin $low_index] [lindex $pin $high_index]}] \
        {*}$along {*}$strip
      foreach pin $pins {
        set behind [lsort -integer [list [lindex $pin $inner_index] $depth]]
        cover_gaps $block $layer $across {} {*}$behind [lindex $pin $low_index] [lindex $pin $high_index]
      }
    }
    set inner_lx [dict get $inner west]
    set inner_ux [dict get $inner east]
    set inner_ly [dict get $inner south]
    set inner_uy [dict get $inner north]

    # The reserved layer is covered between the bands only
    set spans [expr {$layer eq $m7 ? $bands : {}}]
    cover_gaps $block $layer x $spans $inner_lx $inner_ux $inner_ly $inner_uy
  }
  puts "views: M1 to M7 covered outside the bands and the pins"

  # The abstract writer turns every shape of the block into an obstruction, the pins' own wires
  # and the supply straps under the supply pins too, and a top router then cannot land on a pin.
  # The covers above already hold all signal wiring but for the pin clearances, so the signal
  # wires are taken off, and the top layer's straps and their vias are left to the supply pins alone.
  set wires 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  set supply_layer [$tech findLayer M9]
  set straps 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {$layer eq $supply_layer} {
          odb::dbSBox_destroy $box
          incr straps
        }
      }
    }
  }
  puts "views: $wires signal wires and $straps M9 straps left out of the obstructions"
  write_abstract_lef -bloat_factor 0 $views_dir/scf.lef
}
