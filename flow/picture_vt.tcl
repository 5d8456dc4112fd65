# =============================================================================
# picture_vt.tcl  Picture of the routed block by threshold flavour
# =============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]

# Fill, decaps and taps would cover the picture; they are dropped from the
# loaded design, which is never written.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
    odb::dbInst_destroy $inst
  }
}

# -----------------------------------------------------------------------------
# Flavours as modules
# -----------------------------------------------------------------------------

# Module view colours modules from the viewer's palette in the order they are
# made, so the order here fixes the colours of the legend.
set palette {
  SLVT   #ff8c00
  LVT    #ffd700
  RVT    #00ff00
  SRAM   #9400d3
}
set modules [dict create]
set counts [dict create]
foreach {name color} $palette {
  dict set modules $name [odb::dbModule_create $block $name]
  dict set counts $name 0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set flavour SRAM
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} {
    set flavour [dict get {R RVT L LVT SL SLVT} $tag]
  } else {
    error "picture_vt: no flavour for [$master getName]"
  }
  [dict get $modules $flavour] addInst $inst
  dict incr counts $flavour
}
set cells [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
foreach name {RVT LVT SLVT} {
  puts [format "picture_vt: %-4s %6d cells, %4.1f%%" $name [dict get $counts $name] \
          [expr {100.0 * [dict get $counts $name] / $cells}]]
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

  set index 0
  foreach {name color} $palette {
    set text $name
    if {$name ne "SRAM"} {
      set text [format "%s %d (%.1f%%)" $name [dict get $counts $name] [expr {100.0 * [dict get $counts $name] / $cells}]]
    }
    caption [expr {1.0 + $index * 60.0}] -6.0 $text 12 $color "left center"
    incr index
  }

  save_image -area {-10 -12 277 192} -resolution 0.2 $::env(PICTURE_FILE)
} false
