# Markers of the detailed router's checker report (drt::check_drc -output_file, or the
# router's -output_drc), as a list of {type nets layer x1 y1 x2 y2}, coordinates in um.
# Each marker is a 'violation type:' line, then its sources ('srcs:', of which the nets
# are kept), an optional 'comment:' and its box ('bbox = ( x1, y1 ) - ( x2, y2 ) on Layer
# L'). Any other line, a box without a type or a type without a box stops the caller.

proc read_markers {file} {
  if {![file exists $file]} { error "DRC markers: no report $file" }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set markers {}
  set type ""
  set nets {}
  set number {[-+0-9.eE]+}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type:\s*(.*)$} $line -> next]} {
      if {$type ne ""} { error "DRC markers: '$type' has no box in $file" }
      set type $next
      set nets {}
    } elseif {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
      foreach source [split $sources " "] {
        if {[regexp {^net:(.+)$} $source -> name]} { lappend nets $name }
      }
    } elseif {[regexp {^comment:} $line]} {
    } elseif {[regexp "^bbox = \\(\\s*($number),\\s*($number)\\s*\\) - \\(\\s*($number),\\s*($number)\\s*\\) on Layer (\\S+)\$" \
                 $line -> x1 y1 x2 y2 layer]} {
      if {$type eq ""} { error "DRC markers: a box without a type in $file: $line" }
      lappend markers [list $type $nets $layer $x1 $y1 $x2 $y2]
      set type ""
    } else {
      error "DRC markers: unread line in $file: $line"
    }
  }
  if {$type ne ""} { error "DRC markers: '$type' has no box in $file" }
  return $markers
}
