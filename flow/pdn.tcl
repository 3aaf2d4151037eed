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
  # straps over them run at two thirds of the core pitch.
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      [$inst getMaster] getName
    }]] -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.9
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

pdngen
check_supplies floorplan
save_stage 2_pdn
