proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# design and kit
set design pdec
set build [env_or BUILD build/pdec]
set netlist [env_or NETLIST $build/synth/pdec.v]
# the grade's period is read ahead of every mode's constraints
set grade_sdc [env_or GRADE_SDC constraints/grade_base.sdc]
set sdc_files [concat $grade_sdc [env_or SDC constraints/pdec_func.sdc]]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set vt_flavours {R L SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  set lib_vt [string map {R RVT L LVT SL SLVT} $vt]
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * ${lib_vt}_SS_nldm] $group]
  }
}
set macro_masters {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}
set site asap7sc7p5t
set threads 4
set place_threads 8

# floorplan
set target_utilization 0.46
set aspect_ratio 1.3

# outline frozen with the RTL, which later RTL changes keep
set frozen_core {203.688 156.600}
set core_margin 2.16
set resync_band 50.0
set app_band 9.0
set shift_band 40.0
set east_strip 15.0
set macro_halo 1.08
set macro_pin_halo 3.78
set macro_pin_density 0.4

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pass_pin_pitch 0.144
set pass_pin_start 2.0
set pin_corner_keepout 3.0
# The places of the released abstract are kept, so that a new layout drops
# into the top. Left empty, the placer chooses them within the groups.
set pin_places [env_or PIN_PLACES flow/pins.tsv]

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# grid
set supply_pin_layer M9
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 6.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set input_activity 0.2

# spare cells
# Every group holds the mix below in one row, with its inputs on a tie cell
# of its own. Groups in the east strip carry a second flop on the ring clock.
set spare_mix {
  tie TIELOx1_ASAP7_75t_R 1
  inv INVx1_ASAP7_75t_R 2
  inv_strong INVx4_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  buf_strong BUFx4_ASAP7_75t_R 1
  nand NAND2x1_ASAP7_75t_R 2
  nor NOR2x1_ASAP7_75t_R 2
  aoi AOI21x1_ASAP7_75t_R 1
  oai OAI21x1_ASAP7_75t_R 1
  mux AO22x1_ASAP7_75t_R 1
  xor XOR2x2_ASAP7_75t_R 1
  xnor XNOR2x2_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 1
}
set spare_ring_flop SDFHx1_ASAP7_75t_R
set spare_columns {25.0 40.0 70.0 95.0 120.0 145.0 197.0}
set spare_rows {12.0 42.0 80.0 118.0 148.0}
set spare_extra {
  schedule 100.0 108.0
  schedule 128.0 96.0
  sequencer 115.0 60.0
  sequencer 150.0 54.0
  status 97.0 104.0
  ring 197.0 27.0
  ring 197.0 61.0
  ring 197.0 99.0
  ring 197.0 133.0
}

# placement
set pass_first_stage {*north_stage*}
set pass_second_stage {*south_stage*}
set pass_stage_depth 8.1
set east_strip_cells {u_ring[./]* u_cdc[./]*}
set lane_cells g_lane
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set scan_chains 8
set chain_clock clk
set ring_chain_clock ring_clk
set async_inputs {rst_n ring_rst_n}
set scan_balance 4
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx* DFFLQx* ICGx*DC* SDFL*}
set setup_margin 30.0

# The grade's own settings stand over the flow's. They are read again at the
# end of the backend settings, over those too.
proc read_grade_settings {} {
  set file [env_or GRADE_FLOW ""]
  if {$file ne ""} {
    uplevel #0 [list source $file]
  }
}
read_grade_settings
