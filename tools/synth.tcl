# gatesyn script for waterfall_bsid: gatesyn tools/synth.tcl (settings come from tools.mk)

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
source $::env(KIT_DIR)/kit.tcl
set_thread_count $::env(THREADS)

# Libraries

# Slow corner in all three thresholds, macros last so that the first standard-cell file sets ps and fF.
# DFFHQx4 and DFFLQx4 have no scan twin, SDF* are placed by the scan swap, and the x1p/xp sizes
# crowd the pins.
read_liberty {*}$kit(libs_slow)
read_liberty {*}$kit(macro_libs)
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
read_lef -tech $kit(tech_lef)
read_lef {*}$kit(cell_lefs) {*}$kit(macro_lefs)
source $kit(rc)

# Registers

# Keep every register of the RTL under its own name and polarity, so that the register record, the
# scan swap and the equivalence check all see the same flops.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Design

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Results

write_netlist $out/$top.v
write_register_record $out/registers.txt
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_self_check > $out/self_check.rpt
