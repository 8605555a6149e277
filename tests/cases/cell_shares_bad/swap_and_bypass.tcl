set block [ord::get_db_block]

# SLVT SWAP
# Every RVT cell of the XOR, XNOR and majority families takes its SLVT twin, as a repair run
# without the project's VT limit could leave the design.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(XOR|XNOR|MAJ).*_ASAP7_75t_R$} $name]} continue
  set twin [[ord::get_db] findMaster [regsub {_R$} $name _SL]]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "cell_shares: $swapped cells swapped to SLVT"

# GATE BYPASS
# The loads of the four history running-sum gates move to the gates' own clock nets, so the
# sums are clocked in every cycle.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match {*u_history.u_sums_gate*} [$inst getName]]} continue
  set input [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm GCLK] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  incr bypassed
}
if {$bypassed != 4} {
  error "found $bypassed history running-sum gates, not 4"
}
