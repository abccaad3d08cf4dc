# A slice's registers see the clock at its pin plus the slice's own tree,
# which its view gives as the shortest and longest clock tree path. The
# middle of the two is taken as the slice's mean latency. On the routed slice
# it lay 9 ps above its registers' mean at the slow corner.
proc slice_view_latency { view } {
  set file [open $view]
  set text [read $file]
  close $file
  set pattern {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}
  foreach side {min max} {
    if { ![regexp [format $pattern $side] $text -> latency($side)] } {
      utl::error FLW 940 "$view has no $side clock tree path."
    }
  }
  utl::info FLW 941 [format "Slice tree from its view: %.3f to %.3f ns." $latency(min) $latency(max)]
  return [expr { ($latency(min) + $latency(max)) / 2.0 }]
}
