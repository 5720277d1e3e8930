proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL the check can't run: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL the check can't run: $path is missing"
    exit 2
  }
  return $path
}
