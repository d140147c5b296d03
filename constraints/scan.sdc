# North edge: scan ports

set core [at_mean_arrival clk]
set report [at_mean_arrival fault_clk]

# Budget the scan enable like the dispatch link
set_input_delay {*}$core -max 530 [get_ports scan_enable]
set_input_delay {*}$core -min 0 [get_ports scan_enable]

# The chain of the fault_clk domain is stitched between scan_in[15] and
# scan_out[15], and every other chain runs on clk. The scan flops time their
# scan inputs in both modes, so the same 530 ps budgets hold in both.
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain == 15 ? $report : $core}]
    set_input_delay {*}$clock -max 530 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max 530 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}
