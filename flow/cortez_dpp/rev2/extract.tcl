# Slow and fast parasitics of the patch's first detailed routes, for its repair. As in the
# release's ECO, the extraction runs in a session of its own, since extract_parasitics drops the
# router's patches from the database, and the kit's nominal rules get 12% more capacitance at the
# slow corner and 12% less at the fast one.
read_db $::env(RESULTS_DIR)/6_rev2_2_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/rev2_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/rev2_fast.spef
