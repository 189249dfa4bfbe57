set "::so::activity(clk)" {1.7857e+09 0.5}
set "::so::activity(spare_in)" {1.2e+08 0.25}
set "::so::activity(u_spare.count\[0\]\$_DFF_P_.CLK)" {1.7857e+09 0.5}
set "::so::activity(u_spare.count\[0\]\$_DFF_P_.D)" {2.0e+08 0.5}
set "::so::activity(u_spare.count\[0\]\$_DFF_P_.QN)" {2.0e+08 0.5}
set "::so::activity(u_spare.count\[1\]\$_DFF_P_.CLK)" {1.7857e+09 0.5}
set "::so::activity(u_spare.count\[1\]\$_DFF_P_.D)" {1.0e+08 0.5}
set "::so::activity(u_spare.count\[1\]\$_DFF_P_.QN)" {1.0e+08 0.5}
