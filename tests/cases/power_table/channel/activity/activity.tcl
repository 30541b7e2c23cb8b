set "::so::activity(clk)" {2e+08 0.5}
set "::so::activity(rst_n)" {0 1}
set "::so::activity(u_fast.line\[0\]\$_DFF_PN0_.Q)" {5e+07 0.5}
set "::so::activity(u_fast.line\[1\]\$_DFF_PN0_.Q)" {5e+07 0.5}
set "::so::activity(sample_data_q\[0\]\$_DFF_PN0_.Q)" {1e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
