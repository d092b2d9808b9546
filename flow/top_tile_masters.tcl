# Top: the tiles' M5 obstruction during global routing
#
# The global router reads a hardened block's topmost obstruction layer as
# blocking five of the nine M6 tracks of every global cell above it as well
# (read on placement 14 with one net routed: 5 of 9 M6 tracks taken over every
# tile, none over the channels; the same M5 obstruction as a block-level
# obstruction takes no M6 track). Nothing of the tile is on M6, so the top's
# horizontal wiring over the tiles had a third of its real room and global
# route overflowed there. For global routing only, each tile instance takes a
# copy of the tile's master whose M5 obstruction is a block-level obstruction
# instead; detailed routing, every database written and every later stage see
# the tile's own master.
#
# Sourced by the top's route settings. The copy's LEF and Liberty views are
# written at run time into the stage's folder, from the tile's views; they
# differ only in the name and, in the LEF, the M5 obstruction.

set tile_gr_master_name dms_tile_gr
set tile_gr_state restored
set tile_gr_obstructions {}
# The obstruction leaves the pins' depth free at the north and south edges,
# where the tile's M5 pins are.
set tile_gr_pin_margin 200

proc tile_gr_views {} {
  set block_dir $::env(FLOW_BLOCKS)/dms_tile/$::block_views
  set source [open $block_dir/dms_tile.lef]
  set text [read $source]
  close $source
  set lines {}
  set in_obs 0
  set skip 0
  set dropped 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$skip > 0} { incr skip -1; continue }
    if {$in_obs && [regexp {^\s*LAYER M5 ;} $line]} { set skip 1; incr dropped; continue }
    regsub {^MACRO dms_tile$} $line "MACRO $::tile_gr_master_name" line
    regsub {^END dms_tile$} $line "END $::tile_gr_master_name" line
    lappend lines $line
  }
  if {$dropped != 1} {
    error "tile LEF: expected one M5 obstruction, found $dropped"
  }
  set lef $::out/$::tile_gr_master_name.lef
  set sink [open $lef w]
  puts -nonewline $sink [join $lines "\n"]
  close $sink
  read_lef $lef
  foreach corner $::stage_corners {
    set source [open $block_dir/dms_tile_$corner.lib]
    set text [read $source]
    close $source
    set renamed 0
    incr renamed [regsub {library \(dms_tile_} $text "library ($::tile_gr_master_name\_" text]
    incr renamed [regsub {cell \("dms_tile"\)} $text "cell (\"$::tile_gr_master_name\")" text]
    if {$renamed != 2} {
      error "tile Liberty at $corner: library or cell name not found"
    }
    set lib $::out/${::tile_gr_master_name}_$corner.lib
    set sink [open $lib w]
    puts -nonewline $sink $text
    close $sink
    set corner_option [expr {[llength $::stage_corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$corner_option $lib
  }
}

proc tile_gr_swap {} {
  if {$::tile_gr_state eq "swapped"} { return }
  set db [ord::get_db]
  if {[$db findMaster $::tile_gr_master_name] eq "NULL"} {
    tile_gr_views
  }
  set gr_master [$db findMaster $::tile_gr_master_name]
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set own_master [$db findMaster dms_tile]
  set obs_box {}
  foreach box [$own_master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M5"} {
      set obs_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$obs_box eq {}} { error "dms_tile has no M5 obstruction" }
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $own_master} continue
    if {[$inst getOrient] ne "R0" && [$inst getOrient] ne "MX" && [$inst getOrient] ne "MY" && [$inst getOrient] ne "R180"} {
      error "[$inst getName]: orientation [$inst getOrient] not handled"
    }
    if {![$inst swapMaster $gr_master]} {
      error "[$inst getName]: master swap failed"
    }
    # the obstruction in block coordinates; a mirror about the y axis (MY,
    # R180) flips x, one about the x axis (MX, R180) flips y
    set box [$inst getBBox]
    lassign $obs_box x0 y0 x1 y1
    set width [$own_master getWidth]
    set height [$own_master getHeight]
    set orient [$inst getOrient]
    if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    lappend ::tile_gr_obstructions [odb::dbObstruction_create $block $m5 \
      [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0 + $::tile_gr_pin_margin}] \
      [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1 - $::tile_gr_pin_margin}]]
    incr count
  }
  puts "tile masters for global routing: $count tiles, M5 obstruction moved to the block"
  set ::tile_gr_state swapped
}

proc tile_gr_restore {} {
  if {$::tile_gr_state ne "swapped"} { return }
  set db [ord::get_db]
  set own_master [$db findMaster dms_tile]
  set gr_master [$db findMaster $::tile_gr_master_name]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $gr_master} continue
    if {![$inst swapMaster $own_master]} {
      error "[$inst getName]: master swap back failed"
    }
    incr count
  }
  foreach obstruction $::tile_gr_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::tile_gr_obstructions {}
  puts "tile masters restored: $count tiles"
  set ::tile_gr_state restored
}

# Global routing takes the copy; detailed routing and writing a database take
# the tile's own master back.
if {[info commands tile_gr_global_route] eq {}} {
  rename global_route tile_gr_global_route
  proc global_route {args} {
    tile_gr_swap
    uplevel 1 [list tile_gr_global_route {*}$args]
  }
  rename detailed_route tile_gr_detailed_route
  proc detailed_route {args} {
    tile_gr_restore
    uplevel 1 [list tile_gr_detailed_route {*}$args]
  }
  rename write_db tile_gr_write_db
  proc write_db {args} {
    tile_gr_restore
    uplevel 1 [list tile_gr_write_db {*}$args]
  }
}
