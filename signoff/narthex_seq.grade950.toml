# Modes of the 950 MHz grade: the functional constraints of the grade and
# the shift mode, which both grades share. Scan ports carry no data in
# functional mode and get half of the 1,052 ps period.

[[mode]]
name = "func"
sdc = ["constraints/func_950.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.526]
output_ns = [0.0, 0.526]

# The bench runs the core clock at the design's 1,176 ps. Power is judged at
# the grade's period, so the workload run that gives the activity is told
# the 950 MHz period; the bench reads the first period it is given.
[power]
workload = "test=workload +period_ns=1.052"
