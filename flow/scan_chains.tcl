# rough placement for the chain and tie cell order
# the flow skips its placement without pins, and global placement starts
# afresh after this one
log_cmd global_placement -skip_io -density [place_density_with_lb_addon] -overflow 0.3

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# clock port of a register, through gates and buffers
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set master [[$driver getInst] getMaster]
    switch -glob [$master getName] {
      sg13g2_slgcp_* -
      sg13g2_lgcp_* {
        set net [[[$driver getInst] findITerm CLK] getNet]
      }
      sg13g2_buf_* {
        set net [[[$driver getInst] findITerm A] getNet]
      }
      default {
        utl::error FLW 950 "clock of [[$iterm getInst] getName] passes [$master getName]"
      }
    }
  }
  utl::error FLW 951 "clock of [[$iterm getInst] getName] reaches no port"
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers by clock
set registers(clk) {}
set registers(hclk) {}
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if { $scan_data == "NULL" } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if { ![info exists registers($root)] } {
    utl::error FLW 952 "[$inst getName] is clocked from $root"
  }
  lassign [center $inst] x y
  lappend registers($root) [list $inst $x $y]
}

# one strip a chain, north up its west half and south down its east half,
# so both ends lie near the south scan pins
proc order_strip { members row_height } {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set ordered {}
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {1 -1} {
    set rows [dict create]
    foreach member $part {
      set row [expr {[lindex $member 2] / $row_height}]
      dict lappend rows $row $member
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if { $direction < 0 } {
      set row_keys [lreverse $row_keys]
    }
    set flip 0
    foreach row $row_keys {
      set row_members [lsort -integer -index 1 [dict get $rows $row]]
      if { $flip } {
        set row_members [lreverse $row_members]
      }
      lappend ordered {*}$row_members
      set flip [expr {!$flip}]
    }
  }
  return $ordered
}

set chain_count(clk) 7
set chain_count(hclk) 1
set row_height [expr {40 * $dbu}]
set chains {}
foreach clock {clk hclk} {
  set members [lsort -integer -index 1 $registers($clock)]
  set count $chain_count($clock)
  set total [llength $members]
  for { set index 0 } { $index < $count } { incr index } {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend chains [list $clock [order_strip [lrange $members $first $last] $row_height]]
  }
}

# a chain never ends on a synchronizer's first stage, which can go metastable
proc first_stage { inst } {
  return [string match {*_sync.stage1*} [$inst getName]]
}

proc net_of_output { inst name } {
  set iterm [$inst findITerm $name]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$name"]
    $iterm connect $net
  }
  return $net
}

# stitching
set index 0
foreach chain $chains {
  lassign $chain clock members
  set insts {}
  foreach member $members {
    lappend insts [lindex $member 0]
  }
  set last [expr {[llength $insts] - 1}]
  while { $last >= 0 && [first_stage [lindex $insts $last]] } {
    incr last -1
  }
  if { $last < 0 } {
    utl::error FLW 955 "scan chain $index holds only synchronizer first stages"
  }
  set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $insts {
    set scan_data [$inst findITerm SCD]
    if { [$scan_data getNet] != "NULL" } {
      $scan_data disconnect
    }
    $scan_data connect $net
    set net [net_of_output $inst Q]
  }

  # scan_out is tied low in the RTL
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if { $old != "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 } {
    set tie [[lindex [$old getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
  $scan_out connect $net

  utl::info FLW 953 [format "scan chain %d on %s: %d registers from %s to %s" \
    $index $clock [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]]
  incr index
}

# shared tie cells
# loads within one tile share a cell, up to a fanout of 8, in place of the
# flow's cell a pin
set tile [expr {50 * $dbu}]
set fanout 8
foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set master [[ord::get_db] findMaster $master_name]
  set output [[lindex [$master getMTerms] 0] getName]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      set output [$mterm getName]
    }
  }
  set loads [dict create]
  set removed 0
  foreach inst [$block getInsts] {
    if { [$inst getMaster] != $master } {
      continue
    }
    set net [[$inst findITerm $output] getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] == $inst } {
        continue
      }
      lassign [center [$iterm getInst]] x y
      dict lappend loads "[expr {$x / $tile}],[expr {$y / $tile}]" [list $iterm $x $y]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set created 0
  dict for {key members} $loads {
    set members [lsort -integer -index 1 $members]
    for { set first 0 } { $first < [llength $members] } { incr first $fanout } {
      set group [lrange $members $first [expr {$first + $fanout - 1}]]
      set inst [odb::dbInst_create $block $master "${master_name}_shared_$created"]
      set net [odb::dbNet_create $block "${master_name}_shared_${created}_net"]
      [$inst findITerm $output] connect $net
      foreach member $group {
        [lindex $member 0] connect $net
      }
      incr created
    }
  }
  utl::info FLW 954 "$master_name: $removed cells replaced by $created shared cells"
}

global_connect
