# EXTRACTION OF A ROUTE WITH FAULTS
# The extraction refuses a layout with shorts or opens unless told to keep its result.
# The top's route still has router violations, and its parasitics are wanted all the same,
# as an estimate, for its reports and for flat timing.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
