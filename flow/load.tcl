proc read_libraries {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

proc load_stage {path} {
  read_libraries
  read_db $path
  read_sdc $::env(FLOW_SDC)
  source $::env(SETRC_FILE)
}

proc save_stage {path} {
  file mkdir [file dirname $path]
  write_db $path.odb
  write_def $path.def
}
