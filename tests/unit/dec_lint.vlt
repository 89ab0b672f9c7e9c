`verilator_config

// Only three lanes share the return buffer's read slots, so only they take a grant
lint_off -rule UNUSEDSIGNAL -file "*rtl/rfc_lane.sv" -match "*'rd_grant'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rfc_rbuf.sv" -match "*'rd_wait'*"

// The return buffer's slots alternate with the lower phase bit alone
lint_off -rule UNUSEDSIGNAL -file "*rtl/rfc_rbuf.sv" -match "*'phase'[1]*"

// Each lane writes its own bank unless the block has a single lane
lint_off -rule UNUSEDSIGNAL -file "*rtl/rfc_lstore.sv" -match "*'wr_bank'*"

// The macro models are not part of this unit
lint_off -file "*tb/macros/*"

// A lane stores the bank of its rows only when it is the single lane
lint_off -rule UNUSEDSIGNAL -file "*rtl/rfc_lane.sv" -match "*'job_bank'*"

// The kit's cell models are read as they are shipped
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
