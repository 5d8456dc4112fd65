# =============================================================================
# picture_routed.tcl  Picture of the routed block by unit
# =============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

source flow/units.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set file [open $::env(PICTURE_REGIONS)]
set fences [dict get [read $file] fences]
close $file

# -----------------------------------------------------------------------------
# Units as modules
# -----------------------------------------------------------------------------

# Module view fills the cells of each module from the viewer's own palette,
# in the order the modules are made after the top one. The colours listed
# here are that palette's, for the legend, so order and colour go together.
set palette {
  engine0          #ff8c00
  distributor      #ffd700
  engine1          #00ff00
  engine2          #9400d3
  engine4          #00fa9a
  engine5          #dc143c
  in_port          #00ffff
  engine3          #00bfff
  clocks           #0000ff
  half_divider     #adff2f
  engine6          #da70d6
  gather           #ff00ff
  line_buffer      #1e90ff
  out_port         #fa8072
  packer           #b0e0e6
  out_buffer       #ff1493
  quarter_divider  #7b68ee
  sram             #fffacd
  resets           #ffb6c1
  free             #556b2f
  fill             #8b4513
}

# Engines past the seventh come after the palette's listed units, so that a
# block of seven engines keeps its colours.
set members [unit_members]
set engines [lsort -dictionary [lsearch -all -inline -regexp [dict keys $members] {^engine[0-9]+$}]]
set extra_colors {engine7 #483d8b}
foreach name $engines {
  if {![dict exists $palette $name]} {
    if {![dict exists $extra_colors $name]} {
      error "picture_routed: no colour for $name"
    }
    dict set palette $name [dict get $extra_colors $name]
  }
}

set modules [dict create]
foreach {name color} $palette {
  if {[regexp {^engine[0-9]+$} $name] && $name ni $engines} {
    continue
  }
  dict set modules $name [odb::dbModule_create $block $name]
}

# Logic by unit
dict for {unit insts} $members {
  foreach inst $insts {
    if {$unit ne "free" || [[$inst getMaster] getType] ne "CORE_SPACER"} {
      [dict get $modules $unit] addInst $inst
    }
  }
}

# Macros, then fill and taps by the fence they stand in
proc fence_at {x y} {
  dict for {name box} $::fences {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return fill
}

foreach inst [$block getInsts] {
  if {![[$inst getModule] isTop]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    [dict get $modules sram] addInst $inst
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  [dict get $modules [fence_at $x $y]] addInst $inst
}

# -----------------------------------------------------------------------------
# Fences
# -----------------------------------------------------------------------------

dict for {name box} $fences {
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
}

# -----------------------------------------------------------------------------
# Supply straps
# -----------------------------------------------------------------------------

# The straps are drawn as a highlight, the only layer that comes above the
# cell colours. The rails and the via stacks below M5 are removed from the
# loaded design first (it is never written), so that the highlight shows the
# M5 to M7 grid alone.
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[$layer getName] ni {M5 M6 M7}} {
        odb::dbSBox_destroy $sbox
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# Text over a black copy one pixel off, to stay legible on light fills
proc caption {x y text {size 12} {color white} {anchor center}} {
  add_label -position [list [expr {$x + 0.2}] [expr {$y - 0.2}]] \
    -anchor $anchor -color black -size $size $text
  add_label -position [list $x $y] -anchor $anchor -color $color -size $size $text
}

proc box_center {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Highlights, labels and module colours exist only in the viewer, so the
# picture is drawn inside it.
gui::show {
  gui::set_display_controls {Layers/*}              visible false
  gui::set_display_controls {Misc/Instances/Names}  visible false
  gui::set_display_controls {Misc/Module view}      visible true
  gui::set_display_controls {Misc/Regions}          visible true
  gui::set_display_controls {Misc/Regions}          color   "#00000000"

  gui::highlight_net VDD 1
  gui::highlight_net VSS 1

  # Fences
  foreach name $engines {
    caption {*}[box_center [dict get $fences $name]] $name 14
  }
  caption {*}[box_center [dict get $fences gather]] gather 12
  caption {*}[box_center [dict get $fences out_port]] out_port 11

  # SRAMs
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [box_center [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    regexp {u_(\w+)_buffer\\?/u_(set\d)_(bank\d)} [$inst getName] -> buffer set bank
    caption $x [expr {$y + 2.5}] [string map {line "line buffer" out "output buffer"} $buffer] 10
    caption $x [expr {$y - 2.5}] "$set $bank" 10
  }

  # Ports
  set die [$block getDieArea]
  set port_y [expr {round(10.0 * [$die yMax] / double($dbu) / 2) / 10.0}]
  set out_x [expr {round(10.0 * ([$die xMax] / double($dbu) + 1.0)) / 10.0}]
  caption -1.0 $port_y "in \u2192" 12 white "right center"
  caption $out_x $port_y "\u2192 out" 12 white "left center"

  # Legend, in data-flow order
  set legend [concat {in_port line_buffer sram distributor} $engines \
    {gather packer out_buffer out_port clocks half_divider quarter_divider resets free fill straps}]
  set names {
    sram    "SRAM macros"
    free    "no unit"
    fill    "fill outside fences"
    straps  "M5 to M7 straps"
  }
  set colors [dict merge $palette {straps #ffff00}]
  set index 0
  foreach entry $legend {
    set x [expr {1.0 + ($index % 8) * 33.0}]
    set y [expr {-6.0 - ($index / 8) * 6.0}]
    set text [expr {[dict exists $names $entry] ? [dict get $names $entry] : $entry}]
    caption $x $y $text 11 [dict get $colors $entry] "left center"
    incr index
  }

  save_image -area {-10 -22 277 192} -resolution 0.2 $::env(PICTURE_FILE)
} false
