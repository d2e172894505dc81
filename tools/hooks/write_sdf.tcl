write_sdf -no_timestamp -digits 4 -compute_unused_arcs $::env(OUTPUT_SDF)
