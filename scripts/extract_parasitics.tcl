# Parasitics of a routed database

read_db $::env(LAYOUT_ODB)

# Give the cuts their resistance
# The technology LEF has none, so the platform's via resistances are set on
# each cut layer, in ohms, before extraction.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract and write
# ASAP7 has one rule set, which serves every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LAYOUT_SPEF)
