set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every plain flop becomes its scan twin of the same drive and Vt, under the
# same name. SI takes the flop's own D until the chains are stitched after
# global placement, so the netlist keeps its function whatever scan_en does.
set swapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_.*)$} [$master getName] -> edge drive vt]} continue
  set twin [$db findMaster SDF${edge}${drive}_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 920 "no scan twin for [$inst getName] ([$master getName])"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets D]
  odb::dbInst_destroy $inst
  dict incr swapped [$twin getName]
}

# scan enable tree in groups of flops by name, so that no net of ten thousand
# pins reaches the placer and repair_design, which stall on it. The buffers
# and their nets are dont_touch through global placement, which would remove
# them, and follow their loads there.
set leaf_fanout 20
set buffer [$db findMaster BUFx4_ASAP7_75t_L]
set level 0
set tree {}
while {[llength [set loads [$scan_enable getITerms]]] > $leaf_fanout} {
  incr level
  set loads [lmap iterm $loads { list [[$iterm getInst] getName] $iterm }]
  set loads [lmap item [lsort -dictionary -index 0 $loads] { lindex $item 1 }]
  for {set first 0} {$first < [llength $loads]} {incr first $leaf_fanout} {
    set name scan_enable_${level}_[expr {$first / $leaf_fanout}]
    set tree_buffer [odb::dbInst_create $block $buffer $name]
    set tree_net [odb::dbNet_create $block ${name}_net]
    [$tree_buffer findITerm A] connect $scan_enable
    [$tree_buffer findITerm Y] connect $tree_net
    foreach iterm [lrange $loads $first [expr {$first + $leaf_fanout - 1}]] {
      $iterm disconnect
      $iterm connect $tree_net
    }
    lappend tree $tree_buffer $tree_net
  }
  puts "Scan: scan enable level $level, [expr {$first / $leaf_fanout}] buffers for [llength $loads] loads"
}
foreach object [concat $scan_enable $tree] { $object setDoNotTouch 1 }

dict for {master count} $swapped {
  puts "Scan: $count x $master"
}

# what is left would break the chains
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    utl::error FLW 921 "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
