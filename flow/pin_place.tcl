# =============================================================================
# pin_place.tcl  Block pins by edge, in bit order
# =============================================================================

# Ports of the data streams are placed in bit order, so that bit i of a bus
# lands where its register and SRAM lane sit.
proc bit_order {names} {
  set keyed {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
      lappend keyed [list $bus $index $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

# Data bits in order, the stream's handshake in the middle
proc edge_order {names} {
  set data {}
  set control {}
  foreach name [bit_order $names] {
    if {[string match *_data\\\[* $name]} {
      lappend data $name
    } else {
      lappend control $name
    }
  }
  set half [expr {[llength $data] / 2}]
  return [concat [lrange $data 0 [expr {$half - 1}]] $control [lrange $data $half end]]
}

proc place_edge {names x span layers} {
  lassign $span y0 y1
  set count [llength $names]
  set pitch [expr {($y1 - $y0) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set y [expr {$y0 + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d at x %.2f from y %.2f to %.2f, pitch %.3f um on %s" \
    $count $x $y0 $y1 $pitch $layers]
}

set west {}
set east {}
set north {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[string match in_* $name]} {
    lappend west $name
  } elseif {[string match out_* $name]} {
    lappend east $name
  } else {
    lappend north $name
  }
}

lassign [dict get $layout die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $layout core] core_x0 core_y0 core_x1 core_y1

place_edge [edge_order $west] $die_x0 [dict get $layout west_pin_span] $::env(IO_PLACER_H)
place_edge [edge_order $east] $die_x1 [dict get $layout east_pin_span] $::env(IO_PLACER_H)

# -----------------------------------------------------------------------------
# North edge: clock in the middle, scan inputs west of it and outputs east
# -----------------------------------------------------------------------------

set left {}
set right {}
foreach name [bit_order $north] {
  if {[string match scan_in* $name]} {
    set left [linsert $left 0 $name]
  } elseif {[string match scan_out* $name]} {
    lappend right $name
  }
}
foreach name {scan_mode scan_en clk_scan rst_n} {
  if {$name in $north} {
    lappend left $name
  }
}
set right [linsert $right 0 div_sync]
set order [concat $left clk_core $right]
foreach name $north {
  if {$name ni $order} {
    error "pin_place: no place for port $name"
  }
}

# Pins sit between the M5 straps at a 1.08 um pitch, the first 0.84 um
# past a strap pair, so that none lands on a strap's track.
set pitch $::env(NORTH_PIN_PITCH)
set strap $::env(PDN_STRAP_PITCH)
set middle [expr {($die_x0 + $die_x1) / 2}]
set phase [expr {$core_x0 + $::env(PDN_M5_OFFSET) + 0.84}]
set base [expr {$phase + $strap * round(($middle - $phase) / $strap)}]
set index [expr {-[llength $left]}]
foreach name $order {
  set x [expr {$base + $index * $pitch}]
  place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x $die_y1] -force_to_die_boundary
  incr index
}
puts [format "pins: %d on the north edge from x %.2f to %.2f, clk_core at %.2f" \
  [llength $order] [expr {$base - [llength $left] * $pitch}] \
  [expr {$base + [llength $right] * $pitch}] $base]
