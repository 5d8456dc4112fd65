# =============================================================================
# power_grid.tcl  Taps and the supply grid, M1 to M7
# =============================================================================

source flow/setup.tcl

read_db [file join [stage_dir macros] fbc.odb]

source $::env(TAPCELL_TCL)

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid: rails, M5 and M6 straps, M7 straps that carry the block pins
# -----------------------------------------------------------------------------

set pitch $::env(PDN_STRAP_PITCH)

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $pitch -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch [expr {2 * $pitch}] -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart by default, below the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# -----------------------------------------------------------------------------
# SRAM grid: M5 straps across each macro's M4 supply stripes
# -----------------------------------------------------------------------------

# The grid covers the macro alone, so that the core straps reach the rails
# at the edge of its halo.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset [expr {$pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Gather channel: fewer stacked vias from the rails to the M5 straps
# -----------------------------------------------------------------------------

# The tile wires of every engine cross the gather channel on M3 and M4, and
# the M2-to-M5 stacks under each strap pair take those tracks, so that the
# global route overflowed in the strap columns there. Inside the channel
# only every PDN_CHANNEL_STACKS-th strap column keeps its stacks (0 keeps
# none, 1 all); the channel's rails are fed along M1 and M2 from those
# columns and from the stacks beyond the channel's ends.
proc remove_channel_stacks {box every} {
  lassign $box x0 y0 x1 y1
  set x0 [dbu $x0]
  set y0 [dbu $y0]
  set x1 [dbu $x1]
  set y1 [dbu $y1]
  set block [ord::get_db_block]
  set first [expr {[[$block getCoreArea] xMin] + [dbu $::env(PDN_M5_OFFSET)]}]
  set pitch [dbu $::env(PDN_STRAP_PITCH)]
  set removed [dict create]
  set kept 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        # A stack is three vias and its landing pads on M3 and M4.
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layer [[$via getBottomLayer] getName]
          if {$layer ni {M2 M3 M4}} {
            continue
          }
          set layer "V$layer"
          lassign [$box getViaXY] x y
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer ni {M3 M4}} {
            continue
          }
          set x [$box xCenter]
          set y [$box yCenter]
        }
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
          continue
        }
        # Strap column of the pair, counted from the first strap
        set column [expr {($x - $first + $pitch / 4) / $pitch}]
        if {$every > 0 && $column % $every == 0} {
          incr kept
          continue
        }
        dict incr removed $layer
        odb::dbSBox_destroy $box
      }
    }
  }
  foreach layer {VM2 VM3 VM4} {
    if {![dict exists $removed $layer]} {
      error "power_grid: no via above [string range $layer 1 end] removed in the gather channel"
    }
  }
  puts "power_grid: stacked vias in the gather channel, removed $removed, kept $kept"
}

if {$::env(PDN_CHANNEL_STACKS) != 1} {
  remove_channel_stacks [dict get [read_layout] fences gather] $::env(PDN_CHANNEL_STACKS)
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage grid def
