set "::so::activity(core_clk)" {2e+08 0.5}
set "::so::activity(rst_n)" {0 1}
set "::so::activity(u_ctrl.count\[0\]\$_DFFE_PN0P_.Q)" {1e+06 0.5}
set "::so::activity(u_ctrl.count\[1\]\$_DFFE_PN0P_.Q)" {5e+05 0.5}
set "::so::activity(u_ctrl.state\$_DFF_PN0_.Q)" {2e+05 0.1}
set "::so::activity(_05_.Q)" {2e+05 0.1}
