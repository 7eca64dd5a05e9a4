# Critical paths of the final layout by path class, in the sign-off modes and corners.
# Runs in openroad from the project root. CHECKS_DIR names another folder for the report,
# SIGNOFF_DIR another sign-off run to compare with.
source flow/settings.tcl

set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "$flow_dir/checks"}]
set parts_dir $checks_dir/critical_paths
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/full"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# Setup is read at the slow corner and hold at the fast one, one session each.
set sessions {{func slow} {bist slow} {func fast} {bist fast} {shift fast}}
set corner_codes {slow SS fast FF}

# Path classes: report_checks options, each with the kind and pattern of the objects it names.
# The port groups are those that the port budgets of the SDC name.
set classes {
  bank_read     {-from cells u_vbm.g_bank*.u_bank.u_sram.u_macro}
  row_gather    {-from cells u_vbm.g_bank*.u_bank.capture_word* -to inputs u_gather.*}
  recheck       {-to inputs u_vbm.g_bank*.u_bank.rck_hit*}
  record        {-from cells u_vbm.g_bank*.u_bank.rck_hit*}
  block_count   {-to inputs u_gather.count_block*}
  gather_rank   {-from cells u_gather.fetch_bits* -to inputs u_gather.count_*}
  map_count     {-to inputs u_mapq.stored*}
  reg_decode    {-from cells u_regs.select*}
  reg_counters  {-from cells u_regs.* -to inputs u_regs.*}
  progq_read    {-from cells g_progq*.u_progq.u_sram.u_macro}
  inflight_read {-from cells u_fold.g_chan*.u_chan.u_sram.u_macro}
  age_read      {-from cells u_age.u_sram.u_macro}
  mapq_read     {-from cells u_mapq.u_sram.u_macro}
  fold_channel  {-from cells u_fold.g_chan*.u_chan.* -to inputs u_fold.g_chan*.u_chan.*}
  age_list      {-from cells u_age.* -to inputs u_age.*}
  macro_inputs  {-to macro_inputs fake*}
  bank_inputs   {-to macro_inputs fakeram_256x128}
  macro_gates   {-to gate_enables *.u_sram.u_*gate.u_icg}
  west_in       {-from sdc west_inputs}
  west_out      {-to sdc west_outputs}
  east_in       {-from sdc east_inputs}
  east_out      {-to sdc east_outputs}
  ring_in       {-from sdc ring_inputs}
  ring_out      {-to sdc ring_outputs}
  test_in       {-from ports scan_in*}
  test_out      {-to ports scan_out*}
}
# The wide derivative's banks are of another master
dict set classes bank_inputs [list -to macro_inputs $bank_master]

# Objects of one class option
proc select {kind pattern} {
  switch $kind {
    cells { return [get_cells -quiet $pattern] }
    ports { return [get_ports -quiet $pattern] }
    inputs {
      # Data inputs only, because the scan chain hop into SI would hide the functional path.
      set cells [get_cells -quiet $pattern]
      return [get_pins -quiet -of_objects $cells -filter "direction == input && name != CLK && name != SI && name != SE"]
    }
    sdc {
      if {![info exists ::$pattern]} { return {} }
      return [set ::$pattern]
    }
    gate_enables {
      return [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "name == ENA"]
    }
    macro_inputs {
      set macros [get_cells -quiet -filter "ref_name =~ $pattern" *]
      return [get_pins -quiet -of_objects $macros -filter "direction == input && name != clk && name != rclk && name != wclk"]
    }
  }
  error "unknown kind $kind"
}

# Paths of a report_checks report, each {slack startpoint endpoint end_pin group sram text}
proc read_paths {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  set source [open $path]
  set text [regsub -all -line {^\[WARNING .*\n} [read $source] ""]
  close $source
  if {[string match "*No paths found*" $text]} {
    return {}
  }
  set paths {}
  foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {![regexp {^\s*(\S+)} $block -> start]
        || ![regexp {Endpoint:\s*(\S+)} $block -> end]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]
        || ![regexp {(\S+) \(\S+\)\s*\n\s*-?[0-9.]+\s+data arrival time} $block -> pin]} {
      error "cannot read a path in $path"
    }
    set group ""
    regexp -line {Path Group:\s*(.+)$} $block -> group
    set sram [regexp {\(fake[a-z0-9_]+\)} $block]
    lappend paths [list $slack $start $end $pin $group $sram "Startpoint:$block"]
  }
  if {![llength $paths]} {
    error "cannot read $path"
  }
  return $paths
}

proc worst {paths} {
  lindex [lsort -real -index 0 $paths] 0
}

# One session: a mode at a corner
if {[info exists ::env(CRITICAL_PATHS_SESSION)]} {
  lassign $::env(CRITICAL_PATHS_SESSION) mode corner
  set code [dict get $corner_codes $corner]
  set check [dict get {slow max fast min} $corner]
  set out $parts_dir/${mode}_$corner
  file mkdir $out

  # The kit's clock gates pass the clock only under a condition on their enables, and with it
  # the timer loses gated clocks in shift mode. Sign-off reads the views without that
  # condition, so the sequential views are read from copies that leave it out.
  suppress_message STA 1212
  file mkdir $out/libraries
  foreach vt {RVT LVT SLVT} {
    dict for {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set view [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib*]
      if {$group eq "SEQ"} {
        set source [open $view]
        set lines {}
        set previous ""
        set dropped 0
        foreach line [split [read $source] \n] {
          if {[string match "*timing_type : combinational*" $previous] && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
            incr dropped
          } else {
            lappend lines $line
          }
          set previous $line
        }
        close $source
        if {!$dropped} {
          puts "critical_paths: $view has no conditional clock gate arc to leave out"
          exit 1
        }
        set view $out/libraries/[file tail $view]
        set copy [open $view w]
        puts -nonewline $copy [join $lines \n]
        close $copy
      }
      read_liberty $view
    }
  }
  foreach master $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_verilog $flow_dir/final.v
  link_design scf

  # The parasitics go in ahead of the SDC, because the port budgets take the mean clock
  # arrival at the registers when the SDC is read.
  read_spef $::env(CRITICAL_PATHS_SPEF)
  set ::clock_tree_built 1
  set ::env(SCF_CORNER_ROLE) $corner
  read_sdc constraints/$mode.sdc
  read_sdc constraints/sram_checks.sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # Worst paths of the session
  report_worst_slack -$check -digits 3 > $out/worst_slack.rpt
  report_checks -path_delay $check -group_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $out/worst.rpt
  report_checks -path_delay $check -group_path_count 10 -sort_by_slack -format end -digits 3 > $out/ends.rpt

  # Worst path of each class
  set counts [open $out/selected.txt w]
  dict for {name options} $classes {
    set arguments {}
    foreach {option kind pattern} $options {
      set objects [select $kind $pattern]
      if {![llength $objects]} {
        close $counts
        puts "critical_paths: class $name selects nothing with $kind $pattern"
        exit 1
      }
      puts $counts "$name $option $kind $pattern [llength $objects]"
      lappend arguments $option $objects
    }
    report_checks -path_delay $check {*}$arguments -group_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $out/$name.rpt
  }
  close $counts

  # Slews at the macro pins, which the SRAM check derates of constraints/clocks.sdc must cover
  set slews [open $out/macro_pin_slews.tsv w]
  puts $slews "# Slews in ps at the macro pins of $flow_dir/final.v, $mode at the $corner corner, with\n# $::env(CRITICAL_PATHS_SPEF), written by scripts/critical_paths.tcl"
  puts $slews "instance\tmaster\tpin\tkind\trise_ps\tfall_ps"
  foreach macro [get_cells -quiet -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      set kind [expr {$name in {clk rclk wclk} ? "clock" : "data"}]
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
          set kind tied
        }
      }
      set rise [get_property $pin slew_${check}_rise]
      set fall [get_property $pin slew_${check}_fall]
      puts $slews [join [list [get_full_name $macro] [get_property $macro ref_name] $name $kind \
        [format %.2f $rise] [format %.2f $fall]] \t]
    }
  }
  close $slews

  # The delay derate scales the macros' clock to output but not their output slew. At the slow
  # corner the bank read is timed once more with the banks' output slews scaled by the same
  # factor, to show what that leaves out.
  if {$corner eq "slow" && $mode eq "func"} {
    set late [lindex [regexp -inline -line {^set sram_late_slow (\S+)$} [exec cat constraints/clocks.sdc]] 1]
    set outputs [get_pins -quiet -of_objects [get_cells u_vbm.g_bank*.u_bank.u_sram.u_macro] -filter "direction == output"]
    if {$late eq "" || ![llength $outputs]} {
      puts "critical_paths: no late derate or no bank macro outputs for the output slew report"
      exit 1
    }
    foreach pin $outputs {
      set_assigned_transition -rise -max [expr {$late * [get_property $pin slew_max_rise]}] $pin
      set_assigned_transition -fall -max [expr {$late * [get_property $pin slew_max_fall]}] $pin
    }
    report_checks -path_delay max -from [get_cells u_vbm.g_bank*.u_bank.u_sram.u_macro] -group_path_count 1 \
      -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $out/bank_read_output_slew.rpt
  }
  exit 0
}

# Inputs
set netlist $flow_dir/final.v
set def $flow_dir/final.def
foreach path [list $netlist $def] {
  if {![file exists $path]} {
    puts "critical_paths: $path is missing"
    exit 1
  }
}

# The sign-off run's own extraction is taken where its report is of this layout, and the
# hand-off SPEF otherwise. The report and the layout are matched by the DEF's checksum.
set layout_sum [lindex [exec sha256sum $def] 0]
set signoff_report $signoff_dir/report.json
set signoff_text ""
set signoff_note "no sign-off report at $signoff_report"
if {[file exists $signoff_report]} {
  set source [open $signoff_report]
  set text [read $source]
  close $source
  if {[regexp {"[^"]*final\.def": "([0-9a-f]{64})"} $text -> signoff_sum] && $signoff_sum eq $layout_sum} {
    set signoff_text $text
  } else {
    set signoff_note "$signoff_report is of another layout"
  }
}
set spefs {}
foreach {corner code} $corner_codes {
  set view [dict get {slow scf_slow fast scf_fast} $corner]
  set spef [expr {$signoff_text ne "" ? "$signoff_dir/parasitics/$code.spef" : "$flow_dir/views/$view.spef"}]
  if {![file exists $spef]} {
    puts "critical_paths: $spef is missing"
    exit 1
  }
  dict set spefs $corner $spef
}

# Sessions, as many at a time as there are threads
file delete -force $parts_dir $checks_dir/critical_paths.txt
file mkdir $parts_dir
set started [clock seconds]
for {set first 0} {$first < [llength $sessions]} {incr first $threads} {
  set running {}
  foreach session [lrange $sessions $first [expr {$first + $threads - 1}]] {
    lassign $session mode corner
    set ::env(CRITICAL_PATHS_SESSION) $session
    set ::env(CRITICAL_PATHS_SPEF) [dict get $spefs $corner]
    set log $parts_dir/${mode}_$corner.log
    set channel [open |[list [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script] >& $log] w]
    lappend running $session $channel $log
  }
  unset ::env(CRITICAL_PATHS_SESSION)
  set failed {}
  foreach {session channel log} $running {
    if {[catch {close $channel}]} {
      lappend failed $session $log
    }
  }
  foreach {session log} $failed {
    puts "critical_paths: the session of [join $session { at }] failed ($log):"
    puts [exec tail -3 $log]
  }
  if {[llength $failed]} {
    exit 1
  }
}
set elapsed [expr {[clock seconds] - $started}]

# Reports of the sessions
if {[catch {
  set session_worst {}
  set class_worst {}
  foreach session $sessions {
    lassign $session mode corner
    set check [dict get {slow setup fast hold} $corner]
    set out $parts_dir/${mode}_$corner
    set paths [read_paths $out/worst.rpt]
    set path [worst $paths]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} [exec cat $out/worst_slack.rpt] -> total]} {
      error "cannot read $out/worst_slack.rpt"
    }
    # The worst path must be the session's worst slack, or the report missed a group.
    if {abs($total - [lindex $path 0]) > 0.0005} {
      error "$out/worst.rpt gives [lindex $path 0] ps against a worst slack of $total ps"
    }
    dict set session_worst $session $path
    dict for {name options} $classes {
      set paths [read_paths $out/$name.rpt]
      if {![llength $paths]} {
        # Every class is timed in the functional mode. BIST and shift hold some of them constant.
        if {$mode eq "func"} {
          error "class $name has no timed path in func at $corner"
        }
        dict set class_worst $name $check $mode {}
        continue
      }
      dict set class_worst $name $check $mode [worst $paths]
    }
  }
} message]} {
  puts "critical_paths: $message"
  exit 1
}

# Report
file mkdir $checks_dir
set report [open $checks_dir/critical_paths.txt w]
puts $report "Critical paths of $netlist"
puts $report "layout $def, sha256 $layout_sum"
dict for {corner spef} $spefs {
  puts $report "parasitics at $corner: $spef"
}
puts $report "sessions: [llength $sessions] in $elapsed s"
puts $report "Slacks in ps. SRAM: the path has a macro arc, whose view is typical-only, so its figure is an estimate\n(corner derates of constraints/clocks.sdc)."
puts $report ""

puts $report "Classes, worst path of each mode"
set row "%-13s %-5s %-5s %9s %-4s  %s"
puts $report [format $row class check mode slack SRAM "startpoint -> end pin"]
dict for {name checks} $class_worst {
  dict for {check modes} $checks {
    dict for {mode path} $modes {
      if {$path eq ""} {
        puts $report [format $row $name $check $mode "-" "" "no timed path in this mode"]
        continue
      }
      lassign $path slack start end pin group sram
      puts $report [format $row $name $check $mode [format %.1f $slack] [expr {$sram ? "yes" : ""}] "$start -> $pin"]
    }
  }
}
puts $report ""

puts $report "Classes, worst over the modes (setup at slow in func and bist, hold at fast in all three)"
set row "%-13s %9s %-5s %-4s %9s %-5s %-4s"
puts $report [format $row class setup mode SRAM hold mode SRAM]
dict for {name checks} $class_worst {
  set cells {}
  foreach check {setup hold} {
    set timed [dict filter [dict get $checks $check] value ?*]
    set found [lsort -real -index 1 [lmap {mode path} $timed {list $mode [lindex $path 0] [lindex $path 5]}]]
    lassign [lindex $found 0] mode slack sram
    lappend cells [format %.1f $slack] $mode [expr {$sram ? "yes" : ""}]
  }
  puts $report [format $row $name {*}$cells]
}
puts $report ""

if {[catch {
  set scaled [worst [read_paths $parts_dir/func_slow/bank_read_output_slew.rpt]]
  set plain [dict get $class_worst bank_read setup func]
} message]} {
  close $report
  puts "critical_paths: $message"
  exit 1
}
puts $report "Bank read with the bank macros' output slews scaled by the late derate (func, slow): [format %.1f [lindex $scaled 0]] ps,"
puts $report "against [format %.1f [lindex $plain 0]] ps with the view's slews ([lindex $scaled 1] -> [lindex $scaled 3])"
puts $report ""

puts $report "Worst slack of each session, against sign-off ($signoff_report)"
if {$signoff_text eq ""} {
  puts $report "not compared: $signoff_note"
}
set row "%-6s %-6s %10s %10s %10s"
puts $report [format $row mode check here sign-off difference]
foreach session $sessions {
  lassign $session mode corner
  set check [dict get {slow setup fast hold} $corner]
  set here [lindex [dict get $session_worst $session] 0]
  set signoff -
  set difference -
  if {$signoff_text ne ""} {
    set key ${check}_slack_${mode}_[dict get $corner_codes $corner]_ns
    if {![regexp "\"$key\": (-?\[0-9.e-\]+)" $signoff_text -> signoff]} {
      close $report
      puts "critical_paths: $signoff_report has no $key"
      exit 1
    }
    set signoff [expr {$signoff * 1000.0}]
    set difference [format %+.3f [expr {round(($here - $signoff) * 1000) / 1000.0}]]
    set signoff [format %.3f $signoff]
  }
  puts $report [format $row $mode $check $here $signoff $difference]
}
puts $report ""

# Every setup session's worst path must fall in a class, so that the table above names it.
puts $report "Class of each session's worst path (the classes whose worst path of the mode has its slack)"
set unclassified {}
foreach session $sessions {
  lassign $session mode corner
  set check [dict get {slow setup fast hold} $corner]
  set slack [lindex [dict get $session_worst $session] 0]
  set names {}
  dict for {name checks} $class_worst {
    set path [dict get $checks $check $mode]
    if {$path ne "" && abs([lindex $path 0] - $slack) < 0.0005} {
      lappend names $name
    }
  }
  if {![llength $names]} {
    lappend names "no class"
    if {$check eq "setup"} {
      lappend unclassified "$check in $mode"
    }
  }
  puts $report [format "%-6s %-6s %10.3f  %s" $mode $check $slack [join $names ", "]]
}
puts $report ""

puts $report "Worst path of each session"
foreach session $sessions {
  lassign $session mode corner
  set check [dict get {slow setup fast hold} $corner]
  puts $report ""
  puts $report "== $check, $mode, $corner"
  puts $report [string trimright [lindex [dict get $session_worst $session] 6]]
  set source [open $parts_dir/${mode}_$corner/ends.rpt]
  puts $report ""
  puts $report [string trim [regsub -all -line {^\[WARNING .*\n} [read $source] ""]]
  close $source
}
close $report

if {[llength $unclassified]} {
  puts "critical_paths: the worst path of [join $unclassified { and }] falls in no class, report $checks_dir/critical_paths.txt"
  exit 1
}
puts "critical_paths: [llength $sessions] sessions in $elapsed s, report $checks_dir/critical_paths.txt"
exit 0
