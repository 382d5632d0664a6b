# Settings from the environment

# Read a required setting, or stop the script.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
  return $::env($name)
}
