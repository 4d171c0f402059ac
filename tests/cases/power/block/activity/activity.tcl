set "::so::activity(clk)" {2e+08 0.5}
set "::so::activity(clock_trunk_0.A)" {2e+08 0.5}
set "::so::activity(clock_trunk_0.X)" {2e+08 0.5}
set "::so::activity(clkbuf_0_clk.A)" {2e+08 0.5}
set "::so::activity(clkbuf_0_clk.X)" {2e+08 0.5}
set "::so::activity(gate0.CLK)" {2e+08 0.5}
set "::so::activity(gate0.GATE)" {5e+06 0.25}
set "::so::activity(gate0.SCE)" {0 0}
set "::so::activity(gate0.GCLK)" {5e+07 0.125}
set "::so::activity(clkbuf_1_gclk.A)" {5e+07 0.125}
set "::so::activity(clkbuf_1_gclk.X)" {5e+07 0.125}
set "::so::activity(u_core.count\[0\]\$_DFF_P_.CLK)" {2e+08 0.5}
set "::so::activity(u_core.count\[0\]\$_DFF_P_.D)" {2e+07 0.5}
set "::so::activity(u_core.count\[0\]\$_DFF_P_.Q)" {2e+07 0.5}
set "::so::activity(u_core.count\[1\]\$_DFF_P_.CLK)" {2e+08 0.5}
set "::so::activity(u_core.count\[1\]\$_DFF_P_.D)" {1e+07 0.5}
set "::so::activity(u_core.count\[1\]\$_DFF_P_.Q)" {1e+07 0.5}
set "::so::activity(u_core.state\[0\]\$_DFFE_PP_.CLK)" {5e+07 0.125}
set "::so::activity(u_core.state\[0\]\$_DFFE_PP_.D)" {1e+06 0.3}
set "::so::activity(u_core.state\[0\]\$_DFFE_PP_.Q)" {1e+06 0.3}
set "::so::activity(_10_.A)" {2e+07 0.5}
set "::so::activity(_10_.B)" {1e+07 0.5}
set "::so::activity(_10_.Y)" {1.5e+07 0.75}
set "::so::activity(u_mem.u_macro.A_CLK)" {2e+08 0.5}
set "::so::activity(u_mem.u_macro.A_MEN)" {2e+06 0.2}
set "::so::activity(u_mem.u_macro.A_WEN)" {2e+06 0.2}
set "::so::activity(u_mem.u_macro.A_REN)" {0 0}
set "::so::activity(u_mem.u_macro.B_CLK)" {2e+08 0.5}
set "::so::activity(u_mem.u_macro.B_MEN)" {2e+06 0.1}
set "::so::activity(u_mem.u_macro.B_WEN)" {0 0}
set "::so::activity(u_mem.u_macro.B_REN)" {2e+06 0.1}
foreach pin [get_pins -hierarchical *] {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($key)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($key)
    }
}
