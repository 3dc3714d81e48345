# The post-route repair's margin reader (eco_margin_pins in flow/eco.tcl) on made-up check
# reports: a report without check lines and a check line before its heading must stop it, and
# a pin counts as a miss only over its limit less the margin. Run with tclsh from the project's
# root (make test-eco-margin); the exit code is the number of cases that went wrong.

set source [open flow/eco.tcl]
set text [read $source]
close $source
if {![regexp {\nproc eco_margin_pins \{\} \{.*?\n\}\n} $text proc_text]} {
  puts "test_eco_margin: no eco_margin_pins in flow/eco.tcl"
  exit 1
}

# The timer's calls, standing in: the report text comes from each case
namespace eval sta {}
proc sta::redirect_string_begin {} { set ::report_text "" }
proc sta::redirect_string_end {} { return $::report_text }
set ::env(ECO_SLEW_MARGIN) 10
set ::env(ECO_CAP_MARGIN) 10
eval $proc_text

set heading_cap "max capacitance\n\nPin                                      Limit       Cap     Slack\n---\n"
set heading_slew "max slew\n\nPin                                      Limit      Slew     Slack\n---\n"
set cases [list \
  "no check lines" "$heading_cap\n" error \
  "check line before any heading" "fanout1/X    0.3000    0.3053   -0.0053 (VIOLATED)\n" error \
  "pins on both sides of the margins" \
    [join [list $heading_slew \
      "u_ram/A_MEN    0.5952    0.5422    0.0530 (MET)\n" \
      "u_a/B    0.5952    0.5300    0.0652 (MET)\n" \
      $heading_cap \
      "fanout1/X    0.3000    0.3053   -0.0053 (VIOLATED)\n" \
      "fanout2/X    0.3000    0.2800    0.0200 (MET)\n" \
      "fanout3/X    0.3000    0.2600    0.0400 (MET)\n"] ""] \
    {{slew u_ram/A_MEN 0.5952 0.5422} {capacitance fanout1/X 0.3000 0.3053} {capacitance fanout2/X 0.3000 0.2800}}]

set wrong 0
foreach {title report expected} $cases {
  proc report_check_types {args} [list set ::report_text $report]
  set failed [catch {eco_margin_pins} result]
  if {$expected eq "error"} {
    if {$failed} {
      puts "test_eco_margin: $title: stops as it should ($result)"
    } else {
      puts "test_eco_margin: $title: WRONG, read as $result"
      incr wrong
    }
  } elseif {$failed} {
    puts "test_eco_margin: $title: WRONG, stopped ($result)"
    incr wrong
  } elseif {$result ne $expected} {
    puts "test_eco_margin: $title: WRONG, read $result, expected $expected"
    incr wrong
  } else {
    puts "test_eco_margin: $title: [llength $result] pins within the margins, as expected"
  }
}
puts "test_eco_margin: [expr {[llength $cases] / 3 - $wrong}] of [expr {[llength $cases] / 3}] cases right"
exit $wrong
