# Nets that laypnr's detailed_route names when it stops on a pin without an
# access point (DRT-1231), for the reshape's route step to wire again

proc nets_without_access {message} {
  if {![regexp {DRT-1231} $message]} {
    return {}
  }
  set nets {}
  foreach {all name} [regexp -all -inline {net ([^ ,]+)} $message] {
    lappend nets $name
  }
  return $nets
}
