# antenna values of the abstract's pins
# write_abstract_lef gives the pins none, and without them the top's antenna
# checks pass over every net that ends on a slice input. Each signal pin gets
# the gate area and the diffusion area that its net reaches inside the slice,
# summed from the cells' own LEF values.

# cell pin areas
set cell_areas [dict create]
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  set macro ""
  set pin ""
  set file [open $lef]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*MACRO\s+(\S+)} $line -> macro] } {
      set pin ""
    } elseif { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
    } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin } {
      set pin ""
    } elseif { $pin ne "" && [regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+(\S+)} $line -> kind value] } {
      # a pin can list one value a layer: the largest stands for the pin
      set key [list $macro $pin $kind]
      if { ![dict exists $cell_areas $key] || [dict get $cell_areas $key] < $value } {
        dict set cell_areas $key $value
      }
    }
  }
  close $file
}

# slice pin areas
set pin_areas [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    set cell_pin [[$iterm getMTerm] getName]
    if { [dict exists $cell_areas [list $cell $cell_pin ANTENNAGATEAREA]] } {
      set gate [expr { $gate + [dict get $cell_areas [list $cell $cell_pin ANTENNAGATEAREA]] }]
    }
    if { [dict exists $cell_areas [list $cell $cell_pin ANTENNADIFFAREA]] } {
      set diff [expr { $diff + [dict get $cell_areas [list $cell $cell_pin ANTENNADIFFAREA]] }]
    }
  }
  if { $gate == 0.0 && $diff == 0.0 } {
    utl::error FLW 945 "Pin [$bterm getName] reaches no gate and no diffusion inside the block."
  }
  dict set pin_areas [$bterm getName] [list $gate $diff]
}

# abstract with the values
set lef_path $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
set file [open $lef_path]
set lines [split [read -nonewline $file] "\n"]
close $file
set pin ""
set written 0
set output {}
foreach line $lines {
  lappend output $line
  if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
    continue
  }
  if { [regexp {^\s*USE\s+SIGNAL\s*;} $line] && [dict exists $pin_areas $pin] } {
    lassign [dict get $pin_areas $pin] gate diff
    if { $diff > 0.0 } {
      lappend output [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    if { $gate > 0.0 } {
      lappend output "    ANTENNAMODEL OXIDE1 ;"
      lappend output [format "      ANTENNAGATEAREA %.4f ;" $gate]
    }
    incr written
  }
}
if { $written != [dict size $pin_areas] } {
  utl::error FLW 946 "Antenna values written for $written of [dict size $pin_areas] signal pins."
}
set file [open $lef_path w]
puts $file [join $output "\n"]
close $file
utl::info FLW 947 "Antenna values written for $written signal pins."
