# A setting of a project check from the environment: the check named by ::check_name
# fails when the setting is missing or empty and no default is given.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "$::check_name: FAIL $name is not set"
    exit 1
  }
  return $default
}
