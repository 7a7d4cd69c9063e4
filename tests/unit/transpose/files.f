rtl/sb_transpose.sv
rtl/sb_write_queue.sv
rtl/sb_bank_arbiter.sv
rtl/sb_edge_store.sv
rtl/sb_info_fifo.sv
rtl/sb_sram_256x128.sv
rtl/sb_sram_256x32.sv
rtl/sb_clock_gate.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
tb/sim/icg_model.sv
tests/unit/transpose/tb_transpose.sv
