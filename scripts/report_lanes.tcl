# Lane timing report at one corner (MEASURE_CORNER) of a database (MEASURE_DB): the worst setup
# and hold path from each input lane's ports to its capture flops, and from the output lane's
# launch flops to its ports against out_fclk. The input lanes show the setup relation from the
# opposite edge of the forwarded clock (half its period) and hold at the same edge; the output
# lane shows setup and hold against the forwarded clock. A report, not a check: it judges nothing.

source scripts/measure.tcl
open_corner

foreach {lane ports} {
  transmit {tx_data[*] tx_valid tx_flag}
  receive {rx_data[*] rx_valid rx_flag}
} {
  foreach {kind delay} {setup max hold min} {
    puts "LANE $lane input $kind at $::env(MEASURE_CORNER)"
    report_checks -from [get_ports $ports] -path_delay $delay -format full_clock_expanded -digits 3
  }
}
foreach {kind delay} {setup max hold min} {
  puts "LANE output $kind at $::env(MEASURE_CORNER)"
  report_checks -to [get_ports {out_data[*] out_valid out_flag}] -path_delay $delay \
    -format full_clock_expanded -digits 3
}
