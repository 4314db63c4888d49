# The kit's clock gates condition their falling CLK to GCLK arc on (ENA) + (!ENA * SE), which is
# always true while scan_en holds SE at 1. OpenSTA then disables the gate's default arc, so no
# rising edge passes a gate in shift and every gated register goes unclocked. A sequential
# library is therefore read from a copy in folder without that condition.
proc clock_gate_liberty {library folder} {
  if {![string match *_SEQ_* [file tail $library]]} {
    return $library
  }
  set file [open $library]
  set text [read $file]
  close $file
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    error "no clock-gate arc to mend in $library"
  }

  # Sessions that run side by side write the same copy, so each renames its own into place.
  file mkdir $folder
  set copy $folder/[file tail $library]
  set file [open $copy.[pid] w]
  puts -nonewline $file $text
  close $file
  file rename -force $copy.[pid] $copy
  return $copy
}
