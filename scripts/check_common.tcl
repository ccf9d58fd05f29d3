set failures 0

# OPEN ITEMS
# A miss listed in signoff/pending under the key PREFIX.LEVEL.ITEM, with the
# prefix that the sourcing check sets in check_prefix, prints as open and does
# not fail the run. CHECK_KEY, where set, names the level in the key, so that
# each revision has rows of its own. A listed item that passes fails, so that its row is taken
# out. CHECK_PENDING names another file of rows; set empty, it lists none, so
# that a negative case sees the failure that a row would list as open.
set listed [dict create]
set pending_file signoff/pending
if {[info exists ::env(CHECK_PENDING)]} {
  set pending_file $::env(CHECK_PENDING)
  if {$pending_file ne "" && ![file exists $pending_file]} {
    puts "FAIL input: CHECK_PENDING names $pending_file, which does not exist"
    exit 1
  }
}
if {$pending_file ne "" && [file exists $pending_file]} {
  set pending [open $pending_file]
  foreach line [split [read $pending] "\n"] {
    if {[regexp "^(${check_prefix}\\.\\S+)\\s+(.*)\$" $line -> key reason]} {
      dict set listed $key $reason
    }
  }
  close $pending
}

proc verdict {ok item text} {
  global failures listed check_prefix
  set level [expr {[info exists ::env(CHECK_KEY)] ? $::env(CHECK_KEY) : $::env(CHECK_LEVEL)}]
  set key "$check_prefix.$level.$item"
  if {[dict exists $listed $key]} {
    if {$ok} {
      puts "FAIL $item: $text, but $key is still listed as open"
      incr failures
    } else {
      puts "OPEN $item: $text ([dict get $listed $key])"
    }
  } elseif {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
