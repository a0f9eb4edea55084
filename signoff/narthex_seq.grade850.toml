# Modes of the 850 MHz grade: the functional constraints of the grade and
# the shift mode, which both grades share. Scan ports carry no data in
# functional mode and get half of the 1,176 ps period.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
