# ECO on the routed node
# Slew, capacitance, setup and hold are repaired on the extracted parasitics
# of the routed database, and only the nets of new and resized cells, and
# those that detailed routing left with a violation, are routed again. Run
# by 'make eco-node' in a flow variant of its own, which starts from a copy
# of the base variant's 6_final.
#
# The stage may take more than one session (eco_sessions.sh): a session whose
# detailed routing stops on a pin without access leaves the database from
# just before that routing and a note of the pin, and the next session goes
# on from there (Pins without an access point, below).

source $::env(SCRIPTS_DIR)/load.tcl
set resume_note $::env(RESULTS_DIR)/6_eco_resume.tcl
set ::eco_session 0
if {[file exists $resume_note]} {
  # Sets eco_session, eco_resume_stem, eco_resume_insts and eco_resume_nets
  source $resume_note
  file delete $resume_note
  load_design 6_eco_route.odb 6_final.sdc
  utl::info FLW 922 "session $::eco_session goes on with the routing of $::eco_resume_stem from 6_eco_route.odb"
} else {
  load_design 6_final.odb 6_final.sdc
}
source [file join [file dirname [info script]] legalize.tcl]
set block [ord::get_db_block]

# Constraints against the built tree, on the routed parasitics
set ::clock_tree_built 1
source $::env(NODE_SDC)
if {$::eco_session == 0} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

if {$::eco_session == 0} {
  puts "Before the ECO"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

# Nets that detailed routing left with a violation
proc violating_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [regexp -all -inline {net:\S+} $line] {
      set name [string map {\\ {}} [string range $source 4 end]]
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
  close $stream
  return $nets
}
set base_report [file join [file dirname $::env(REPORTS_DIR)] base 5_route_drc.rpt]
set marked [violating_nets $base_report]
utl::info FLW 993 "[dict size $marked] nets with violations after detailed routing"

# Cells as they are
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Passes
# Each pass opens incremental global routing with M8 as the top layer, as
# grt_pre.tcl set it for the first, and routes on M7 again afterwards.
proc eco_pass_start {} {
  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
  global_route -start_incremental -congestion_iterations 5 -allow_congestion
}

# Repair buffers that land over a partition are moved off it at once, and
# repair runs again on what the move left: in run node_closure2 a BUFx2
# meant for a point over u_part3 stood 120 um of wire from u_part1's
# tap_wr_antenna[1] after legalization, which then read 292 ps of slew
# against 150 ps.
#
# A net that this repair creates has no parasitics until it is routed again
# (EST-0027: wire load models), so each new buffer is sized for its pins
# alone, and it takes over most of a wire that a BUFx16f drove within the
# limit before. In run node_closure4 a BUFx2 so inserted on
# tap_wr_antenna[1] read 205 ps at sign-off, and in run clean1, with BUFx6f
# as the least, a BUFx6f on tap_wr_data[23] read 155 ps (against 150 ps),
# where the net had been within the limit before the ECO. The repair
# therefore takes only buffers of BUFx12 and up; hold repair below may use
# them all again.
#
# A closing pass runs each repair only for its own kind of violation
# (eco_close.tcl). In a trial on run clean7's node, the first pass ran all
# of them on a hold miss alone, and its setup repair stopped with RSZ-0074
# (no tree from the global routes of place5923's net), since the access
# retry had routed nets again in their old guides, without a global route.
proc eco_pass_repair {{design 1} {setup 1} {hold 1}} {
  if {$design} {
    set weak_buffers [get_lib_cells {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_* BUFx6f_* BUFx8_* BUFx10_*}]
    set_dont_use $weak_buffers
    repair_design -slew_margin 10 -cap_margin 10
    node_off_partitions
    repair_design -slew_margin 10 -cap_margin 10
    node_off_partitions
    unset_dont_use $weak_buffers
    set_dont_use $::env(DONT_USE_CELLS)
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
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning -skip_buffering -skip_buffer_removal {*}$swaps
  }
  if {$hold} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
}

# Legalization and routing of a pass
proc eco_pass_route {before stem {extra_nets {}}} {
  set block [ord::get_db_block]
  if {$::eco_session > 0} {
    append stem _s$::eco_session
  }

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

  # Only those cells move in legalization, after leaving the partitions
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  node_off_partitions
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Their nets and the extra ones are routed again
  set nets $extra_nets
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  destroy_wires $nets
  utl::info FLW 991 "[dict size $nets] nets routed again"
  global_route -end_incremental -congestion_iterations 5 -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -verbose
  eco_pass_detail $stem [dict keys $nets]
}

# The nets near a cell
# Every net on a standard cell within 3 um of the cell. Macros and partitions
# would bring hundreds of nets, and clock nets stay unless the cell is on one,
# since the port clocks were balanced on their routed parasitics.
proc nets_near {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 923 "no cell $inst_name in the database"
  }
  set reach [expr {3 * [$block getDbUnitsPerMicron]}]
  set own_clocks {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set own_clocks [$net getName] 1
    }
  }
  set box [$inst getBBox]
  set crowded {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
        [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getSigType] eq "CLOCK" && ![dict exists $own_clocks [$net getName]]} continue
      dict set crowded [$net getName] $net
    }
  }
  return $crowded
}

# Detailed routing of a pass, and what follows it
# STEM names the reports, NETS are the names of the nets that the pass
# routes again (their wires are already destroyed) and INSTS the cells whose
# pins earlier sessions found without access.
#
# Pins without an access point
# detailed_route can stop with DRT-1231 on a pin that the ECO did not touch,
# where new cells now crowd its access (u_store.buffer_addr[7]/SI in run
# node_closure4, u_store.g_store[0].u_sram.read_compare/SE in run clean11).
# The wires of every net near that cell are then destroyed too, and routing
# starts again in the nets' old guides. No global route runs for them: it
# would rebuild its grid with M7 closed over the partitions and routes
# nothing whose wire was only destroyed.
#
# The router keeps its own copy of the design from one detailed_route to the
# next in a session, and a stopped run leaves that copy part routed. In run
# clean11 the retry in the same session began with the stopped run's 848
# markers and ended with the same 848, whatever nets it destroyed, and so did
# every later detailed_route of that session (the four reports were byte for
# byte the same). In trial eco_session on clean11's database the ECO's
# first routing stopped on the same pin in a new session too; a second
# detailed_route there read no design and began from the stopped run's 848
# markers, while a new session that destroyed the 300 wires near the cell
# routed to no marker in six iterations. The retry therefore runs in a
# session of its own: before each
# detailed routing the database is written as 6_eco_route.odb, and where the
# routing stops on a pin without access, the session writes the note
# 6_eco_resume.tcl and ends with status 3. eco_sessions.sh then starts the
# next session, which reads that database, destroys the nets near every cell
# in the note, and routes again.
proc eco_pass_detail {stem nets {insts {}}} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if {[llength $insts] > 0} {
    set crowded {}
    foreach inst_name $insts {
      set crowded [dict merge $crowded [nets_near $inst_name]]
    }
    utl::info FLW 996 "[join $insts {, }]: pins without access in earlier sessions, [dict size $crowded] nets near them routed again"
    destroy_wires $crowded
  }
  set eco_report $::env(REPORTS_DIR)/${stem}_drc.rpt
  eco_detailed_route $stem $eco_report $nets $insts

  # A second pass for nets that still have a violation
  set marked [violating_nets $eco_report]
  if {[dict size $marked] > 0} {
    utl::info FLW 994 "[dict size $marked] nets with violations after the ECO's routing, routed again"
    destroy_wires $marked
    set again_report $::env(REPORTS_DIR)/${stem}_drc_again.rpt
    eco_detailed_route $stem $again_report [concat $nets [dict keys $marked]] $insts
    set stream [open $again_report]
    set markers [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    if {$markers > 0} {
      # The router's own check also marks false violations at its tile edges,
      # so the stage goes on and sign-off's routing check judges what is left.
      set left [violating_nets $again_report]
      utl::warn FLW 998 "$markers router markers left after the second pass, on nets [join [lrange [dict keys $left] 0 9] { }]"
    }
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# One detailed route, after the database is written as 6_eco_route.odb;
# on DRT-1231 the session writes its note and ends with status 3
proc eco_detailed_route {stem report nets insts} {
  orfs_write_db $::env(RESULTS_DIR)/6_eco_route.odb
  if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
    return
  }
  # The pin's name is in the log, not in the error's message
  set inst_name {}
  set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {[string match *DRT-1231* $message] && [file exists $log_file]} {
    set stream [open $log_file]
    foreach line [split [read $stream] "\n"] {
      regexp {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} $line -> inst_name
    }
    close $stream
  }
  if {$inst_name eq {}} {
    error $message
  }
  if {[lsearch -exact $insts $inst_name] >= 0} {
    utl::error FLW 997 "$inst_name still has a pin without access after the nets near it were routed again"
  }
  if {$::eco_session >= 4} {
    utl::error FLW 924 "detailed routing still finds pins without access in session $::eco_session"
  }
  lappend insts $inst_name
  set note [open $::env(RESULTS_DIR)/6_eco_resume.tcl w]
  puts $note [list set ::eco_session [expr {$::eco_session + 1}]]
  puts $note [list set ::eco_resume_stem $stem]
  puts $note [list set ::eco_resume_nets $nets]
  puts $note [list set ::eco_resume_insts $insts]
  close $note
  utl::warn FLW 925 "$inst_name has a pin without access; session [expr {$::eco_session + 1}] routes $stem again from 6_eco_route.odb"
  exit 3
}

# Repair
# Global routing gets the layers and adjustments of the base run, with M8 as
# its top layer at no capacity, and detailed routing M7 back (grt_pre.tcl).
remove_fillers
source [file join [file dirname [info script]] grt_pre.tcl]
if {$::eco_session == 0} {
  global_route -start_incremental -congestion_iterations 5 -allow_congestion

  # Registers on a trunk
  # The tree's clock-net repair can leave a register on a net that also drives
  # leaf buffers: in run clean9 sample_data_late[27] sat on such a net, 130 um
  # long, with 97.6 ps of clock slew at TT against sign-off's 60 ps. Each such
  # register gets a buffer of its own beside it, which routes again with the
  # trunk.
  set trunk_count 0
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaves 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        incr leaves
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {$leaves == 0} continue
    foreach iterm $registers {
      set inst [$iterm getInst]
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_trunk_$trunk_count]
      set own_net [odb::dbNet_create $block clknet_trunk_$trunk_count]
      $own_net setSigType CLOCK
      $iterm disconnect
      $iterm connect $own_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $own_net
      set box [$inst getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      utl::info FLW 964 "[$inst getName]: on [$net getName] with $leaves leaf buffers, clocked through clkbuf_trunk_$trunk_count"
      incr trunk_count
    }
  }
  global_connect

  # Port registers near their mean arrival, on the extracted parasitics
  source [file join [file dirname [info script]] port_clocks.tcl]

  eco_pass_repair

  # New and resized cells, the marked nets and the clock nets of moved port
  # registers are routed again
  eco_pass_route $before 6_eco [dict merge $marked $::port_clock_nets]
} else {
  # A later session routes what the one before it left, and then starts the
  # closing passes again from the first
  eco_pass_detail $::eco_resume_stem $::eco_resume_nets $::eco_resume_insts
}

# The closing passes
source [file join [file dirname [info script]] .. eco_close.tcl]

# Slack after the ECO is read from the final report's extraction.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file delete $::env(RESULTS_DIR)/6_eco_route.odb
