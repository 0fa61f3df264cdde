# ============================================================================
# sarod_port_drive.sdc : input drivers at the partition pins
# ============================================================================

# The top's limit for every input, clocks included. Timing views for the top
# are written without this file, so that the driver is not counted twice.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
