# Flat timing fault: core clock of 300 ps

# Copy the functional SDC with the core clock's period cut from 1000 ps to 300 ps
lassign $argv good_sdc fault_sdc
set channel [open $good_sdc]
set text [read $channel]
close $channel
set count [regsub -all -line {^(create_clock -name clk -period )1000( .*)$} $text {\1300\2} text]
if {$count != 1} {
  puts "Fault: $count create_clock lines for clk with a 1000 ps period in $good_sdc, expected one"
  exit 1
}
file mkdir [file dirname $fault_sdc]
set channel [open $fault_sdc w]
puts -nonewline $channel $text
close $channel
puts "Fault: core clock of 300 ps in $fault_sdc"
