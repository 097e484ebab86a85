set "::so::activity(core_clk)" {1.7857e+09 0.499997}
set "::so::activity(u_bank.u_ram.ren_in)" {2.93339e+08}
set "::so::activity(u_bank.u_ram.rclk)" {1.7857e+09 0.499997}
