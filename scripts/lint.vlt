`verilator_config
// kit cell models are read as shipped
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
// each helper function reads only the bucket bits that it needs
lint_off -rule UNUSEDSIGNAL -file "*rtl/rss_pkg.sv" -lines 40-52
