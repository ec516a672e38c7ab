# After global routing

# Slack at each corner
foreach corner $::env(CORNERS) {
  puts "Corner $corner"
  report_checks -path_delay max -corner $corner -format end
  report_checks -path_delay min -corner $corner -format end
}
report_tns -digits 1
