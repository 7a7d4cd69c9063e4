`verilator_config
// the kit cell's simulation model lives in a file of another name
lint_off -rule DECLFILENAME -file "*/icg_model.sv"
// ctb counts are four bits wide at the ports, the buffer indexes by their low bits
lint_off -rule UNUSEDSIGNAL -file "*/sb_transpose.sv" -match "*rb_ctb*"
lint_off -rule UNUSEDSIGNAL -file "*/sb_transpose.sv" -match "*rd_ctb*"
