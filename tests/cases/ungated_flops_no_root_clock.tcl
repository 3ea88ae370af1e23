set "::so::activity(u_back.u_result.out_valid\$_DFF_P_.QN)" {1e+08 0.5}
set "::so::activity(u_back.u_result.out_result\[0\]\$_DFFE_PP_.QN)" {5e+07 0.5}
