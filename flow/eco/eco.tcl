# libraries of both corners
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# constraints of the layout, timed through the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# wire capacitance of the kit update
source $::env(ECO_LAYER_RC)
set_dont_use $::env(DONT_USE_CELLS)

# banned instances: SLVT flops and latches take the LVT cell of the same footprint; an xp33 cell
# has no twin of its size, so one found in the start database stops the ECO
set swapped 0
set unsized {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *xp33*_ASAP7_* $master]} {
    lappend unsized "[$inst getName] ($master)"
  } elseif {[regexp {^((DFF|SDF|DHL|DLL|ICG)[A-Za-z0-9]*_ASAP7_75t)_SL$} $master -> stem]} {
    set twin [[ord::get_db] findMaster ${stem}_L]
    if {$twin eq "NULL"} {
      error "eco: no LVT twin of $master"
    }
    $inst swapMaster $twin
    incr swapped
  }
}
puts "eco: banned instances in the start database: [expr {$swapped + [llength $unsized]}], $swapped swapped"
if {[llength $unsized]} {
  error "eco: xp33 instances need resizing: [join $unsized {, }]"
}

# spare cells stay as they are
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts "eco: spare cells held: $spares"

# the repair needs the room that the fillers hold; the flow lays them again after routing
remove_fillers
set start_cells [llength [$block getInsts]]
extract_parasitics -for_timing -ext_model_file $::env(ECO_RCX_RULES)
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

source $::env(ECO_REPAIR_TCL)

extract_parasitics -for_timing -ext_model_file $::env(ECO_RCX_RULES)
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco: cells before repair $start_cells, after [llength [$block getInsts]]"
write_db $::env(ECO_ODB)
