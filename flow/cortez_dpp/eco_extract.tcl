# Slow and fast parasitics of the routed database, for the ECO's timing. The extraction runs in a
# session of its own, because extract_parasitics drops the router's patches from the database.
read_db $::env(ECO_INPUT)/6_final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# CORNERS
# The kit's rules are nominal. The slow corner takes 12% more capacitance and the fast corner 12%
# less, as the sign-off extraction does. Each adjust_rc scales the extracted values, not the last
# adjusted ones, so the fast factor is 0.88 itself.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/eco_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/eco_fast.spef
