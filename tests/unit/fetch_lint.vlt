`verilator_config

// The kit's cell models are read as they are shipped
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
