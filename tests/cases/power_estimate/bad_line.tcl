set "::so::activity(clk)" {1.7857e+09 0.5}
set "::so::activity(u_pipe.s3_valid\$_SDFF_PP0_.QN)" {3.19315e+08 0.711732}
set "::so::activity(u_pipe.s3_valid\$_SDFF_PP0_.D)" {3.19315e+08}
set "::so::activity(rst)" {31858.2 0.000660102}
