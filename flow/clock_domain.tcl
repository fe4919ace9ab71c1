# CLOCK PORT OF A CLOCK NET
# The net is traced back through buffers and clock gates to the port that drives it.
proc clock_port_of {net} {
  for {set level 0} {$level < 8} {incr level} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}
