proc result {passed text} {
  if {$passed} {
    puts "PASS $::check_name $text"
  } else {
    puts "FAIL $::check_name $text"
    incr ::failures
  }
}
