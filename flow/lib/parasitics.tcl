# Extracted parasitics at each corner, as sign-off takes them
#
# The kit's extraction rules are nominal only. Sign-off reads the slow corner
# with their capacitance times 1.12 and the fast corner times 0.88, so the
# flow extracts once and reads a scaled copy at each corner. With the SPEF
# read back, the flow's timing of the routed partition came within the
# scaling of sign-off's; the same session's extract_parasitics had read
# +1.080 ns of setup where sign-off read -1.188 ns (run C3).
set capacitance_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

# Extraction rewrites the database's wires, which the detailed router then
# cannot read back (DRT-1010 on non-orthogonal jogs at the SRAMs' pins), so
# a session that routes again takes its parasitics from another session.
proc write_extracted_parasitics {base} {
  global corners capacitance_scale
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $base.spef
  set handle [open $base.spef]
  set text [read $handle]
  close $handle
  if {![string match "*\n*C_UNIT 1 PF*" $text]} {
    utl::error FLW 190 "$base.spef has no '*C_UNIT 1 PF' line to scale"
  }
  foreach corner $corners {
    set scale [dict get $capacitance_scale $corner]
    set handle [open $base.$corner.spef w]
    puts -nonewline $handle [regsub {\n\*C_UNIT 1 PF} $text "\n*C_UNIT $scale PF"]
    close $handle
  }
}

proc read_extracted_parasitics {base} {
  global corners
  foreach corner $corners {
    if {![file readable $base.$corner.spef]} {
      utl::error FLW 194 "$base.$corner.spef is missing"
    }
    read_spef -corner $corner $base.$corner.spef
  }
}

proc load_extracted_parasitics {base} {
  write_extracted_parasitics $base
  read_extracted_parasitics $base
}
