# Functional constraints with one exception that matches nothing

source constraints/cfe_func.sdc

# Name a port that the block does not have
set_false_path -from [get_ports smp_strobe]
