# Routed clock tree balance, sourced by flow/clock_balance.tcl
# repair_clock_tree is laypnr's own command. Each round extracts the routed
# tree, evens out its leaves and routes the changed nets again, and is kept
# only where the skew falls and no timing check, slew or design rule gets
# worse. With -no_timing the data paths take no part in the choice.
repair_clock_tree -max_skew 0.12 -no_timing -rounds 3 \
  -extract_args "-ext_model_file $platform_dir/IHP_rcx_patterns.rules"
