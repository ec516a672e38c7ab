# Placed-design gate: CHECK_ODB=placed.odb CHECK_SDC=flow.sdc openroad -no_init -exit scripts/check_placed.tcl
# Optional: CHECK_LIBS (views of hardened blocks), CHECK_TIMING (a report to write)

# Each kind of fault is printed five times at most
set failures 0
proc fail {message {kind {}}} {
  incr ::failures
  if {$kind ne {} && [incr ::printed($kind)] > 5} return
  puts "FAIL $message"
}

# Slow-corner views
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_folder/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach lib [glob $lib_folder/{fakeram_256x128,fakeram_256x64,fakeram7_256x32}.lib] {
  read_liberty $lib
}
if {[info exists ::env(CHECK_LIBS)]} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Constraints that match nothing
# OpenSTA only warns about a name that it can't find, so the warnings of
# read_sdc are caught and counted.
sta::redirect_string_begin
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "constraint: $message"
}
set sdc_report [sta::redirect_string_end]
foreach line [split $sdc_report "\n"] {
  if {[regexp {not found|matches nothing|Warning} $line]} {
    fail "constraint: $line" constraint
  }
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints and other setup faults
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
# check_setup counts an endpoint as unconstrained when it has no clocked check,
# even where a set_max_delay bounds it (the first stage of a synchronizer on an
# asynchronous input), so such an endpoint passes when that bound is timed.
proc bounded_by_max_delay {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    return 0
  }
  sta::redirect_string_begin
  report_checks -to $pins -path_delay max
  set paths [sta::redirect_string_end]
  regexp {\smax_delay\s} $paths
}
foreach line [split [string trim $setup_report] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} continue
  if {[bounded_by_max_delay $line]} continue
  fail "timing setup: $line" setup
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no $type net" supply
    }
  }
}
# Cells are not legalized yet and their rails lie off the row rails, so the
# grid itself is judged with the fixed instances alone (SRAMs and taps).
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      fail "grid of [$net getName]: $message"
    }
  }
}

# Timing at placement, for the run records
if {[info exists ::env(CHECK_TIMING)]} {
  sta::redirect_file_begin $::env(CHECK_TIMING)
  report_wns
  report_tns
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay max -fields {fanout cap} -digits 1
  sta::redirect_file_end
}

if {$failures} {
  puts "CHECK FAILED: $failures faults in $::env(CHECK_ODB)"
  exit 1
}
puts "CHECK PASSED: [llength $macros] macros, constraints and supplies of $::env(CHECK_ODB)"
