# Kapuas-ISQ synthesis

set top $::env(TOP)
set out $::env(SYNTH_DIR)

# Read the slow-corner libraries, the macro last because the first file sets the units
read_liberty $::env(LIB_FILES)
read_liberty $::env(MACRO_LIB_FILES)
read_lef $::env(LEF_FILES)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Bar every flop that the scan swap can't replace
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(SYNTH_THREADS)

# Keep every register under its RTL name and polarity, so that sign-off's RTL
# check can pair them, constant and equal ones included.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n fault_rst_n}

# Keep each copy of the queue whole, with nothing crossing its ports, and
# group the cells of every other module under its instance name.
set_keep_hierarchy -all -across
set_keep_hierarchy -in_place $::env(COPY_MODULE)

# Read the design and the functional constraints
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# The port budgets count from the registers' clock edge, so no clock tree is
# added to them. The late derate is 5% above the layout's to leave room for
# placement.
set_clock_latency 0 [all_clocks]
set_timing_derate -late 1.10 -cell_delay

# Synthesize, keeping the inner stages for the equivalence check
synthesize -stages $out/stages
report_results

# Write the flat netlist with instance paths, and the hierarchy for the copy check
write_netlist -flat -paths $out/$top.v
write_netlist $out/${top}_hierarchy.v

# Write the reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 50 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv
