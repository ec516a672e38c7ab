# Closing passes of an ECO
# The ECO repairs on the parasitics of the database that it started from,
# and its routing then moves wires that nothing times again: in run clean7,
# hold buffers on the partition's cfg_pwr_floor inputs took their wires away
# from cfg_pwr_shift[3], which lost 5.5 fF of coupling and 9.5 ps of hold,
# and the node's psum_in_data[17] missed hold at sign-off the same way. Each
# pass therefore extracts the routed database and times it at every corner.
# Where setup, hold, slew or capacitance is violated, the pass repairs,
# legalizes the changed cells and routes their nets again, and the next pass
# extracts once more. A violation left after the last pass stops the stage.
# Extraction runs on a written copy of the database in a session of its own
# (eco_extract.tcl), since OpenRCX rewrites the wires that it extracts.
#
# The level's ECO defines three procs before it sources this file:
# eco_pass_start (fillers out, incremental global routing opened),
# eco_pass_repair DESIGN SETUP HOLD (each repair where its flag is 1) and
# eco_pass_route BEFORE STEM (legalize the cells that differ from BEFORE,
# route their nets, fill).
#
# scan_en and test_mode are free in the flow's SDC, so that repair sees the
# shift paths, but every sign-off mode holds them by case analysis and no
# mode times a path from them. Their paths are left out of the verdict, and
# of the passes' repairs by a false path: in a trial on run clean7's node,
# the first pass's setup repair took 245 endpoints, most of them scan enable
# pins at -45.6 ps in the flow's view, where the verdict without scan_en
# read +8.4 ps at the slow corner. The false path lives in this session only
# (the stage's SDC is the base run's, copied).
#
# A pass repairs only what its verdict found: setup where setup is
# violated, hold where hold is, and slew and capacitance where they are.
#
# The passes' repairs keep the extracted parasitics of the nets that they
# leave alone and estimate those that they change from placement. The
# global routes are no source here: the ECO's access retry routes nets
# again in their old guides, and in the same trial the first pass stopped
# with RSZ-0074 (no tree from the global routes of place5923's net, a route
# to 1 of 32 pins). Setting the estimator's source alone did not hold for a
# setup repair (run clean9's partition: RSZ-0074 on net _04075_, a route to 1
# of 5 pins), so each pass estimates every net from placement and then
# reads its SPEF back over them. Every net that a pass changes is routed
# again, globally first, by eco_pass_route.

set eco_close_passes 5
set ::eco_closing 1
set ::eco_close_untimed {scan_en test_mode}
set eco_close_dir [file dirname [file normalize [info script]]]
set_false_path -from [get_ports $::eco_close_untimed]

# Worst path of a corner, without the static test inputs
proc eco_close_worst {corner side} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 20000 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $paths {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port] && [get_full_name $start] in $::eco_close_untimed} continue
    return [list [get_property $path_end slack] $path_end]
  }
  if {[llength $paths] >= 20000} {
    utl::error FLW 973 "the worst $side path at $corner that starts elsewhere than $::eco_close_untimed lies beyond 20000 endpoints"
  }
  return [list 1e30 {}]
}

proc eco_close_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

for {set pass 1} {1} {incr pass} {
  # Extraction, on a written copy in a session of its own, since OpenRCX
  # rewrites the wires of the database that it extracts (eco_extract.tcl)
  set pass_odb $::env(RESULTS_DIR)/6_eco_pass$pass.odb
  set spef $::env(RESULTS_DIR)/6_eco_pass$pass.spef
  file delete -force $spef
  write_db $pass_odb
  set openroad openroad
  if {[info exists ::env(OPENROAD_EXE)]} {
    set openroad $::env(OPENROAD_EXE)
  }
  set ::env(ECO_EXTRACT_ODB) $pass_odb
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec $openroad -no_init -exit -threads $::env(NUM_CORES) $eco_close_dir/eco_extract.tcl \
    >& $::env(LOG_DIR)/6_eco_pass${pass}_extract.log
  if {![file exists $spef]} {
    utl::error FLW 976 "pass $pass: no SPEF from $pass_odb"
  }
  file delete $pass_odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  # Verdict
  set violated 0
  set setup_violated 0
  set hold_violated 0
  set worst {}
  foreach corner $::env(CORNERS) {
    lassign [eco_close_worst $corner max] setup setup_path
    lassign [eco_close_worst $corner min] hold hold_path
    utl::info FLW 970 [format "pass %d, flow mode (func, shift and mbist paths), %s: setup %.2f ps, hold %.2f ps" \
      $pass $corner $setup $hold]
    if {$setup < 0} {
      set violated 1
      set setup_violated 1
      lappend worst [list $setup $setup_path]
    }
    if {$hold < 0} {
      set violated 1
      set hold_violated 1
      lappend worst [list $hold $hold_path]
    }
  }
  set slews [sta::max_slew_violation_count]
  set capacitances [sta::max_capacitance_violation_count]
  utl::info FLW 971 "pass $pass: $slews slew and $capacitances capacitance violations"
  if {$slews > 0 || $capacitances > 0} {
    set violated 1
  }
  if {!$violated} {
    utl::info FLW 972 "pass $pass: no violation left"
    break
  }

  if {$pass == $eco_close_passes} {
    report_check_types -max_slew -max_capacitance -violators
    set names {}
    foreach entry [lsort -real -index 0 $worst] {
      lassign $entry slack path_end
      sta::report_path_end $path_end
      lappend names [format "%s to %s (%.2f ps)" [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]] $slack]
    }
    utl::error FLW 974 "violations left after $pass passes: [join $names {, }]; $slews slew and $capacitances capacitance violations"
  }

  # Repair and routing
  eco_pass_start
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set before [eco_close_cells]
  set design_violated [expr {$slews > 0 || $capacitances > 0}]
  utl::info FLW 975 "pass $pass repairs: design $design_violated, setup $setup_violated, hold $hold_violated"
  if {$setup_violated && [llength [info procs eco_pass_skew]]} {
    eco_pass_skew
  }
  eco_pass_repair $design_violated $setup_violated $hold_violated
  eco_pass_route $before 6_eco_pass$pass
}
