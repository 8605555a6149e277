source $::env(SCRIPTS_DIR)/util.tcl
set view $::env(HANDOFF_VIEW)
set folder $::env(HANDOFF_DIR)

# ABSTRACT
if {$view eq "abstract"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  write_abstract_lef -bloat_occupied_layers $folder/lafayette_cdr.lef
  exit
}

# DESIGN
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# Sign-off reads the functional constraints without the flow's scan_en exception.
set ::env(SCAN_ENABLE_FREE) 0
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

# MODE CONSTRAINTS
# write_sdc resolves the reference registers and variables of the port budgets, so the chip's
# STA reads the files without the project's procedures.
if {$view in {func shift}} {
  write_sdc -no_timestamp $folder/lafayette_cdr_$view.sdc
  exit
}

# TIMING MODEL
# Each corner is written in a session of its own, because OpenSTA mixes the clock latencies of
# corners loaded together.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "write_views: one corner must be loaded for the $view model, not '$corner'"
}
set library $folder/lafayette_cdr_$view.lib
write_timing_model -scene $corner -library_name lafayette_cdr_$view -cell_name lafayette_cdr $library

# The SRAM view is typical-only and stands in at every corner, so the library says that its
# figures are estimates.
set file [open $library r]
set text [read $file]
close $file
set note "estimate: SRAM paths use the typical-only fakeram_256x64 view at every corner"
if {![regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$note\";" text]} {
  error "write_views: $library has no comment attribute to mark"
}
set file [open $library w]
puts -nonewline $file $text
close $file
