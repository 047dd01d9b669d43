# worst slack at every macro pin, one corner a session
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $corners $corner] cells macro_corner spefname
read_liberty $platform/lib/$cells
foreach macro {512x64 256x64 256x32} { read_liberty $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist_${macro_corner}.lib }
read_db $::env(DB)
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEFDIR)/$spefname.spef
set found 0
foreach inst [get_cells -hierarchical *.u_macro] {
  set name [get_full_name $inst]
  set ins [get_pins -of_objects $inst -filter "direction == input"]
  set wmax 1e9; set wmin 1e9
  foreach pin $ins {
    set n [get_full_name $pin]
    if {[string match *A_CLK $n] || [string match *BIST* $n] || [string match *A_DLY $n]} continue
    set smax [get_property $pin slack_max]
    set smin [get_property $pin slack_min]
    if {$smax ne "" && $smax ne "INF" && $smax < $wmax} { set wmax $smax }
    if {$smin ne "" && $smin ne "INF" && $smin < $wmin} { set wmin $smin }
  }
  set outs [get_pins -of_objects $inst -filter "direction == output"]
  set rmax 1e9
  foreach pin $outs {
    foreach path [find_timing_paths -from $pin -path_delay max -group_path_count 1] {
      set s [get_property $path slack]
      if {$s < $rmax} { set rmax $s }
    }
  }
  if { $wmax == 1e9 || $wmin == 1e9 || $rmax == 1e9 } {
    error "$name: a macro pin has no timed path at the $corner corner"
  }
  incr found
  puts [format "MACRO %s %s input_setup %.3f input_hold %.3f read_setup %.3f" $corner $name $wmax $wmin $rmax]
}
if { $found != 10 } {
  error "$found macros measured, not 10"
}
