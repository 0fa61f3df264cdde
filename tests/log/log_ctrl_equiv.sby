# ============================================================================
# log_ctrl_equiv.sby : log control equal to its enable-check reference
# ============================================================================
# Registers without a reset start at zero in both copies.

[options]
mode prove

[engines]
abc pdr

[script]
read -formal log_ctrl_marker_enables.sv log_ctrl.sv log_ctrl_miter.sv
prep -top log_ctrl_miter
setundef -zero -init

[files]
log_ctrl_marker_enables.sv
log_ctrl.sv
log_ctrl_miter.sv
