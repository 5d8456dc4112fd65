# =============================================================================
# eco2_edit.tcl  ECO 2 connections on spare cells of the base
# =============================================================================

source flow/setup.tcl

read_libraries
read_db [file join $::env(ECO2_BASE) final fbc.odb]
read_timing
set block [ord::get_db_block]

proc find_net {name} {
  set block [ord::get_db_block]
  foreach form [list $name [string map {/ \\/ [ \\[ ] \\]} $name] [string map {/ \\/} $name]] {
    set net [$block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach form [list $name [string map {/ \\/ [ \\[ ] \\]} $name] [string map {/ \\/} $name]] {
    set inst [$block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco2: no instance $name"
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

set gates {}
set moves {}
set file [open $::env(ECO2_EDITS)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    gate    { lappend gates [lrange $line 1 end] }
    move    { lappend moves [lrange $line 1 end] }
    default { error "eco2: unknown edit: $line" }
  }
}
close $file

# -----------------------------------------------------------------------------
# Spare choice
# -----------------------------------------------------------------------------

# A spare is free while every input sits on its group's tie net and its
# output is open. Each gate takes the free spare of its function nearest to
# the cell that its edit names with near=, or else to the cells whose pins
# move, in the order of the edits.
set sum_x 0
set sum_y 0
foreach move $moves {
  set box [[find_inst [lindex $move 0]] getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {$sum_x / [llength $moves]}]
set centre_y [expr {$sum_y / [llength $moves]}]
puts [format "eco2: %d gates, %d moved pins around (%.2f, %.2f) um" [llength $gates] [llength $moves] \
  [microns $centre_x] [microns $centre_y]]

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

set taken {}
proc nearest_spare {function centre_x centre_y} {
  set best NULL
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_.*_${function}(_\[0-9\]+)?\$" $name] || $name in $::taken || ![is_free $inst]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco2: no free spare $function"
  }
  lappend ::taken [$best getName]
  return $best
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

set changed [dict create]
proc mark {net} {
  dict set ::changed [$net getName] 1
}

# A net is named as such, or as the net on a pin of the base (pin:INST/PIN),
# which holds where repair buffers took other names.
proc net_for {name} {
  if {[string match pin:* $name]} {
    set path [string range $name 4 end]
    set slash [string last / $path]
    set iterm [[find_inst [string range $path 0 [expr {$slash - 1}]]] findITerm [string range $path [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco2: no net on $path"
    }
    return [$iterm getNet]
  }
  set net [find_net $name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $name]} {
      error "eco2: no net $name"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

set used {}
foreach gate $gates {
  lassign $gate label function
  set near_x $centre_x
  set near_y $centre_y
  set pairs {}
  foreach pair [lrange $gate 2 end] {
    if {[string match near=* $pair]} {
      set box [[find_inst [string range $pair 5 end]] getBBox]
      set near_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set near_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lappend pairs $pair
    }
  }
  set spare [nearest_spare $function $near_x $near_y]
  set tie_net [[lindex [$spare getITerms] 0] getNet]
  foreach iterm [$spare getITerms] {
    if {[$iterm getNet] ne "NULL" && [string match spare_*_low [[$iterm getNet] getName]]} {
      set tie_net [$iterm getNet]
    }
  }
  # A spare's dont_touch bars reconnection, so it is lifted around the edit
  $spare setDoNotTouch 0
  foreach pair $pairs {
    lassign [split $pair =] pin net_name
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco2: [$spare getName] has no pin $pin"
    }
    if {$net_name eq "tie"} {
      continue
    }
    mark $tie_net
    $iterm disconnect
    set net [net_for $net_name]
    $iterm connect $net
    mark $net
  }
  $spare setDoNotTouch 1
  lappend used [list $label [$spare getName] [[$spare getMaster] getName]]
  puts [format "eco2: %-14s on %-28s %s" $label [$spare getName] [[$spare getMaster] getName]]
}

foreach move $moves {
  lassign $move inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "eco2: $inst_name/$pin is open in the base"
  }
  mark $old
  $iterm disconnect
  set net [net_for $net_name]
  $iterm connect $net
  mark $net
}

# Every changed net loses its wiring, to be routed alone
set wired 0
dict for {name flag} $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
}
puts "eco2: [dict size $changed] changed nets, $wired of them had wiring in the base"

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

set dir [stage_dir eco2_edit]
file mkdir $dir
set file [open [file join $dir changed_nets.txt] w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
set file [open [file join $dir spares_used.txt] w]
foreach entry $used {
  puts $file [join $entry "  "]
}
close $file

save_stage eco2_edit def verilog
