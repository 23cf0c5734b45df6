# CONTENT DIGEST
# The digest covers the DEF that a database writes (placement, nets, wires, vias, blockages,
# regions), its global-route guides and every pin's preferred access point. Two runs of the slice's
# global route on one input and one thread count wrote .odb files that differ in one stored list
# of the pin access data (249 entries against 248), while all of these were equal, so builds are
# compared by this digest as well as by the files' own sha1.
#
# DIGEST_DB names the database and DIGEST_SCRATCH a folder for the DEF. The line printed holds the
# digest, the file's sha1 and the path.
set path $::env(DIGEST_DB)
set scratch $::env(DIGEST_SCRATCH)
file mkdir $scratch
if {![file exists $path]} {
  utl::error FLW 980 "digest: no database at $path"
}
read_db $path
set block [ord::get_db_block]
set def [file join $scratch design.def]
write_def $def

# DEF
set digest [open [file join $scratch content.txt] w]
set in [open $def r]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line]} continue
  puts $digest $line
}
close $in

# GUIDES AND ACCESS POINTS
set nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]]
foreach net $nets {
  set lines {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend lines "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach line [lsort $lines] {
    puts $digest "guide [$net getName] $line"
  }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  foreach iterm [$inst getITerms] {
    set points {}
    foreach point [$iterm getPrefAccessPoints] {
      lassign [$point getPoint] x y
      lappend points "$x,$y"
    }
    if {[llength $points]} {
      puts $digest "access [$inst getName]/[[$iterm getMTerm] getName] [lsort $points]"
    }
  }
}
close $digest

set content [lindex [exec sha1sum [file join $scratch content.txt]] 0]
set file [lindex [exec sha1sum $path] 0]
puts "DIGEST [string range $content 0 19] [string range $file 0 19] $path"
file delete -force $scratch
