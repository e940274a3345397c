# Detailed routing gate

# Read the global route's setup figure
# global_route runs without -allow_congestion, so it has already stopped on any overflow. Setup at SS must be
# within 5% of the period, which the ECO rounds on extracted parasitics can close.
set gate_report $out_dir/reports/global_route.txt
if {![file exists $gate_report]} {
  error "routing gate: $gate_report is missing"
}
set channel [open $gate_report]
set gate_figures [read $channel]
close $channel
if {![regexp -line {^WNS at SS \(ps\)\s+(-?[0-9.]+)\s*$} $gate_figures -> gate_wns]} {
  error "routing gate: $gate_report gives no WNS at SS"
}

# Stop when setup is far from met
set gate_limit [expr {-0.05 * $clock_period}]
if {$gate_wns < $gate_limit} {
  error "routing gate: WNS at global route is $gate_wns ps, below [format %.1f $gate_limit] ps"
}
puts "Routing gate: WNS at global route $gate_wns ps, within [format %.1f $gate_limit] ps"
