# the hand-off views with the first gate area of the abstract doubled
set level [file tail $::env(RFS_VIEWS)]
file mkdir $::env(RFS_BAD_VIEWS)
foreach path [glob [file join $::env(RFS_VIEWS) *]] {
  if {[file tail $path] ne "$level.lef"} {
    file link -symbolic [file join $::env(RFS_BAD_VIEWS) [file tail $path]] [file normalize $path]
  }
}

set stream [open [file join $::env(RFS_VIEWS) $level.lef]]
set lines [split [read $stream] "\n"]
close $stream
set pin ""
set changed ""
set edited {}
foreach line $lines {
  regexp {^\s*PIN (\S+)} $line match pin
  if {$changed eq "" && [regexp {^(\s*ANTENNAGATEAREA )(\S+)( .*)$} $line match head value tail]} {
    set line $head[format %.5f [expr {2 * $value}]]$tail
    set changed $pin
  }
  lappend edited $line
}
if {$changed eq ""} {
  puts "no gate area in $level.lef"
  exit 1
}
set stream [open [file join $::env(RFS_BAD_VIEWS) $level.lef] w]
puts -nonewline $stream [join $edited "\n"]
close $stream
puts "gate area of $changed doubled"
