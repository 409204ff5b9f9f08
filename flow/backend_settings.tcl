source flow/common.tcl

# corners and modes
# Every stage after the tree times both modes at the slow and the fast
# corner, so shift mode gets its hold repair too. The macros have typical
# views only, which every corner shares.
set corners {slow fast}
set modes [dict create func $sdc_files shift [concat $grade_sdc constraints/pdec_shift.sdc]]
set corner_tags {slow SS fast FF typical TT}
proc corner_libs {corner} {
  set tag [dict get $::corner_tags $corner]
  return [lmap lib $::slow_libs {string map [list _SS_ _${tag}_] $lib}]
}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_slew 55.0
set clock_max_skew 30.0
set clock_cluster_size 16
set clock_cluster_diameter 20.0
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_gate ICGx5_ASAP7_75t_L
set macro_clock_offset 2.0
set macro_clock_branch_buffer BUFx12f_ASAP7_75t_L
set macro_clock_feed_depth 2
set macro_clock_column_width 20.0

# limits that scripts/check_clock.py holds the tree to
set clock_limit_skew 60.0
set clock_limit_port_spread 40.0
set clock_limit_insertion 350.0
set clock_limit_slew 60.0

# repair after the tree
set post_cts_setup_margin 60.0
set hold_margin 5.0
# Hold repair may take the kit's delay cells, which the dont-use list bars
# for every other repair. With buffers alone it needed 2,326 cells.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {margin args} {
  set cells [get_lib_cells $::hold_delay_cells]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $cells
}

# routing
# Global routes cost the scheduler's read-address paths 10 to 15 ps against
# the placement estimate, so repair on them works to the release's setup target.
set route_setup_margin 70.0
set route_threads 8
set route_end_iteration 64

# eco
set eco_setup_margin 5.0
set eco_hold_margin 5.0

# fill
set decap_cells {}
set fill_cells {}
foreach vt $vt_flavours {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

proc open_corners {name corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::build/$name.odb
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The port budgets follow the tree, so the constraints are read with
# clock_tree_built set.
proc open_scenes {name} {
  foreach corner $::corners {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
  }
  read_db $::build/$name.odb
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  dict for {mode files} $::modes {
    set_mode $mode
  }
  dict for {mode files} $::modes {
    foreach corner $::corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
    }
  }
  set ::clock_tree_built 1
  dict for {mode files} $::modes {
    foreach file $files {
      read_sdc -mode $mode $file
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex [dict keys $::modes] 0]
}

read_grade_settings
