# Bad input for the cell count: a copy of a database with one cell of a
# master that no Liberty file describes
source [file join [file dirname [info script]] report_common.tcl]

set report selftest
set database_path [input_file $report REPORT_DB]
set output_path [output_file $report REPORT_OUTPUT_DB]

read_db $database_path
set database [ord::get_db]
set template [$database findMaster BUFx2_ASAP7_75t_R]
if {$template eq "NULL"} {
  report_fail $report "$database_path has no BUFx2_ASAP7_75t_R"
}

# A core cell of the buffer's size, with a name that no Liberty file holds
set master [odb::dbMaster_create [$template getLib] NOLIBERTYx1_ASAP7_75t_R]
$master setType CORE
$master setWidth [$template getWidth]
$master setHeight [$template getHeight]
$master setFrozen
odb::dbInst_create [ord::get_db_block] $master selftest_no_liberty
puts "selftest: selftest_no_liberty of NOLIBERTYx1_ASAP7_75t_R added"
write_db $output_path
