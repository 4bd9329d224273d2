# Synthesis of one flat level with gatesyn, driven by tools.mk

set_thread_count $::env(THREADS)

# Libraries: standard cells first, for the units, then the SRAMs
read_liberty {*}$::env(SYNTH_LIBS)

# Flops without a scan twin, and cells that the layout keeps for itself
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names and stay even where equal or constant, so that
# scan, the equivalence check and the RTL comparison see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize

set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $::env(SYNTH_NETLIST)
