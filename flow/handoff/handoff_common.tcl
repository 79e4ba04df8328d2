# Shared by the hand-off scripts: input checks that stop with a FAIL line

proc handoff_fail {view reason} {
  puts "handoff $view: FAIL, $reason"
  exit 1
}

# An environment variable that is set and not empty
proc handoff_env {view key} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    handoff_fail $view "$key is not set"
  }
  return $::env($key)
}

# An environment variable that names an existing file
proc handoff_input {view key} {
  set path [handoff_env $view $key]
  if {![file isfile $path]} {
    handoff_fail $view "$key: $path does not exist"
  }
  return $path
}

# The database, with a design in it
proc handoff_read_db {view key} {
  set path [handoff_input $view $key]
  read_db $path
  if {[ord::get_db_block] eq "NULL"} {
    handoff_fail $view "$path holds no design"
  }
  return $path
}
