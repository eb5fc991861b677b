source [file join [file dirname [info script]] common.tcl]

session {
  read_routed

  # NETLIST
  # The flow's netlist leaves out the antenna diodes as physical cells, yet
  # the extraction has their pins and they load the nets. Only fill is left
  # out here.
  if {$corner eq "typ"} {
    set fill {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
          lappend fill [$master getName]
        }
      }
    }
    file mkdir $views
    write_verilog -remove_cells $fill $views/$level.v
    record view $views/$level.v
  }

  # EXTRACTION
  # As the flow's final report extracts, with the platform's rules and via
  # resistances. The corner then scales ground and coupling capacitance.
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [input $platform_dir/rcx_patterns.rules]
  set scale [corner_view capacitance]
  if {$scale != 1.0} {
    adjust_rc -cc_factor $scale -gndc_factor $scale
  }

  set spef [spef_path $level $corner]
  file mkdir [file dirname $spef]
  write_spef $spef
  record spef $spef $scale
}
