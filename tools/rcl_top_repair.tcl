# Hold repair pads only the ends that miss its margin. By default it also
# keeps slack in hand at ends that already meet it, which at the top added
# about 2,300 buffers after every end had met hold on the global routes.
set ::hold_repair_args {-hold_missed_only}

# rounds of setup, hold and slew repair on the extracted routes
proc repair_extracted {rounds hold_margin rules} {
  repair_routed_timing -rounds $rounds -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}
