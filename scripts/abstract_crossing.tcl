# =============================================================================
# abstract_crossing.tcl
# Top-level wires across the abstract on the reserved tracks
# =============================================================================

# The abstract is placed in a small top level and every reserved M7 track is
# wired straight across it, together with one wire on an unreserved track.
# The router's rule check must find nothing on the reserved wires and a
# short on the other, which shows that it reads the abstract's obstructions.

source [file join [file dirname [info script]] .. flow settings.tcl]

set abstract $::env(ABSTRACT)
set report   $::env(REPORT)

read_lef $::env(FLOW_TECH_LEF)
read_lef $abstract

set tech   [ord::get_db_tech]
set master [[lindex [[ord::get_db] getLibs] end] findMaster $design_top]
set chip   [odb::dbChip_create [ord::get_db] $tech]
set block  [odb::dbBlock_create $chip top]
set dbu    [$tech getDbUnitsPerMicron]
$block setDefUnits $dbu

# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------

# The block stands 10 um inside the die, on a multiple of 0.192 um, where
# the M4 to M7 tracks of both levels coincide.
set margin  [expr {round(0.192 * 60 * $dbu)}]
set width   [expr {[$master getWidth] + 2 * $margin}]
set height  [expr {[$master getHeight] + 2 * $margin}]
$block setDieArea [odb::Rect x 0 0 $width $height]

set block_inst [odb::dbInst_create $block $master u_block]
$block_inst setLocation $margin $margin
$block_inst setPlacementStatus FIRM

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set gcell [expr {round(1.08 * $dbu)}]
set grid [odb::dbGCellGrid_create $block]
$grid addGridPatternX 0 [expr {$width / $gcell + 1}] $gcell
$grid addGridPatternY 0 [expr {$height / $gcell + 1}] $gcell

# -----------------------------------------------------------------------------
# Straight wires
# -----------------------------------------------------------------------------

set layer [$tech findLayer $reserved_layer]
set half  [expr {[$layer getWidth] / 2}]

proc straight_wire {name x} {
  global block layer half height
  set net [odb::dbNet_create $block $name]
  foreach {end y1 y2 direction} [list south 0 [expr {2 * $half}] INPUT north [expr {$height - 2 * $half}] $height OUTPUT] {
    set bterm [odb::dbBTerm_create $net ${name}_$end]
    $bterm setIoType $direction
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $half}] $y1 [expr {$x + $half}] $y2
    $bpin setPlacementStatus FIRM
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $half
  $encoder addPoint $x [expr {$height - $half}]
  $encoder end
}

lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
set first [expr {$origin + (($margin - $origin + $step - 1) / $step) * $step}]
set last  [expr {$margin + [$master getWidth]}]
set reserved 0
for {set x [expr {$first + $reserved_phase * $step}]} {$x < $last} {incr x [expr {$reserved_every * $step}]} {
  straight_wire reserved_$reserved $x
  incr reserved
}
set control_x [expr {$first + ($reserved_phase + 1 + $reserved_every * ($reserved / 2)) * $step}]
straight_wire control $control_x

# -----------------------------------------------------------------------------
# Rule check
# -----------------------------------------------------------------------------

drt::check_drc -output_file $report

set channel [open $report]
set text [read $channel]
close $channel
set on_reserved [regexp -all -line {srcs:.*net:reserved_} $text]
set on_control  [regexp -all -line {srcs:.*net:control} $text]
set ok [expr {$reserved > 0 && $on_reserved == 0 && $on_control > 0}]
puts "abstract_crossing: $reserved wires on reserved $reserved_layer tracks with $on_reserved markers,\
  control wire on an unreserved track with $on_control: [expr {$ok ? {pass} : {FAIL}}]"
if {!$ok} {
  exit 1
}
