# Kit libraries by corner

# Return the standard-cell and SRAM Liberty files of one corner (slow, typ or
# fast), every threshold voltage that the flow uses.
#
# The clock gates' falling arc from CLK to GCLK carries a condition on ENA
# and SE. Where case analysis holds SE high (scan shift), that condition turns
# true and the timer drops the rising arc, so no clock would pass a gate.
# Given a folder, the sequential libraries are copied there without the
# condition and the copies are returned.
proc corner_libraries { corner { copies "" } } {
  set process [dict get {slow SS typ TT fast FF} $corner]
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {RVT LVT SLVT} {
      set found [glob -nocomplain $directory/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
      if { [llength $found] != 1 } {
        error "no Liberty for $group $vt $process in $directory"
      }
      if { $group == "SEQ" && $copies != "" } {
        set found [clock_gate_copy $found $copies]
      }
      lappend files {*}$found
    }
  }
  lappend files $directory/fakeram_256x64.lib $directory/fakeregfile_64x64.lib
  return $files
}

# Copy one sequential library without the clock gates' arc condition.
proc clock_gate_copy { file copies } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if { ![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] } {
    error "no clock gate arc condition in $file"
  }
  file mkdir $copies
  set copy [file join $copies [file tail $file]]
  set channel [open $copy.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.tmp $copy
  return $copy
}
