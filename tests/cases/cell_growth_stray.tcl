# A copy of a stage database with one buffer that no flow step would name so

read_db $::env(SOURCE_DB)
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL"} {
    error "no BUFx2_ASAP7_75t_R in $::env(SOURCE_DB)"
}
odb::dbInst_create [ord::get_db_block] $master stray_0
write_db $::env(TARGET_DB)
