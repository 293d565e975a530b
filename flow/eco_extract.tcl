# EXTRACTION
# Extraction drops the router's patches, so this session writes the
# parasitics only and never the layout.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
