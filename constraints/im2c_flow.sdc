# The flow times the functional constraints with the scan enable free, so that port buffering and
# slew repair reach its tree. Sign-off holds it by case analysis in func and times it in shift.
read_sdc constraints/im2c_func.sdc

# SCAN ENABLE

unset_case_analysis [get_ports scan_en]

# SCAN INPUTS

# The functional constraints hold the scan inputs at 0, and repair passes over a constant net: the
# scan_in[7] port buffer drove the receive lane's first scan flop across the die, 2.24 ns of slew
# and 393 fF at ss in sign-off, which checks the slew of held nets too (run 25). The flow leaves them
# free; with no input delay their paths stay unconstrained.
unset_case_analysis [get_ports {scan_in[*]}]
