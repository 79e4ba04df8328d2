# Self-test input of the cell count: a database with one cell of no known kind
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
odb::dbInst_create $block $master unnamed_cell
write_db $::env(REPORT_OUTPUT_DB)
