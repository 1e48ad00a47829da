set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries at the slow corner, macros last
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
read_lef {*}$::env(SYNTH_LEF)

# cells left to layout, and flops without a scan twin
set_dont_use $::env(SYNTH_DONT_USE)

# the leakiest twin costs this share of area more, which holds back SLVT where slack
# allows, and paths between registers get a late derate on top of the constraints' own
# to leave room for what layout loses
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE) derate $::env(SYNTH_DERATE)]

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed

# sources, partitions as black boxes
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# the port delays count from the mean clock arrival at the registers, not from the
# clock port, so the tree must not be charged to port paths
set_clock_latency 0 [all_clocks]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# reports
report_results -power > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/timing.txt
write_register_record $out/registers.tsv

# threshold voltage mix
set flavours {}
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
    set flavour macro
  }
  dict incr flavours $flavour
  incr total
}
set report [open $out/vt.txt w]
dict for {flavour count} $flavours {
  puts $report [format "%-6s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %8d" total $total]
close $report

write_netlist $out/synth.v
