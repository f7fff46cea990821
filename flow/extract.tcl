# per-corner extraction, sourced after common.tcl by the stages that extract

# Sign-off extracts with the kit's rules, at nominal for the typical corner
# and with the capacitance about 11% higher at slow (max RC) and lower at
# fast (min RC), as its timing help states. The flow's single nominal
# extraction read up to 0.155 ns better than sign-off at slow (run F4). Each
# corner now gets its own parasitics, scaled by 12% so as to err on the safe
# side.
set rc_scales {slow 1.12 typ 1.0 fast 0.88}

# extracts the loaded database and writes PREFIX_CORNER.spef for each corner
proc write_corner_spefs {prefix} {
  global platform rc_scales
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set current 1.0
  dict for {corner scale} $rc_scales {
    set factor [expr {$scale / $current}]
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set current $scale
    write_spef ${prefix}_$corner.spef
  }
}

# reads each repair corner's parasitics from PREFIX_CORNER.spef
proc read_corner_spefs {prefix} {
  global repair_corners
  foreach corner [dict keys $repair_corners] {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
