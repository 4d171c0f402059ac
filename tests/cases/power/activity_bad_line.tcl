set "::so::activity(clk)" {2e+08 0.5}
set "::so::activity(clock_trunk_0.A)" {2e+08 0.5}
set "::so::activity(clock_trunk_0.X)" {2e+08}
