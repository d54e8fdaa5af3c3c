# an input named by the environment, which must exist and not be empty
proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "error: $name is not set"
    exit 1
  }
  set path $::env($name)
  if {![file isfile $path] || [file size $path] == 0} {
    puts stderr "error: $name: $path is missing or empty"
    exit 1
  }
  return $path
}
