# =============================================================================
# extract.tcl
# Parasitics with the updated extraction rules
# =============================================================================

foreach name {ECO_DB ECO_SPEF KIT_UPDATE_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 2
  }
}
set rules $::env(KIT_UPDATE_DIR)/rcx_patterns.rules
foreach file [list $::env(ECO_DB) $rules] {
  if {![file readable $file]} {
    puts "FAIL setup: no file $file"
    exit 2
  }
}

source flow/common/openroad.tcl

# Extraction drops the router's patches from the database in memory, so
# this session writes no database
read_db $::env(ECO_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(ECO_SPEF)
