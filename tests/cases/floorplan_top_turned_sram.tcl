# ============================================================================
# floorplan_top_turned_sram.tcl : one SRAM turned R0, which must fail
# ============================================================================

set sram [[ord::get_db_block] findInst u_log2.u_bank1.u_ram]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM
