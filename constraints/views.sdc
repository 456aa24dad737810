# Gunnlod-SPB, functional mode for the timing models

# Inputs without a driving cell
# write_timing_model counts an input's driving cell into every arc from that
# port, and the chip times its own driver again. OpenSTA can't remove a
# driving cell once set (set_drive doesn't override it), so set_driving_cell
# is skipped while the functional mode is read.
rename set_driving_cell set_driving_cell_functional
proc set_driving_cell {args} {}
source constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_functional set_driving_cell
