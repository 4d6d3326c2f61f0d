# Bad constraints for the residual macro figures: the functional constraints with a setup
# uncertainty of 620 ps, under which the macros' inputs and the write gate's enable miss setup

source constraints/func.sdc
set_clock_uncertainty -setup 620 [all_clocks]
