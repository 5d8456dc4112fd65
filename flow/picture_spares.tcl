# =============================================================================
# picture_spares.tcl  Picture of the spare cells, free and used
# =============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set file [open $::env(PICTURE_REGIONS)]
set fences [dict get [read $file] fences]
close $file

# -----------------------------------------------------------------------------
# Spares as modules
# -----------------------------------------------------------------------------

# A spare gate is used once its output drives a net (ties and flops always
# drive one). The viewer fills modules
# from its own palette in the order they are made, so empty modules take
# the places before the colours wanted: crimson for used spares, cyan for
# free ones, dark olive for every other cell and brown for the SRAMs.
for {set index 0} {$index < 21} {incr index} {
  set module [odb::dbModule_create $block "palette_$index"]
  switch $index {
    5  { set used_module $module }
    6  { set free_module $module }
    19 { set other_module $module }
    20 { set macro_module $module }
  }
}

set used {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    if {[[$inst getMaster] isBlock]} {
      $macro_module addInst $inst
    } else {
      $other_module addInst $inst
    }
    continue
  }
  set driven 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![regexp {^(SDFH|TIELO)} [[$inst getMaster] getName]]} {
      set driven 1
    }
  }
  if {$driven} {
    $used_module addInst $inst
    lappend used $inst
  } else {
    $free_module addInst $inst
  }
}
puts "picture_spares: [llength $used] spares used"

dict for {name box} $fences {
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
}

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

proc caption {x y text {size 12} {color white} {anchor center}} {
  add_label -position [list [expr {$x + 0.2}] [expr {$y - 0.2}]] \
    -anchor $anchor -color black -size $size $text
  add_label -position [list $x $y] -anchor $anchor -color $color -size $size $text
}

gui::show {
  gui::set_display_controls {Layers/*}              visible false
  gui::set_display_controls {Misc/Instances/Names}  visible false
  gui::set_display_controls {Misc/Module view}      visible true
  gui::set_display_controls {Misc/Regions}          visible true
  gui::set_display_controls {Misc/Regions}          color   "#00000000"

  # The used spares are pointed at from the east
  if {[llength $used] > 0} {
    set box [[lindex $used 0] getBBox]
    set y [expr {[$box yMin] / double($dbu)}]
    caption 7.0 $y "\u2190 spares used by ECO 2 ([llength $used])" 14 white "left center"
  }

  caption 1.0 -6.0 "spares used" 11 "#dc143c" "left center"
  caption 40.0 -6.0 "spares free" 11 "#00ffff" "left center"
  caption 79.0 -6.0 "other cells" 11 "#556b2f" "left center"

  save_image -area {-10 -12 277 198} -resolution 0.2 $::env(PICTURE_FILE)

  # The used group and its neighbours in the input strip, closer
  if {[info exists ::env(PICTURE_ZOOM_FILE)] && [llength $used] > 0} {
    set box [[lindex $used 0] getBBox]
    set y [expr {[$box yMin] / double($dbu)}]
    save_image -area [list -1 [expr {$y - 5}] 13 [expr {$y + 5}]] -resolution 0.01 $::env(PICTURE_ZOOM_FILE)
  }
} false
