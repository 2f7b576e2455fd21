set source $::env(SOURCE_DIR)
file mkdir $::env(BUILD_DIR)
read_db $source/final.odb

# broadcast inputs cut from their nets
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match bcast_* [$bterm getName]]} {
    $bterm disconnect
  }
}
write_db $::env(BUILD_DIR)/final.odb
file delete $::env(BUILD_DIR)/final.spef
file link -symbolic $::env(BUILD_DIR)/final.spef $source/final.spef
