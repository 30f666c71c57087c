# Functional constraints with one exception whose pins match nothing
source constraints/isonzo_func.sdc

# A deliberate fault: no flop of the design is named like this.
set_false_path -hold -to [get_pins {*no_such_stage_q*/D}]
