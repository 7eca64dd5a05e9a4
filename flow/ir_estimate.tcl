# Own estimate of the static supply drop, for designing the power grid between sign-off runs.
# It is not the sign-off figure. Instance powers come from a power report (a TSV of instance and
# total watts, such as the sign-off run's power/instances.tsv), layer and via resistances from
# the platform's RC tables, and the net is fed all along its M9 pins.
#   IR_DB      database to read (default: the flow's final.odb)
#   IR_POWERS  TSV of instance powers (required)
#   IR_NETS    nets to analyse (default: VDD VSS)
#   IR_OUT     folder for the results (default: the flow folder's ir/)
source flow/open.tcl
set db_file [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$flow_dir/final.odb"}]
set out_dir [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "$flow_dir/ir"}]
set nets [expr {[info exists ::env(IR_NETS)] ? $::env(IR_NETS) : "VDD VSS"}]
file mkdir $out_dir
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Sheet resistance of each metal from the platform's RC table (kohm per um at the minimum
# width), and per cut for the vias. M8, M9 and the pad layer have no entry there: they take
# 0.4 ohm a square, and V9 takes V8's value.
set rc [open $platform_dir/setRC.tcl]
while {[gets $rc line] >= 0} {
  if {[regexp {set_layer_rc -layer (M[1-7]) -resistance (\S+)} $line -> layer kohm]} {
    set tlayer [$tech findLayer $layer]
    $tlayer setResistance [expr {$kohm * 1000 * [um [$tlayer getWidth]]}]
  } elseif {[regexp {set_layer_rc -via (V[1-8]) -resistance (\S+)} $line -> layer kohm]} {
    [$tech findLayer $layer] setResistance [expr {$kohm * 1000}]
  }
}
close $rc
foreach layer {M8 M9 Pad} { [$tech findLayer $layer] setResistance 0.4 }
[$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]

# Power added to each macro by master, in mW (IR_MACRO_MW: master=mW ...)
set macro_mw {}
if {[info exists ::env(IR_MACRO_MW)]} {
  foreach pair $::env(IR_MACRO_MW) { lassign [split $pair =] master mw; dict set macro_mw $master $mw }
}
set supply 0.7

# Instance powers
set powers [open $::env(IR_POWERS)]
gets $powers
set known 0
set total 0.0
while {[gets $powers line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage watts
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} { set watts [expr {$watts + [dict get $macro_mw $master] * 1e-3}] }
  if {$watts <= 0} continue
  set_pdnsim_inst_power -inst $name -power $watts
  incr known
  set total [expr {$total + $watts}]
}
close $powers
puts "instances with a power: $known, total [format %.2f [expr {$total * 1e3}]] mW"

foreach net_name $nets {
  set net [$block findNet $net_name]
  set volts [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  # Feed points every 2 um along each M9 pin of the net
  set vsrc [open $out_dir/$net_name.vsrc w]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} continue
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        set size [expr {[um [$box xMax]] - [um [$box xMin]]}]
        for {set y [expr {[um [$box yMin]] + 1.0}]} {$y < [um [$box yMax]]} {set y [expr {$y + 2.0}]} {
          puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        }
      }
    }
  }
  close $vsrc
  analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc \
    -voltage_file $out_dir/$net_name.voltage.csv
}
