# EXTRACTION
# The router hands extracted parasitics to its timer directly. In OpenROAD the same step is
# extract_parasitics -ext_model_file RULES, then write_spef and read_spef.
proc extract_for_timing {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing
}
