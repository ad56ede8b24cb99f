-f tb/gate/cells.f
+incdir+tb
tb/bench_pkg.sv
tb/spi_master.sv
tb/gate/bist_tb.sv
