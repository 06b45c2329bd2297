set block [ord::get_db_block]
set db [ord::get_db]

# registers of the core clock, so the TCK domain stays as it is
set core_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] eq "clk"} {
      lappend core_clocks $clock
    }
  }
}
if {[llength $core_clocks] == 0} {
  error "no clock has the port clk as its source"
}

set scan_en [[$block findBTerm scan_en] getNet]

# each plain flop becomes the scan flop of the same size and threshold
set flops {}
set kept 0
foreach cell [all_registers -clock $core_clocks -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  # the reset synchronizers are bypassed in test and stay plain
  if {![regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]] || [string match *u_reset_sync.* [$inst getName]]} {
    incr kept
    continue
  }
  lappend flops $inst
}

# the scan cell has more pins, so it takes the plain cell's place and name
foreach inst $flops {
  regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size vt
  set twin [$db findMaster SDFHx$size$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan rename $name
}
puts "scan swap: [llength $flops] flops swapped, $kept registers kept"
