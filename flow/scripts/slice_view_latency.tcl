# Mean clock arrival at a level's flip-flops (their CLK pins), at the named
# corner, in ns: the measure of the slice clock offset in flat timing. The
# slices themselves, as blocks, are left out.
proc flop_clock_mean { corner } {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if { ![string match */CLK [get_full_name $pin]] } {
      continue
    }
    set sum [expr { $sum + [dict get $corners $corner] }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 942 "No flip-flop clock pin of clk found at corner $corner."
  }
  return [sta::time_sta_ui [expr { $sum / $count }]]
}

# A slice's flip-flops see the clock at its pin plus the slice's own tree.
# The midpoint of the shortest and longest clock tree path of its view lay
# about 0.15 ns above the flip-flops' mean (1.761 and 2.617 ns in the 1.0
# release's slice, whose flops flat timing then saw 0.10 to 0.21 ns before
# the top's). So the view stage writes the flip-flops' mean beside each view,
# in a file of the view's name with the extension .latency, and that is read
# here.
proc slice_view_latency { view } {
  set source "[file rootname $view].latency"
  if { ![file readable $source] } {
    utl::error FLW 940 "$source is missing: write the views again."
  }
  set file [open $source]
  set text [string trim [read $file]]
  close $file
  if { ![string is double -strict $text] } {
    utl::error FLW 943 "$source holds no number: '$text'."
  }
  utl::info FLW 941 [format "Slice flip-flops' mean clock arrival from its view stage: %.3f ns." $text]
  return $text
}
