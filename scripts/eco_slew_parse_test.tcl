# Reads a good and a bad slew report with the ECO's parser: the bad one must stop it.
# openroad -no_splash -exit scripts/eco_slew_parse_test.tcl
source [file dirname [info script]]/../flow/scripts/eco_slew.tcl
set good "max slew\n\nPin                                    Limit    Slew   Slack\n------------------------------------------------------------\nu1/A 300.000 320.500 -20.500 (VIOLATED)\n"
puts "good: [eco_slew_parse $good]"
set bad "${good}u2/A 300.000 320.500 -20.500 (VIOLATED) extra\n"
if {[catch {eco_slew_parse $bad} message]} { puts "bad: $message" } else { puts "bad: passed"; exit 1 }
