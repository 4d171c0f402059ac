set "::so::activity(clk)" {2e+08 0.5}
set "::so::activity(clock_port_driver_0.A)" {2e+08 0.5}
set "::so::activity(clock_port_driver_0.X)" {2e+08 0.5}
set "::so::activity(clkbuf_0_clock_leaves.A)" {2e+08 0.5}
set "::so::activity(clkbuf_0_clock_leaves.X)" {2e+08 0.5}
set "::so::activity(u_part0.clk)" {2e+08 0.5}
set "::so::activity(u_part1.clk)" {2e+08 0.5}
set "::so::activity(u_top.flag_q\$_DFF_P_.CLK)" {2e+08 0.5}
set "::so::activity(u_top.flag_q\$_DFF_P_.D)" {1e+06 0.1}
set "::so::activity(u_top.flag_q\$_DFF_P_.Q)" {1e+06 0.1}
foreach pin [get_pins -hierarchical *] {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($key)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($key)
    }
}
