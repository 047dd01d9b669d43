# hand-off constraints as plain commands
# the port budgets come from a sign-off helper on the built tree, so they are
# written out as numbers for the chip's tools
set out $::env(HANDOFF_OUT)
set part $out.part
file delete -force $out $part

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set design [$block getName]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach macro [dict keys $macros] {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $part

# no sourced file or tool path
set file [open $part]
set text [read $file]
close $file
if { [regexp -line {^\s*source\s} $text] || [string first /opt/ $text] >= 0 } {
  utl::error FLW 987 "the written constraints of $design source a file or name the tool installation"
}
set file [open $part w]
puts $file "# written by flow/handoff_sdc.tcl from [file tail $::env(HANDOFF_SDC)] on the final database, slow corner"
puts -nonewline $file $text
close $file

file rename -force $part $out
puts "handoff: sdc [file size $out] bytes in $out"
