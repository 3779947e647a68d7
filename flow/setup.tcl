# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set top_module itp

# LVT comes first and gives the flops, ties and clock buffers, with RVT as
# the second choice. SLVT is left out, so its share starts at zero against the
# limit of 35%.
set vt_tags {L R}
set primary_vt [lindex $vt_tags 0]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x64 fakeram7_128x64}
set weight_master fakeram_256x64
set target_master fakeram7_128x64

# SYNTHESIS
set clock_period_ps 1176
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_driver BUFx2_ASAP7_75t_$primary_vt
set abc_load_ff 3.898
set tie_low "TIELOx1_ASAP7_75t_$primary_vt L"
set tie_high "TIEHIx1_ASAP7_75t_$primary_vt H"
set min_buffer "BUFx2_ASAP7_75t_$primary_vt A Y"

# CONSTRAINTS
# The mission-mode SDC leaves scan_en free when this is set.
set flow_scan_free 1

# FLOORPLAN
set site_name asap7sc7p5t
# The outline is frozen with the netlist of the RTL freeze, which filled the
# 3:2 core to 49.93%, because the parent reserves this footprint. The
# floorplan check holds each later netlist to 50% within a point.
set core_width 231.66
set core_height 154.44
set core_margin 1.08
set core_utilization 0.50
set core_aspect 1.5
set south_band 20.0
set macro_back_gap 3.0
set side_channel_share 0.22
set macro_halo 2.0
# Each macro's lowest pin lies 48 nm above its edge, and its neighbour's M4
# obstruction below left the router 15 spacing markers it never cleared.
# Stacked macros therefore stand ten M4 tracks apart.
set macro_stack_gap 0.48
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set tap_distance 25
set pin_order_file constraints/itp.pin_order
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4

# Macro pins must sit on M4 tracks (offset 0.012, pitch 0.048), so every macro
# origin is a multiple of 0.048 um in y. x follows the placement site.
set macro_grid_y 0.048
set macro_grid_x 0.054

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.352
set m7_pitch 21.6
set m8_width 1.6
set m8_spacing 1.2
set m8_pitch 21.6
set m9_width 1.6
set m9_spacing 1.2
set m9_pitch 21.6
set macro_m5_pitch 2.16
set macro_m5_offset 1.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set place_density 0.60
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}
set timing_report_paths 20
set scan_enable_leaf_size 24
set scan_enable_branch_size 10
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_$primary_vt
set scan_enable_branch_buffer BUFx8_ASAP7_75t_$primary_vt

# CLOCK TREE
set clock_wire_layer M5
set clock_name clk
set ring_clock_name ring_clk
set sram_clock_pin clk
# BUFx12 into the 25 fF macro clock pin made a target macro the latest sink
# in run r15. BUFx24 takes it 1.5 ps earlier at SS on the tree's estimate.
set clock_macro_buffer BUFx24_ASAP7_75t_$primary_vt
set clock_macro_offset 3.0
set clock_gate_cell ICGx5_ASAP7_75t_$primary_vt
set clock_group_buffer BUFx6f_ASAP7_75t_$primary_vt
set clock_group_size 20
set clock_group_span 20.0
# Every tree level uses the strongest buffer. BUFx12 below the first two
# levels had the latest flop 5 ps later at SS.
set clock_tree_buffer BUFx24_ASAP7_75t_$primary_vt
set clock_leaf_size 16
set clock_cut_gap 8.0
set clock_ndr_layers M4:M7
set cts_corners {SS FF}
# Extraction of the routed block of run r09 read setup 5 ps and hold 8 ps
# worse than global routing had (-5.8 against -1.1 ps, -3.5 against +4.2
# ps). Both repairs keep margins above that gap. Hold is mostly mended here,
# where a hold buffer costs milliseconds, and not at global route, where 244
# of them took 25 minutes.
set cts_setup_margin 10
set cts_hold_margin 15

# ROUTING
# A quarter of each layer's tracks is held back in global routing, as the
# platform does. M2 loses more, since cell pins crowd it.
set route_adjustment 0.25
set route_layer_adjustments {M2 0.4}
set route_corners {SS FF}
set route_setup_margin 10
set route_hold_margin 12
set route_end_iteration 20

# ECO AND FILL
# Both repairs keep 5 ps in hand, because the new wires and extraction move
# slack by a few ps. A hold endpoint that repair_timing leaves gets a delay
# cell (about 15 ps at FF) if its setup slack exceeds 100 ps. The router works
# on the touched nets' neighbourhood, 5 um round each, and stops after six
# passes. The merged block is then checked over the rerouted nets' area with
# 5 um round it, and each marker again in a box of 3 um round it (more than
# 20 markers are all counted). Markers name the nets that the next round
# routes again, so a third round is kept for them.
set eco_rounds 3
set eco_setup_margin 5
set eco_hold_margin 5
set eco_hold_delay_cell HB1xp67_ASAP7_75t_R
set eco_hold_delay_step 15.0
set eco_hold_delay_setup 100
set eco_window_margin 5.0
set eco_fixed_margin 2.0 ;# neighbours this close are held as fixed routes
set eco_route_end_iteration 6
set eco_check_margin 5.0
set eco_check_span 3.0
set eco_check_limit 20
set filler_cells {}
set decap_cells {}
foreach vt $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  foreach size {10 6 4 2 1} { lappend decap_cells DECAPx${size}_ASAP7_75t_$vt }
}

# OVERRIDES
# Test cases change settings from a file that FLOW_OVERRIDES names.
if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
  source $::env(FLOW_OVERRIDES)
}

# PROCEDURES
proc timed {label script} {
  set start [clock milliseconds]
  uplevel 1 $script
  utl::info FLW 50 [format "%s took %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc cell_lefs {} {
  global platform_dir vt_tags
  set files {}
  foreach vt $vt_tags {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

proc liberty_files {corner} {
  global lib_dir vt_tags macro_masters
  set files {}
  foreach vt $vt_tags {
    set vt_name ${vt}VT
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt_name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt_name}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt_name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt_name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

# With more than one corner, each corner gets its own Liberty, the macros'
# typical-only views included, and the SDC's derates apply to all of them.
proc load_libraries {{corners SS}} {
  global tech_lef platform_dir macro_masters
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [cell_lefs] { read_lef $lef }
  foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
  if {[llength $corners] == 1} {
    foreach lib [liberty_files $corners] { read_liberty $lib }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }
  }
}

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the grid analysis.
  # These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc report_file {name} {
  global flow_dir
  file mkdir $flow_dir/reports
  return $flow_dir/reports/$name
}

