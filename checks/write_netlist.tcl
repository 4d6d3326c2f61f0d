# Placed database to Verilog, for the scan and power simulations

source $::env(KIT_DIR)/kit.tcl

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] { read_lef $lef }
read_db $::env(LAYOUT_ODB)

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
