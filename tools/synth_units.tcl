# The chip's synthesis script with every module kept across optimization, so that each cell can
# be counted to its unit; the extra netlist names every cell by its instance path. Modules kept
# split a few nets that the flat run buffers once, which adds buffers at their borders.
set chip_script [file join [file dirname [file normalize [info script]]] synth.tcl]
set handle [open $chip_script]
set text [read $handle]
close $handle
if {[regexp -all -line {^read_rtl -top } $text] != 1} {
  error "$chip_script: expected one read_rtl -top line"
}
regsub -line {^read_rtl -top } $text "set_keep_hierarchy -all -across\nread_rtl -top " text
append text "\nwrite_netlist -flat -paths \$out_dir/fbc_chip_paths.v\n"
eval $text
