# Synthesis of scf at the ASAP7 slow corner
# Words: output folder, thread count, then the RTL files in design.json's order.

set out_dir [lindex $argv 0]
set threads [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $threads

# Libraries
# The first file sets the units (ps, fF), so the SRAM views, which are in ns and pF, come last.
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
# The design file's SRAM masters, which make passes, since the wide derivative has others
set sram_masters {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
if {[info exists ::env(SCF_SRAM_MASTERS)]} {
  set sram_masters $::env(SCF_SRAM_MASTERS)
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# Wire estimates from the technology and cell views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $lef_dir/$master.lef
}

# Cells left out
# Scan flops come in by swap after the floorplan, and DFFHQx4 has no scan twin. Latches,
# falling-edge and asynchronous flops have no place in this design. The small x1p and xp
# cells crowd the pins, as the platform notes. Clock gating is not inferred, so clock gates
# come only from the RTL's wrapper.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Registers
# Registers keep their names and polarity, and equal or constant ones stay, so that
# equivalence and the sign-off check against the RTL can pair them one to one.
set_design_rules -same_polarity

# A choice whose select is still unknown after reset gives the value both arms agree on, as
# the RTL does in a four-state simulation, where the cells would otherwise show x.
set_design_rules -needed_arms
set_register_policy keep
set_keep_registers

# Design
read_rtl -top scf -language 1364-2005 {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The macros' check derates of sign-off. Synthesis times setup alone, so only their late
# factor counts here.
read_sdc constraints/sram_checks.sdc

# Synthesis aims 5% past the layout's late derate, which leaves room for the placed wires and
# the scan flops for about 1% of area.
set_timing_derate -late 1.10 -cell_delay

# Synthesis takes the reset pins as timed inputs. As asynchronous inputs they would get a
# hazard-free test mode bypass, whose extra term lets the raw pin reach the reset logic around
# the synchronizer in functional mode too. With test_mode held at 0 the plain multiplexer
# cannot glitch.
unset_path_exceptions -from [get_ports {rst_n ring_rst_n}]

# Clock gates stay as written, also one whose enable turns out constant.
set_dont_touch [get_cells -hierarchical *.u_icg]

synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/synth.v
