# ECO on the routed partition
# Setup, slew and capacitance are repaired on the extracted parasitics of the
# routed database, and only the nets of new and resized cells are routed
# again. Run by 'make eco-part' in a flow variant of its own, which starts
# from a copy of the base variant's 6_final.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Constraints against the built tree, on the routed parasitics
set ::clock_tree_built 1
source $::env(PART_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Cells as they are
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Passes
proc eco_pass_start {} {
  remove_fillers
  global_route -start_incremental
}

# Repair of a pass
proc eco_pass_repair {{design 1} {setup 1} {hold 1}} {
  if {$design} {
    repair_design
  }
  # Setup is repaired by sizing, threshold swaps and pin swaps only. A clone
  # or buffer is legalized among locked cells, wherever a site is free, and
  # its nets are then longer than repair assumed: in run part_sram_leaf a
  # clone on the FFT's rotator select took the partition from -3.4 ps before
  # the ECO to -27.4 ps after it.
  if {$setup} {
    # In a closing pass a pin swap leaves wires on the old pins for the router
    # to mend, and in run clean9's partition the routed verdict fell 14 to
    # 31 ps short of each pass's estimate. Threshold swaps keep every wire.
    set swaps {}
    if {[info exists ::eco_closing]} {
      set swaps -skip_pin_swap
    }
    repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_gate_cloning -skip_buffering -skip_buffer_removal {*}$swaps
  }
  if {$hold} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
}

# Legalization and routing of a pass
proc eco_pass_route {before stem} {
  set block [ord::get_db_block]

  # New and resized cells
  # A threshold swap keeps the cell's outline and pins, so the cell stays
  # where it is and its wires stand. Routing every net of such a cell again
  # moved clock leaves and neighbours in run clean9, whose partition lost 16 to
  # 31 ps between a pass's repair and its routed verdict.
  set changed {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
    } elseif {[dict get $before $name] ne $master} {
      set old [dict get $before $name]
      regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_base
      regsub {_ASAP7_75t_(R|L|SL)$} $master {} new_base
      if {$old_base eq $new_base} {
        incr swapped
      } else {
        lappend changed $inst
      }
    }
  }
  utl::info FLW 990 "[llength $changed] cells new or resized, $swapped threshold swaps kept in place"

  # Only those cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Their nets are routed again
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 991 "[dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Repair
remove_fillers
global_route -start_incremental

# Scan-out port buffers
# The chains are stitched after the flow has buffered the ports, so each
# chain's last flop drives its scan_out port directly. Each such port gets a
# buffer of its own beside it.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {} || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set index [regsub -all {[^0-9]} [$bterm getName] {}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_port_$index]
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 992 "[$bterm getName] buffered by [$buffer getName]"
}
global_connect

# Late clock at short endpoints
# The last setup miss sits on skew between two leaves of the tree: in run
# part_closure2 u_rotate_2.first_positive[31] was clocked 39 ps before the
# register that launches its path and missed by 2.6 ps, with 81 ps of hold
# at FF and 600 ps of setup on what it launches. Sizing on a routed database
# gains nothing there. A register short of 5 ps of setup gets a buffer in
# front of its clock pin, where its hold and the paths it launches both keep
# 50 ps. Hold at its scan input is repaired below with the rest.
proc eco_late_clocks {limit keep second} {
  set block [ord::get_db_block]
  set short {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -slack_max $limit -sort_by_slack] {
    lappend short [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  set late_clocks {}
  foreach end $short {
    lassign $end endpoint setup
    if {[get_property $endpoint lib_pin_name] ne "D"} continue
    set cell [get_cells -of_objects $endpoint]
    set clock_pin {}
    set output_pin {}
    foreach pin [get_pins -of_objects $cell] {
      switch [get_property $pin lib_pin_name] {
        CLK { set clock_pin $pin }
        QN { set output_pin $pin }
      }
    }
    if {$clock_pin eq {} || $output_pin eq {}} continue
    set register [get_full_name $cell]
    set figures [format "setup %.1f ps, hold %.1f ps, launched paths %.1f ps" $setup \
      [get_property $endpoint slack_min] [get_property $output_pin slack_max]]
    if {[get_property $endpoint slack_min] < $keep || [get_property $output_pin slack_max] < $keep} {
      utl::info FLW 994 "$register: $figures, clock left as it is"
      continue
    }
    # A second buffer where one is not enough (clean9: term_q_2[33] at -41.9 ps,
    # about 21 ps a buffer at SS and under 10 at FF). With 45 ps of hold before
    # it, the register keeps more than 30 ps after both.
    set count 1
    if {$second && $setup < -15 && [get_property $endpoint slack_min] >= 45 && [get_property $output_pin slack_max] >= 45} {
      set count 2
    }
    lappend late_clocks [list $register $clock_pin [sta::sta_to_db_inst $cell] $figures $count]
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach late $late_clocks {
    lassign $late register clock_pin inst figures count
    set box [$inst getBBox]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin \
        -buffer_name clkbuf_skew_$::skew_buffers -net_name clknet_skew_$::skew_buffers \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      utl::info FLW 995 "$register: $figures, clock delayed by clkbuf_skew_$::skew_buffers"
      incr ::skew_buffers
    }
  }
}

# A closing pass that finds a setup miss delays the clock of each missing
# register that keeps 30 ps of hold and of launched slack, before its repair:
# in run clean9 threshold swaps alone left term_q_2[33] at -0.15 ps.
proc eco_pass_skew {} {
  eco_late_clocks 0 30 0
}

set ::skew_buffers 0
eco_late_clocks 5 50 1

eco_pass_repair
eco_pass_route $before 6_eco
source [file join [file dirname [info script]] .. eco_close.tcl]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
