# Flow settings by stage (lengths in um)

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# SRAM masters, the bitmap bank's first: make passes the design file's list, which differs for
# the wide derivative
set sram_masters {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
if {[info exists ::env(SCF_SRAM_MASTERS)]} {
  set sram_masters $::env(SCF_SRAM_MASTERS)
}
set bank_master [lindex $sram_masters 0]

# Kit views of one corner (SS, TT or FF), each group by its date, because the fast corner has
# a later SIMPLE view too
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
proc kit_liberty {code} {
  global platform_dir library_dates
  set views {}
  foreach vt {RVT LVT SLVT} {
    dict for {group date} $library_dates {
      lappend views {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib*]
    }
  }
  return $views
}

# Build folder
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# Outline, from SCF_OUTLINE: the requirements' (full), the compact derivative's, or the wide
# derivative's, which is the requirements' outline with four 256x256 banks
set outline full
if {[info exists ::env(SCF_OUTLINE)]} {
  set outline $::env(SCF_OUTLINE)
}

# Floorplan
# The requirements' outline was fixed at RTL freeze from the synthesized area of that netlist
# (50% starting utilization at 1.5:1), so that later netlists are placed in the same core. The
# compact outline is the largest core on the site and row grid whose die stays within
# 37,350 um2 at 1.5:1 (576 rows, 4,346 sites); its starting utilization is its own figure.
set core_margin 1.08
set aspect_ratio 1.5
set macro_halo 2.0
set bank_channel 18.0
set slice_logic_channel 10.0
set slice_port_strip 5.0
set mapq_west_channel 20.0
set tap_distance 25
set bank_count 8
switch -- $outline {
  full {
    set core_width 261.846
    set core_height 174.69
    set start_utilization {0.49 0.52}
    set mapq_north_gap 5.0
  }
  wide {
    set core_width 261.846
    set core_height 174.69
    # The requirements' outline was sized for the eight-bank netlist at 50%. The wide netlist,
    # with half the bank pipelines, starts lower on it (48.9% from release 4.1's netlist).
    set start_utilization {0.48 0.52}
    set mapq_north_gap 5.0
    # Two facing pairs, each channel serving two 256-bit pin edges and two banks' logic
    set bank_count 4
    set bank_channel 36.0
  }
  compact {
    set core_width 234.684
    set core_height 155.52
    set start_utilization {0.62 0.66}
    # Channels 0 and 1 keep their memories north of the bank row, west of channels 2 and 3,
    # with this gap between the two columns' facing pin edges.
    set slice_column_gap 10.0
    # The map queue stands against the north edge, since a row strip above it would lie
    # between two M8 straps and leave its M5 pieces cut off from the grid.
    set mapq_north_gap 0.3
  }
  default {
    error "settings: SCF_OUTLINE '$outline' is not full, compact or wide"
  }
}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# A third of the M7 tracks are kept for the flash-channel buses that the top routes over the
# block: 64 tracks of every 192.
set reserved_layer M7
set reserved_period_tracks 192
set reserved_band_tracks 64

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set pin_table runs/abstract_v1.2.1.tsv
# The compact outline takes the table's sides and order. West pins keep their places, north
# pins scale with the die width at two tracks or more apart, and each channel's east pins sit
# four M4 tracks apart in the middle of its quarter.
set compact_east_pitch 0.192
set compact_north_spacing 0.096

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m8_strap_width 1.6
set m8_strap_spacing 1.0
set m8_strap_pitch 8.0
set m9_strap_width 1.6
set m9_strap_spacing 1.0
set m9_strap_pitch 24.576
# M5 pair places in the open part of each M7 period (0 to 3): the core takes the outer two,
# the macros, which draw most of the power, all four and wider straps.
set core_m5_places {0 3}
set macro_m5_places {0 1 2 3}
set m5_macro_strap_width 0.312
# Rows of cuts in the M5 to M8 via stacks: five keep their M6 pads 0.51 um tall
set m5_m8_max_rows 5

# Scan
set scan_chains 16
set lockup_master DLLx1_ASAP7_75t_R

# Placement
set place_density 0.65
set ideal_clock_slew 30
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFF* SDF* DHL* DLL* ICG*}

# Spare cells
# One group holds what an ECO of a register, a counter, a comparator or a state bit needs.
# The kit has no 2:1 mux, so the AO22 with one of the inverters serves as one. Groups are
# shared out by unit roughly in proportion to its registers, and placed where its registers
# cluster.
set spare_group {
  inv INVx1_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  nand3 NAND3x1_ASAP7_75t_R 1
  nor3 NOR3x1_ASAP7_75t_R 1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  dff SDFHx1_ASAP7_75t_R 2
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
# Groups by unit: a name, the unit's register names and the number of groups
set spare_units {
  banks {^u_vbm\.g_bank\[} 12
  bitmap_front_end {^u_vbm\.(?!g_bank\[)} 2
  gather_extractor {^u_gather\.} 6
  fold_channels {^u_fold\.g_chan\[} 8
  fold_engine {^u_fold\.(?!g_chan\[)} 2
  program_queues {^g_progq\[} 4
  age_list {^u_age\.} 4
  allocator {^u_alloc\.} 3
  registers {^u_regs\.} 3
  ring_node {^u_ring\.} 2
  map_queue {^u_mapq\.} 2
  bist {^u_bist\.} 1
}
# Every register is within reach of a group, so that an ECO's wire to the nearest spare and
# back adds at most 10% of the core period, and at most 2% of the synthesized cells are
# spares: 74 groups of 15 spare cells stay within 2% of the wide derivative's 55,589 synthesized
# cells, the smallest netlist.
set spare_reach 24.0
set spare_max_groups 74
# Spares keep this far from a macro, beyond its keep-out, because the tree stage aligns the
# macros to the tracks and widens the pin-side keep-out after they are fixed in place.
set spare_macro_clearance 1.0

# Clock tree
# Tree wires are estimated as M5, the middle of the clock layers, because the platform's
# average clock wire is about three times as resistive.
set clock_wire_layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root_buffer BUFx16f_ASAP7_75t_L
set tree_max_skew 20
set tree_max_slew 45
set macro_clock_pins {clk rclk wclk}
# One on each bank, two on each of the eight register files
set macro_clock_pin_count [expr {$bank_count + 16}]

# Clock entry
# Each clock port drives a buffer in the top row under its pin, and that buffer drives the
# tree's root. The port net is then a few um long, so a top that times the block by its model
# sees the buffer's pin and not the 95 um run from the north edge to the root near the middle
# of the die. The run from the buffer to the root takes wide wire on M5 to M7. The kit allows
# only the widths of each layer's width table there (M5 0.12 um, M6 and M7 0.16 um), with
# 0.072 um to the next wire, and the router writes twice the least width as taper.
set clock_entry_ports {clk ring_clk}
set clock_entry_buffer BUFx16f_ASAP7_75t_L
set clock_entry_rule clock_entry
set clock_entry_width {M1:M4 *1 M5 0.12 M6:M7 0.16 M8:Pad *1}
set clock_entry_spacing {M1:M4 *2 M5:M7 0.072 M8:Pad *2}
set clock_entry_layers M5-M7

# Each macro clock pin has a clock gate of its own, which drives the 25 fF pin directly. It
# is sized up in the tree stage, since the smallest one would clock the macro late.
set macro_gate_cell ICGx4_ASAP7_75t_L

# The bank macros' gates hang one tree level above the leaf buffer nearest their pin, and move
# further up at global route where the routed estimate still has the pin late, so that the
# banks are clocked with the flops around them rather than 21 to 39 ps after. That moves slack
# from the banks' input pins to their reads, which carry the slow corner's estimate.
set early_macro_masters [list $bank_master]

# The age list's 212 pins face the gather and bank front end, so its pin side keeps the cells
# further off than the 2 um keep-out.
set pin_side_keepout {u_age.u_sram.u_macro 6.0}

# Repair after the tree, in ps
set setup_margin 10
set hold_margin 12

# Hold repair puts no buffer on the nets of map_ready's paths into the map queue's count and
# valid registers, to keep their setup for the late map_ready. The paths are named by their
# ends, not by a slack: at 1 GHz a slack bound also took in the queue macro's enables, which
# need their hold delay on their own branches. The paths into map_data keep over 150 ps of
# setup slack at global route, so hold repair may pad their own nets.
set hold_free_ports map_ready
set hold_free_ends {u_mapq.stored* u_mapq.map_valid*}
# The queue macro's enables share a net with those paths, so each gets a buffer of its own
# for hold repair to pad.
set hold_own_branches {u_mapq.u_sram.u_macro/ren_in u_mapq.u_sram.u_macro/wen_in}
set hold_branch_buffer BUFx2_ASAP7_75t_R

# Global route
# Capacity held back for pin access on the lower layers. Above M4 only the tree and long
# wires run, and over the banks M6 is the one horizontal layer left, so less is held there.
set lower_routing_layers M2-M4
set lower_routing_adjustment 0.25
set upper_routing_layers M5-M7
set upper_routing_adjustment 0.10

# Detailed route
set route_bottom_layer M2
set route_top_layer M7
set route_time_limit 3600

# ECO on the routed layout, in ps: a round runs where the extracted slack is under these
set eco_setup_margin 0
set eco_hold_margin 5
# Shift mode's hold repair keeps off the nets of functional setup paths under this slack.
set eco_shift_free_slack 100

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
