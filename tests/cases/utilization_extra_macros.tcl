# ============================================================================
# utilization_extra_macros.tcl  Bad placed database with two more SRAMs
# ============================================================================

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
odb::dbInst_create $block $master extra_bank_0
odb::dbInst_create $block $master extra_bank_1
write_db $::env(CASE_OUT)
