read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(FLE_DEF)

set db [ord::get_db]
set block [ord::get_db_block]

# The slice's abstract holds no macros, so they are read from the slice's own DEF
# and placed again in every slice instance, through that instance's transform.
if {[info exists ::env(FLE_SLICE_DEF)] && $::env(FLE_SLICE_DEF) ne ""} {
  set stream [open $::env(FLE_SLICE_DEF)]
  set macros {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^DESIGN (\S+) ;} $line -> design]} {
      continue
    }
    if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} {
      continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line \
           -> name master x y orient]} {
      set cell [$db findMaster $master]
      if {$cell ne "NULL" && [$cell isBlock]} {
        lappend macros [list $name $cell $x $y $orient]
      }
    }
  }
  close $stream

  if {![info exists design] || ![info exists x1] || [llength $macros] == 0} {
    error "no outline or no macros in $::env(FLE_SLICE_DEF)"
  }
  set slice [$db findMaster $design]
  if {$slice eq "NULL"} {
    error "no abstract of $design was read"
  }

  # a slice DEF from another floorplan than the abstract would put the macros astray
  set scale [expr {double([$block getDbUnitsPerMicron]) / $units}]
  set width [expr {round(($x1 - $x0) * $scale)}]
  set height [expr {round(($y1 - $y0) * $scale)}]
  if {$width != [$slice getWidth] || $height != [$slice getHeight]} {
    error "$design is $width x $height in its DEF but [$slice getWidth] x [$slice getHeight] in its abstract"
  }

  set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice} {
      continue
    }
    foreach macro $macros {
      lassign $macro name cell x y orient
      set copy [odb::dbInst_create $block $cell "[$inst getName]/$name"]
      $copy setOrient [dict get $orients $orient]
      $copy setLocation [expr {round(($x - $x0) * $scale)}] [expr {round(($y - $y0) * $scale)}]
      set transform [$copy getTransform]
      $transform concat [$inst getTransform]
      $copy setTransform $transform
      $copy setPlacementStatus FIRM
    }
  }
}

# Logic cells in green, without fillers, decaps and taps, and the macros in yellow. The
# cells whose names match FLE_HIGHLIGHT, where it is set, get a group of their own.
set highlight [expr {[info exists ::env(FLE_HIGHLIGHT)] ? $::env(FLE_HIGHLIGHT) : ""}]
set groups {0 {} 1 {} 4 {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$highlight ne "" && [string match $highlight [$inst getName]]} {
    dict lappend groups 4 [$inst getName]
  } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    dict lappend groups 0 [$inst getName]
  } elseif {[$master isBlock] && !([info exists slice] && $master eq $slice)} {
    dict lappend groups 1 [$inst getName]
  }
}

file delete -force $::env(FLE_IMAGE)

# A cell is under a pixel here and the viewer leaves it out, so the cells are shown
# as a highlight group, which is drawn at any scale. The blocks' obstructions are left
# out because the slice's own cover the whole slice, macros included.
gui::show {
  dict for {group names} $groups {
    foreach name $names {
      gui::highlight_inst $name $group
    }
  }
  foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Instances/Physical/* \
                     Misc/Instances/Pins Misc/Instances/Names Misc/Instances/Blockages Misc/Scale\ bar} {
    gui::set_display_controls $control visible false
  }
  save_image -width $::env(FLE_WIDTH) $::env(FLE_IMAGE)
} false

# the viewer only warns when it can't write the picture
if {![file exists $::env(FLE_IMAGE)]} {
  error "no picture written to $::env(FLE_IMAGE)"
}
