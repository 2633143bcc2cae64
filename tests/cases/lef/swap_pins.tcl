# Copy of a LEF abstract with the shapes of two signal pins exchanged
# Each pin keeps its name, direction and use, and takes the other's PORT: two pins of one edge then stand in the
# other order along it, and two pins of different edges each stand on the other's edge.

if {[llength $argv] != 4} {
  puts stderr "usage: swap_pins.tcl ABSTRACT.lef COPY.lef PIN PIN"
  exit 1
}
lassign $argv source target first second
set file [open $source]
set lines [split [read $file] "\n"]
close $file

# The PORT lines of a pin, from PORT to its END
proc port_range {lines pin} {
  set start [lsearch -exact $lines "  PIN $pin"]
  set stop [lsearch -exact $lines "  END $pin"]
  if {$start < 0 || $stop < 0} {
    puts stderr "swap_pins: no pin $pin"
    exit 1
  }
  set port [lsearch -exact -start $start [lrange $lines 0 $stop] "    PORT"]
  set end [lsearch -exact -start $port [lrange $lines 0 $stop] "    END"]
  if {$port < 0 || $end < 0} {
    puts stderr "swap_pins: pin $pin has no PORT"
    exit 1
  }
  list $port $end
}

lassign [port_range $lines $first] a0 a1
lassign [port_range $lines $second] b0 b1
set first_port [lrange $lines $a0 $a1]
set second_port [lrange $lines $b0 $b1]
if {$a0 > $b0} {
  set lines [lreplace $lines $a0 $a1 {*}$second_port]
  set lines [lreplace $lines $b0 $b1 {*}$first_port]
} else {
  set lines [lreplace $lines $b0 $b1 {*}$first_port]
  set lines [lreplace $lines $a0 $a1 {*}$second_port]
}
set file [open $target w]
puts -nonewline $file [join $lines "\n"]
close $file
