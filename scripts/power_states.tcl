foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_db $::env(POWER_ODB)
set reports $::env(POWER_REPORTS)

# CONSTRAINTS
# The clocks are propagated through the built tree, as in the flow after clock tree synthesis.
set ::clock_tree_built 1
source $::env(POWER_SDC)

# PARASITICS
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
}
report_parasitic_annotation > $reports.parasitics.txt

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation -report_unannotated > $reports.annotation.txt

# POWER AT TT
report_power -digits 4 > $reports.power.txt
report_power -format json -digits 6 > $reports.design.json
set macros [get_cells -filter "ref_name == $::env(POWER_MACRO)" *]
report_power -instances $macros -format json -digits 6 > $reports.macros.json

# MULTIPLIERS
# The multipliers are the logic in the fan-in of the product registers, back to the operand
# registers.
set products [get_cells $::env(POWER_PRODUCTS)]
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set multiplier_cells 0
set multiplier_power 0.0
foreach cell [get_fanin -to [get_pins -of_objects $products -filter "lib_pin_name == D"] -flat -only_cells] {
  if {![dict exists $registers [get_full_name $cell]]} {
    incr multiplier_cells
    set multiplier_power [expr {$multiplier_power + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
}

# FIGURES
set figures [open $reports.figures.txt w]
puts $figures "clock_period [get_property [get_clocks $::env(POWER_CLOCK)] period]"
puts $figures "nets [llength [get_nets *]]"
puts $figures "product_registers [llength $products]"
puts $figures "multiplier_cells $multiplier_cells"
puts $figures "multiplier_power $multiplier_power"
close $figures

# UNITS
source [file join [file dirname [info script]] power_split.tcl]
