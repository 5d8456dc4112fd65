# =============================================================================
# floorplan.tcl  Outline, rows, tracks and regions
# =============================================================================

source flow/setup.tcl
source flow/units.tcl

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_libraries
foreach netlist $::env(SYNTH_NETLIST_FILES) {
  read_verilog $netlist
}
link_design $::env(DESIGN_NAME)
read_timing

set db    [ord::get_db]
set block [ord::get_db_block]
set site  [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set site_w [microns [$site getWidth]]
set row_h  [microns [$site getHeight]]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set std_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    lappend macros $inst
  } else {
    set std_area [expr {$std_area + $size}]
  }
}

# Core height over width is CORE_ASPECT_RATIO; rows come in pairs to match
# the M2 rail pitch.
set core_area [expr {($std_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_h [snap [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}] [expr {2 * $row_h}]]
set core_w [snap [expr {$core_area / $core_h}] $site_w]
set margin [snap $::env(CORE_MARGIN) $row_h]
set die_w  [expr {$core_w + 2 * $margin}]
set die_h  [expr {$core_h + 2 * $margin}]

puts [format "outline: standard cells %.1f um2, macros %.1f um2, %d macros" \
  $std_area $macro_area [llength $macros]]
puts [format "outline: core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um, aspect %.3f, utilization %.2f%%" \
  $core_w $core_h [expr {$core_w * $core_h}] $die_w $die_h [expr {$die_w / $die_h}] \
  [expr {100.0 * ($std_area + $macro_area) / ($core_w * $core_h)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]] \
  -site $::env(PLACE_SITE)

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Contents of each unit, at the area they take after the scan swap
# -----------------------------------------------------------------------------

set members [unit_members]
set area [dict create]
dict for {unit insts} $members {
  dict set area $unit [cell_area $insts $::env(SCAN_SWAP_MAP)]
}
foreach unit [lsort [dict keys $area]] {
  puts [format "unit %-16s %6d cells %9.1f um2" $unit \
    [llength [dict get $members $unit]] [dict get $area $unit]]
}

proc unit_area {unit} {
  if {[dict exists $::area $unit]} {
    return [dict get $::area $unit]
  }
  return 0.0
}

set engines [lsort -dictionary [lsearch -all -inline -regexp [dict keys $area] {^engine[0-9]+$}]]
set engine_count [llength $engines]
if {$engine_count < 4 || $engine_count > 8} {
  error "floorplan: found $engine_count engines, expected 4 to 8"
}

# Two engines go east and the rest to the middle. The east boxes are the
# shorter ones, so the two smallest engines go there.
set by_size [lsort -real -index 1 [lmap name $engines {list $name [unit_area $name]}]]
set east_engines [lsort -dictionary [lmap item [lrange $by_size 0 1] {lindex $item 0}]]
set middle_engines {}
foreach name $engines {
  if {$name ni $east_engines} {
    lappend middle_engines $name
  }
}

# By gather group, the engines fill the middle columns in index order, north
# then south, and the last two go east. Each group of four then holds two
# neighbouring columns, or the last column and the east pair, so that its
# tile wires meet within one stretch of the channel.
set arrangement [expr {[info exists ::env(ENGINE_ARRANGEMENT)] ? $::env(ENGINE_ARRANGEMENT) : "size"}]
if {$arrangement eq "groups"} {
  set east_engines [lrange $engines end-1 end]
  set middle_engines [lrange $engines 0 end-2]
} elseif {$arrangement ne "size"} {
  error "floorplan: unknown ENGINE_ARRANGEMENT $arrangement"
}

# -----------------------------------------------------------------------------
# Macros, found by name and by their cell
# -----------------------------------------------------------------------------

set line_macros {}
set out_macros {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_set([0-9])_bank([0-9])} $name -> set_index bank]} {
    error "floorplan: macro $name has no set and bank in its name"
  }
  if {[string match *line_buffer* $name]} {
    dict set line_macros $set_index,$bank $inst
  } elseif {[string match *out_buffer* $name]} {
    dict set out_macros $set_index,$bank $inst
  } else {
    error "floorplan: macro $name belongs to neither buffer"
  }
}
if {[dict size $line_macros] != 8 || [dict size $out_macros] != 4} {
  error "floorplan: expected 8 line buffer and 4 output buffer macros"
}

set line_master [[dict get $line_macros 0,0] getMaster]
set out_master  [[dict get $out_macros 0,0] getMaster]
set line_w [microns [$line_master getWidth]]
set line_h [microns [$line_master getHeight]]
set out_w  [microns [$out_master getWidth]]
set out_h  [microns [$out_master getHeight]]

# Side that the pins face in R0, from the pins' shapes
proc pin_side {master} {
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box xMin] < [$master getWidth] / 2} {
      incr west
    } else {
      incr east
    }
  }
  return [expr {$west > $east ? "west" : "east"}]
}

proc facing {master side} {
  return [expr {[pin_side $master] eq $side ? "R0" : "MY"}]
}

proc input_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

set hold_cell [$db findMaster $::env(HOLD_BUF_CELL)]
set hold_each [expr {$::env(SRAM_HOLD_BUFFERS) * [microns [$hold_cell getWidth]] * $row_h}]
set line_hold [expr {$hold_each * [input_pins $line_master]}]
set out_hold  [expr {$hold_each * [input_pins $out_master]}]

# -----------------------------------------------------------------------------
# West region: input strip, line buffer, clk_half divider
# -----------------------------------------------------------------------------

set density [expr {$::env(FENCE_DENSITY) / 100.0}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Taps take a cell width in each row every TAP_DISTANCE, and one more where
# the row ends, which is counted for every box.
set tap_w [microns [[$db findMaster $::env(TAP_CELL_NAME)] getWidth]]
proc free_area {width height} {
  global tap_w
  return [expr {$width * $height - $tap_w * $height * (1 + $width / $::env(TAP_DISTANCE))}]
}

# Width of a fence strip, never narrower than a few flops
proc strip_width {unit height} {
  global density site_w tap_w
  set per_row [expr {[unit_area $unit] / $height + $density * $tap_w}]
  set width [expr {$per_row / ($density - $density * $tap_w / $::env(TAP_DISTANCE))}]
  return [snap_up [expr {max(2.16, $width)}] $site_w]
}

set strip_w [strip_width in_port $core_h]

# Each channel serves four macros, two facing pairs
set channel_need [expr {([unit_area line_buffer] / 2 + 4 * $line_hold) / ($density * $core_h)}]
set channel_w [expr {[snap_up [expr {max($channel_need, $::env(SRAM_CHANNEL_MIN))}] $site_w] + 2 * $halo_x}]

set x0 [expr {$strip_w + $halo_x}]
set x1 [expr {$x0 + $line_w + $channel_w}]
set x2 [expr {$x1 + $line_w + 2 * $halo_x}]
set x3 [expr {$x2 + $line_w + $channel_w}]
set west_w [expr {$x3 + $line_w + $halo_x}]
set north_y [expr {$core_h - $line_h}]

set placements {}
foreach {key x y side} [list \
    0,0 $x0 0 east  1,0 $x1 0 west  0,1 $x2 0 east  1,1 $x3 0 west \
    0,2 $x0 $north_y east  1,2 $x1 $north_y west  0,3 $x2 $north_y east  1,3 $x3 $north_y west] {
  lappend placements [list [[dict get $line_macros $key] getName] $x $y [facing $line_master $side]]
}

set half_w [expr {max(3.0, sqrt([unit_area half_divider] / $density))}]
set fences [dict create]
dict set fences in_port [list 0 0 $strip_w $core_h]
dict set fences half_divider [list \
  [expr {$west_w / 2 - $half_w / 2}] [expr {$core_h / 2 - $half_w / 2}] \
  [expr {$west_w / 2 + $half_w / 2}] [expr {$core_h / 2 + $half_w / 2}]]

# -----------------------------------------------------------------------------
# East region: output buffer pairs in the corners, engines, packer, port
# -----------------------------------------------------------------------------

set out_need [expr {([unit_area out_buffer] / 2 + 2 * $out_hold) / ($density * ($out_h + $halo_y))}]
set out_channel [expr {[snap_up [expr {max($out_need, $::env(SRAM_CHANNEL_MIN))}] $site_w] + 2 * $halo_x}]
set pair_w [expr {2 * $out_w + $out_channel}]
set inner_y0 [expr {$out_h + $halo_y}]
set inner_y1 [expr {$core_h - $out_h - $halo_y}]
set inner_h  [expr {$inner_y1 - $inner_y0}]
set port_w   [strip_width out_port $inner_h]
set packer_w [strip_width packer $inner_h]
set quarter_w [expr {max(3.0, sqrt([unit_area quarter_divider] / $density))}]

# Central channel: the first gather stage and four spare rows, or
# BUS_FREE_ROWS. The row bus repeaters come after the fences are gone, so
# they need no room here.
set bus_rows [expr {[info exists ::env(BUS_FREE_ROWS)] ? $::env(BUS_FREE_ROWS) : 4}]
set bus_free [expr {$bus_rows * $row_h}]

# The distributor takes a strip west of the channel, or the gap between the
# line buffer's macro rows, east of the clk_half divider, which leaves its
# width to the engines.
set distributor_place [expr {[info exists ::env(DISTRIBUTOR_PLACE)] ? $::env(DISTRIBUTOR_PLACE) : "strip"}]
if {$distributor_place eq "strip"} {
  set distributor_w [strip_width distributor $core_h]
} elseif {$distributor_place eq "west"} {
  set distributor_w 0.0
} else {
  error "floorplan: unknown DISTRIBUTOR_PLACE $distributor_place"
}

proc largest_area {names} {
  return [tcl::mathfunc::max {*}[lmap name $names {unit_area $name}]]
}

# Densities of the fullest engine boxes in the middle and the east, for a
# given east width. The east channel carries only the bus into the packer and
# the clk_quarter divider, so it is lower than the middle one.
proc split_densities {east_w} {
  global core_w core_h west_w distributor_w bus_free inner_y0 inner_y1 port_w packer_w quarter_w
  global middle_engines east_engines
  set east_x [expr {$core_w - $east_w}]
  set gather_x0 [expr {$west_w + $distributor_w}]
  set gather_len [expr {$east_x - $gather_x0}]
  set gather_h [expr {[unit_area gather] / ($::env(GATHER_DENSITY) / 100.0 * $gather_len)}]
  set bus_h [expr {$gather_h + $bus_free}]
  set east_bus_h [expr {$quarter_w + $bus_free}]
  set middle_count [llength $middle_engines]
  set north_count [expr {($middle_count + 1) / 2}]
  set middle_box [free_area [expr {$gather_len / $north_count}] \
    [expr {($core_h - $bus_h) * $north_count / double($middle_count)}]]
  set east_len [expr {$core_w - $port_w - $packer_w - $east_x}]
  set east_box [free_area $east_len [expr {($inner_y1 - $inner_y0 - $east_bus_h) / 2}]]
  set middle_d [expr {[largest_area $middle_engines] / $middle_box}]
  set east_d [expr {[largest_area $east_engines] / $east_box}]
  return [list $middle_d $east_d $gather_h $bus_h $east_bus_h]
}

# Widen the east region from the macro pairs until its engines are no denser
# than those in the middle.
set east_lo [expr {$pair_w + $halo_x}]
set east_hi [expr {$core_w - $west_w - $distributor_w - 10.0}]
lassign [split_densities $east_lo] middle_d east_d
if {$east_d > $middle_d} {
  for {set step 0} {$step < 40} {incr step} {
    set east_mid [expr {($east_lo + $east_hi) / 2}]
    lassign [split_densities $east_mid] middle_d east_d
    if {$east_d > $middle_d} {
      set east_lo $east_mid
    } else {
      set east_hi $east_mid
    }
  }
  set east_w [snap_up $east_hi $site_w]
} else {
  set east_w [snap_up $east_lo $site_w]
}
lassign [split_densities $east_w] middle_d east_d gather_h bus_h east_bus_h
set east_x [expr {$core_w - $east_w}]
set yc [expr {$core_h / 2}]

set out_x1 [expr {$core_w - $out_w}]
set out_x0 [expr {$out_x1 - $out_channel - $out_w}]
set out_north [expr {$core_h - $out_h}]
foreach {key x y side} [list \
    0,0 $out_x0 0 east  1,0 $out_x1 0 west \
    0,1 $out_x0 $out_north east  1,1 $out_x1 $out_north west] {
  lappend placements [list [[dict get $out_macros $key] getName] $x $y [facing $out_master $side]]
}

set packer_x0 [expr {$core_w - $port_w - $packer_w}]
dict set fences out_port [list [expr {$core_w - $port_w}] $inner_y0 $core_w $inner_y1]
dict set fences packer [list $packer_x0 $inner_y0 [expr {$core_w - $port_w}] $inner_y1]
dict set fences quarter_divider [list \
  [expr {$packer_x0 - $quarter_w - 1.0}] [expr {$yc - $quarter_w / 2}] \
  [expr {$packer_x0 - 1.0}] [expr {$yc + $quarter_w / 2}]]
dict set fences [lindex $east_engines 1] [list $east_x [expr {$yc + $east_bus_h / 2}] $packer_x0 $inner_y1]
dict set fences [lindex $east_engines 0] [list $east_x $inner_y0 $packer_x0 [expr {$yc - $east_bus_h / 2}]]

# -----------------------------------------------------------------------------
# Middle region: distributor, first gather stage, engines either side of the
# row bus
# -----------------------------------------------------------------------------

# With an odd engine count the row bus moves off the centre line, so that
# every middle engine box gets the same area.
set middle_count [llength $middle_engines]
set north_count [expr {($middle_count + 1) / 2}]
if {$arrangement eq "groups"} {
  set north_row {}
  set south_row {}
  foreach {north south} $middle_engines {
    lappend north_row $north
    if {$south ne ""} {
      lappend south_row $south
    }
  }
} else {
  set north_row [lrange $middle_engines 0 [expr {$north_count - 1}]]
  set south_row [lrange $middle_engines $north_count end]
}
set bus_y [expr {($core_h - $bus_h) * [llength $south_row] / double($middle_count) + $bus_h / 2}]

set gather_x0 [expr {$west_w + $distributor_w}]
if {$distributor_place eq "strip"} {
  dict set fences distributor [list $west_w 0 $gather_x0 $core_h]
} else {
  set gap_y0 [expr {$line_h + $halo_y}]
  set gap_y1 [expr {$north_y - $halo_y}]
  set gap_w [snap_up [expr {[unit_area distributor] / ($density * ($gap_y1 - $gap_y0))}] $site_w]
  set gap_x0 [expr {$west_w - $halo_x - $gap_w}]
  if {$gap_x0 < [lindex [dict get $fences half_divider] 2] + 1.0} {
    error "floorplan: the distributor does not fit east of the clk_half divider"
  }
  dict set fences distributor [list $gap_x0 $gap_y0 [expr {$west_w - $halo_x}] $gap_y1]
}
dict set fences gather [list $gather_x0 [expr {$bus_y - $gather_h / 2}] $east_x [expr {$bus_y + $gather_h / 2}]]

foreach row [list $north_row $south_row] y0 [list [expr {$bus_y + $bus_h / 2}] 0] \
    y1 [list $core_h [expr {$bus_y - $bus_h / 2}]] {
  set width [expr {($east_x - $gather_x0) / [llength $row]}]
  set column 0
  foreach engine $row {
    set left [expr {$gather_x0 + $column * $width}]
    dict set fences $engine [list $left $y0 [expr {$left + $width}] $y1]
    incr column
  }
}

# -----------------------------------------------------------------------------
# Fence and region densities
# -----------------------------------------------------------------------------

# Snap fences to sites and rows, in die coordinates
set snapped [dict create]
dict for {name box} $fences {
  lassign $box bx0 by0 bx1 by1
  dict set snapped $name [list \
    [expr {$margin + [snap $bx0 $site_w]}] [expr {$margin + [snap $by0 $row_h]}] \
    [expr {$margin + [snap $bx1 $site_w]}] [expr {$margin + [snap $by1 $row_h]}]]
}

set worst 0.0
dict for {name box} $snapped {
  lassign $box bx0 by0 bx1 by1
  set fill [expr {100.0 * [unit_area $name] / [free_area [expr {$bx1 - $bx0}] [expr {$by1 - $by0}]]}]
  set worst [expr {max($worst, $fill)}]
  puts [format "fence %-16s %8.2f %8.2f %8.2f %8.2f  %5.1f%%" $name $bx0 $by0 $bx1 $by1 $fill]
}

set zones [dict create \
  west   [list $margin $margin [expr {$margin + $west_w}] [expr {$margin + $core_h}]] \
  middle [list [expr {$margin + $west_w}] $margin [expr {$margin + $east_x}] [expr {$margin + $core_h}]] \
  east   [list [expr {$margin + $east_x}] $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]]

set west_units [list in_port line_buffer half_divider]
set middle_units [concat gather $middle_engines]
if {$distributor_place eq "strip"} {
  set middle_units [concat distributor $middle_units]
} else {
  lappend west_units distributor
}
set zone_units [dict create \
  west   $west_units \
  middle $middle_units \
  east   [concat packer out_port quarter_divider out_buffer $east_engines]]
set macro_halo [dict create \
  west   [expr {8 * ($line_w + 2 * $halo_x) * ($line_h + $halo_y)}] \
  middle 0.0 \
  east   [expr {4 * ($out_w + 2 * $halo_x) * ($out_h + $halo_y)}]]
set zone_hold [dict create west [expr {8 * $line_hold}] middle 0.0 east [expr {4 * $out_hold}]]

dict for {zone box} $zones {
  lassign $box zx0 zy0 zx1 zy1
  set content [dict get $zone_hold $zone]
  foreach unit [dict get $zone_units $zone] {
    set content [expr {$content + [unit_area $unit]}]
  }
  set free [expr {($zx1 - $zx0) * ($zy1 - $zy0) - [dict get $macro_halo $zone]}]
  set fill [expr {100.0 * $content / $free}]
  set worst [expr {max($worst, $fill)}]
  puts [format "region %-6s x %7.2f to %7.2f  width %6.2f  %5.1f%% of %.0f um2 free" \
    $zone $zx0 $zx1 [expr {$zx1 - $zx0}] $fill $free]
}
puts [format "regions: free cells %.0f um2 are left to the placer" [unit_area free]]
if {$worst > $::env(REGION_DENSITY)} {
  error [format "floorplan: a region or fence needs %.1f%% density, above %s%%" $worst $::env(REGION_DENSITY)]
}

# -----------------------------------------------------------------------------
# Regions and macros for the later stages
# -----------------------------------------------------------------------------

set macro_list {}
foreach placement $placements {
  lassign $placement name x y orient
  lappend macro_list [dict create name $name x [expr {$margin + $x}] y [expr {$margin + $y}] orient $orient]
}
set layout [dict create \
  die [list 0 0 $die_w $die_h] \
  core [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]] \
  west_pin_span [list $margin [expr {$margin + $core_h}]] \
  east_pin_span [list [expr {$margin + $inner_y0}] [expr {$margin + $inner_y1}]] \
  utilization [expr {100.0 * ($std_area + $macro_area) / ($core_w * $core_h)}] \
  macros $macro_list \
  zones $zones \
  fences $snapped]

# The later stages read the regions as a Tcl dict, the floorplan check as JSON.
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_boxes {boxes} {
  set fields {}
  dict for {name box} $boxes {
    lappend fields "[json_string $name]: \[[join $box {, }]\]"
  }
  return "{[join $fields {, }]}"
}
set lines {}
foreach key {die core west_pin_span east_pin_span} {
  lappend lines "  [json_string $key]: \[[join [dict get $layout $key] {, }]\]"
}
lappend lines "  \"utilization\": [dict get $layout utilization]"
set items {}
foreach macro $macro_list {
  lappend items [format {{"name": %s, "x": %s, "y": %s, "orient": %s}} \
    [json_string [dict get $macro name]] [dict get $macro x] [dict get $macro y] \
    [json_string [dict get $macro orient]]]
}
lappend lines "  \"macros\": \[\n    [join $items ",\n    "]\n  \]"
lappend lines "  \"zones\": [json_boxes $zones]"
lappend lines "  \"fences\": [json_boxes $snapped]"

file mkdir [stage_dir floorplan]
set file [open [file join [stage_dir floorplan] regions.tcl] w]
puts $file $layout
close $file
set file [open [file join [stage_dir floorplan] regions.json] w]
puts $file "{\n[join $lines ",\n"]\n}"
close $file

save_stage floorplan def
