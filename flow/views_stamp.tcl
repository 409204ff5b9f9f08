# The writers open a view with a comment that names their own version, so
# that line is replaced by one that names the make target. A view then
# depends only on the layout and the settings.
proc stamp_view {file comment} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set first [string first "\n" $text]
  set line [string range $text 0 $first-1]
  if {[string match "#*" $line] || [string match "/\\**\\*/" $line]} {
    set text [string range $text $first+1 end]
  }
  set handle [open $file w]
  puts -nonewline $handle "$comment\n$text"
  close $handle
}
