# scan flops
# scan_replace crashes on IHP once the power grid exists, so it runs first
set_dft_config -max_chains 8 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
scan_replace

# scan enable
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm SCE]
  if { $pin != "NULL" && [$pin getNet] == "NULL" } {
    $pin connect $scan_enable
  }
}
