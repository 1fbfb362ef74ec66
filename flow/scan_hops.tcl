# shared by scan_restitch.tcl and route_hold.tcl: the clock group buffer
# above a register, and the scan flop that launches into a scan input

# the clock group buffer above a register: up through leaf buffers and clock
# gate clones, by the clock input of each
proc clock_group_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 8 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver [$it getInst]; break }
    }
    if {$driver eq ""} { return "" }
    if {[regexp {^clock_group_[0-9]+$} [$driver getName]]} { return [$driver getName] }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm CLK] }
  }
  return ""
}

# the scan flop that launches into a scan input: back through the hold
# buffers of the tree step, which have one input each
proc scan_source_of {si} {
  set iterm $si
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver [$it getInst]; break }
    }
    if {$driver eq ""} { return "" }
    if {[string match SDF* [[$driver getMaster] getName]]} { return $driver }
    set inputs {}
    foreach it [$driver getITerms] {
      if {[$it isInputSignal] && [$it getNet] ne "NULL"} { lappend inputs $it }
    }
    if {[llength $inputs] != 1} { return "" }
    set iterm [lindex $inputs 0]
  }
  return ""
}
