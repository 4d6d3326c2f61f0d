# Standard-cell power of the placed design at the typical corner, from one run's activity

source $::env(KIT_DIR)/kit.tcl

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] { read_lef $lef }
foreach lib [concat $kit(libs_typical) $kit(macro_libs)] { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
read_sdc $::env(FUNC_SDC)
source $kit(rc)
estimate_parasitics -placement

read_vcd -scope $::env(VCD_SCOPE) -begin_time $::env(POWER_BEGIN) -end_time $::env(POWER_END) $::env(VCD)
report_power -digits 4 > $::env(REPORT)
report_activity_annotation >> $::env(REPORT)
