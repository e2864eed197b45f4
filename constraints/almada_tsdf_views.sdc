# Almada-TSDF constraints for the timing views

# Read the block's constraints without their driving cells
# The timing model would count each input's driving cell, the clock pins' included, into every arc
# from that pin, and the chip then times its own drivers twice. set_driving_cell is therefore made
# to do nothing while the block's constraints are read, and is restored afterwards.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
    source [file join [file dirname [info script]] almada_tsdf.sdc]
} finally {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}
