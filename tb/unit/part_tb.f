rtl/txs_pkg.sv
rtl/part_pkg.sv
rtl/txs_clock_gate.sv
rtl/txs_sram_256x128.sv
rtl/txs_sram_256x32.sv
rtl/txs_rf_64x64.sv
rtl/part_search.sv
rtl/part_queue.sv
rtl/part_lookahead_queue.sv
rtl/part_nodes.sv
rtl/part_refresh.sv
rtl/part_issue.sv
rtl/part_pipe.sv
rtl/part_select.sv
rtl/txs_part.sv
models/fakeram_256x128.sv
models/fakeram7_256x32.sv
models/fakeregfile_64x64.sv
sim/asap7_cells.sv
tb/unit/part_tb.sv
