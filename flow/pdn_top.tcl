set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partitions [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
set partition_west [tcl::mathfunc::min {*}[lmap box $partitions {$box xMin}]]
set partition_south [tcl::mathfunc::min {*}[lmap box $partitions {$box yMin}]]
set partition_north [tcl::mathfunc::max {*}[lmap box $partitions {$box yMax}]]

# WEST STRIP ROWS
# The floorplan drops rows shorter than the tap distance, as the strip beside
# the kernel is, so its rows are made here with a tap at the die edge. The east
# strip lies under a reserved M7 band, where no strap can feed rows, and the
# result ports that it faces run along the spine.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tap [[ord::get_db] findMaster $tap_master]
set west_sites [expr {($partition_west - [$core xMin]) / $site_width}]
set strip_rows 0
for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
  if {$y + $row_height <= $partition_south || $y >= $partition_north} continue
  set orient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block STRIP_$strip_rows $site [$core xMin] $y $orient HORIZONTAL $west_sites $site_width
  set cell [odb::dbInst_create $block $tap STRIP_TAP_$strip_rows]
  $cell setOrient $orient
  $cell setLocation [$core xMin] $y
  $cell setPlacementStatus FIRM
  incr strip_rows
}
puts "west strip: $strip_rows rows"

# Soft blockages keep global placement from spreading the spine's west end
# into the strips, which are left to the port buffers after the clock tree.
foreach box [list [list [$core xMin] $partition_south $partition_west $partition_north] \
    [list [$core xMin] $partition_north [$core xMax] [$core yMax]]] {
  [odb::dbBlockage_create $block {*}$box] setSoft
}
connect_supplies

# TOP GRID
# M7 straps fill the 16 um between the chip's reserved bands. The straps at
# 4.652 (VSS), 7.196 (VDD), 11.652 (VSS) and 14.196 um (VDD) of each 24 um band
# period are the partitions' planned landings and reach down to the rails, and
# so do the straps at 0.9 (VDD), 1.65 (VSS) and 14.95 um (VSS) beside the bands:
# the spine's rails under a band are fed only from its edges, and its clock
# buffers there gave the top's worst drop. The other straps carry the
# partitions' current towards their middles, where the drop is worst. They form
# a grid of their own without vias to the rails, so they end at the partitions
# and leave the spine's tracks free. The grid generator adds a VDD and a VSS
# strap over the west strip, whose rails no landing strap reaches. Straps less
# than about 0.11 um apart are dropped without a warning.
set band_pitch 24.0
set landings {0.9 1.65 4.652 7.196 11.652 14.196 14.95}
set straps {
  VDD 0.9 VSS 1.65 VDD 2.4 VSS 3.15 VDD 3.9 VSS 4.652 VDD 5.4 VSS 6.3 VDD 7.196 VSS 7.95 VDD 8.7 VSS 9.45 VDD 10.2 VDD 10.93 VSS 11.652 VDD 12.4 VSS 13.3 VDD 14.196 VSS 14.95
}
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {net centre} $straps {
  if {$centre in $landings} {
    add_pdn_stripe -grid top -layer M7 -nets $net -width 0.544 -pitch $band_pitch \
      -offset [expr {$centre - [$core xMin] / double($units)}]
  }
}
add_pdn_connect -grid top -layers {M1 M2}
# V6 cuts are spread to the deck's spacing, which pdngen's default arrays break.
if {$::env(PNR_LANDING_VIAS) eq "ongrid"} {
  add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08} -ongrid {M3 M4 M5 M6}
} else {
  add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
}
define_pdn_grid -name middle -voltage_domains CORE
foreach {net centre} $straps {
  if {$centre ni $landings} {
    add_pdn_stripe -grid middle -layer M7 -nets $net -width 0.544 -pitch $band_pitch \
      -offset [expr {$centre - [$core xMin] / double($units)}]
  }
}

# LANDING COLUMNS
# Every landing strap stacks vias from M7 down to each rail it meets, which takes
# most of the horizontal tracks of its gcell in the spine. Global route kept its
# overflow beside these stacks wherever the top's logic packed against them, so
# soft blockages keep global placement clear of each one in the spine.
set spine_north [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getBBox] yMin
}]]
set clearance $::env(PNR_LANDING_CLEARANCE)
set columns 0
if {$clearance > 0} {
  for {set period 0.0} {$period * $units < [$core xMax]} {set period [expr {$period + $band_pitch}]} {
    foreach centre $landings {
      set x0 [expr {max([$core xMin], round(($period + $centre - 0.272 - $clearance) * $units))}]
      set x1 [expr {min([$core xMax], round(($period + $centre + 0.272 + $clearance) * $units))}]
      if {$x1 <= $x0} continue
      [odb::dbBlockage_create $block $x0 [$core yMin] $x1 $spine_north] setSoft
      incr columns
    }
  }
}
puts "landing columns: $columns soft blockages in the spine, $clearance um clear of each strap"

# UNDER THE SLICES' PINS
# The slices' pins come down into the spine's top rows, where the spine's east-west
# wires also run, and global route kept its last overflow there on M2. A soft
# blockage along the spine's top edge, under each slice's span of pins, keeps global
# placement's cells and their pins below that band.
set pin_clearance [expr {round($::env(PNR_SPINE_PIN_CLEARANCE) * $units)}]
set pin_bands 0
if {$pin_clearance > 0} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "grd_slice"} continue
    set pin_xs {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      if {[$box yMin] > [[$inst getBBox] yMin] + $units} continue
      lappend pin_xs [$box xMin] [$box xMax]
    }
    if {[llength $pin_xs] == 0} continue
    [odb::dbBlockage_create $block [tcl::mathfunc::min {*}$pin_xs] [expr {$spine_north - $pin_clearance}] \
      [tcl::mathfunc::max {*}$pin_xs] $spine_north] setSoft
    incr pin_bands
  }
}
puts "slice pins: $pin_bands soft blockages along the spine's top edge, $::env(PNR_SPINE_PIN_CLEARANCE) um high"

# PARTITION GRID
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells {grd_kernel grd_slice} -halo {0 0 0 0}
add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.34 0.08}
