# For the measures of the spare cells run by the flow's make ('run' target): the settings
# that a script needs, and the design loaded as the flow's steps load it.

# every name set, and every file among them present
proc require_settings {script names files} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$script: $name is not set"
    }
  }
  foreach name $files {
    if {![file isfile $::env($name)]} {
      error "$script: no file $::env($name)"
    }
  }
}

# the libraries of the corners in CORNERS, a database and its constraints, and the parasitics
# settings of the flow's placement steps; the flow's files are read at the global level, as its
# steps read them
proc load_placed {database sdc} {
  uplevel #0 [list source $::env(SCRIPTS_DIR)/util.tcl]
  uplevel #0 [list source_env_var_if_exists PLATFORM_TCL]
  uplevel #0 [list source $::env(SCRIPTS_DIR)/read_liberty.tcl]
  read_db $database
  uplevel #0 [list read_sdc $sdc]
  uplevel #0 [list source $::env(LAYER_PARASITICS_FILE)]
  uplevel #0 [list source $::env(PLATFORM_DIR)/setRC.tcl]
}
