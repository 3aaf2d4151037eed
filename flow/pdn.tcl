source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl

load_stage 1_floorplan
read_constraints
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "grd_top"} {
  source $::env(FLOW_DIR)/pdn_top.tcl
} else {
  # PARTITION GRID
  # The top lands on the M6 straps only outside its reserved M7 bands, up to 16 um
  # from the west banks, so the banks are fed sideways. Wide M6 straps and M5 straps
  # at half the pitch, with four times the M5-M6 vias, keep that drop under 1%.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAM GRID
  # The banks draw most of a slice's power through their M4 rails, so M5
  # straps over them run at a third of the core pitch.
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      [$inst getMaster] getName
    }]] -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.9
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

pdngen

# LANDING ON ALTERNATE RAILS
# The inner landing straps of each band (VSS at 4.652 and 11.652 um, VDD at 7.196
# and 14.196 um) keep their via stacks on every other rail of their net, the two
# straps of a net in turn, so that each rail still lands once in every band while
# half the stacks free their tracks in the spine. The straps beside the bands land
# on every rail, since the rails under a band are fed from there.
if {$level eq "grd_top" && $::env(PNR_LANDING_RAILS) eq "alternate"} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set spine_north [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getBBox] yMin
  }]]
  set turns {4.652 0 11.652 1 7.196 0 14.196 1}
  set removed 0
  set kept 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMax] > $spine_north} continue
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[[$via getBottomLayer] getName] eq "M1"} continue
        } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5 M6}} {
          continue
        }
        set offset [expr {fmod([$box xCenter] / double($units), 24.0)}]
        set turn -1
        foreach {centre parity} $turns {
          if {abs($offset - $centre) < 0.05} {
            set turn $parity
          }
        }
        if {$turn < 0} continue
        set rail [expr {int(floor(([$box yCenter] - [$core yMin]) / (0.54 * $units)))}]
        if {($rail + $turn) % 2} {
          odb::dbSBox_destroy $box
          incr removed
        } else {
          incr kept
        }
      }
    }
  }
  puts "landing rails: $removed vias and pads of the inner straps taken off alternate rails in the spine, $kept kept"
}
check_supplies floorplan
save_stage 2_pdn
