# the writers put the tool's name and version into a view's first line, which a committed view must not carry
proc clean_view_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {[regsub {^(/\* |# )generated-by: [^\n]*\n} $text {} text]} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
  }
}
