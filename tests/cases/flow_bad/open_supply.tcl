source flow/setup.tcl
load_checkpoint

clear_global_connect
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] spare_buffer
check_supplies
