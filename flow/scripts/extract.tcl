# Extraction by the kit's rules, vias included

# The technology LEF gives the cut layers no resistance, so OpenROAD's
# extractor alone takes every via as a short, which halved the resistance
# of the slice's nets. Each cut layer takes the platform's own via value
# (kOhm in its set_layer_rc lines, ohms here) before the extraction.
proc extract_with_cuts {spef} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $file]
  close $file
  set tech [ord::get_db_tech]
  set cuts 0
  foreach {line layer kohms} [regexp -all -inline -line \
      {^set_layer_rc -via (V\d) -resistance ([0-9.Ee+-]+)} $text] {
    [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
  if {$cuts < 7} {
    error "setRC.tcl gave $cuts via resistances, expected V1 to V8"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
