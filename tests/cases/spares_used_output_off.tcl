# Used spare off its listed net
# Lists the used spare NAND as driving its input net rather than the net its output is on, for the spare check's own test.

source [file join [file dirname [info script]] spares_used.tcl]
set number [lsearch -glob $inventory_lines "$nand,*"]
lset inventory_lines $number [regsub {,[^,]*$} [lindex $inventory_lines $number] ",[$term getName]"]
puts "spares: edit $nand listed as driving [$term getName]"
