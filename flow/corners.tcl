# Tempest-RDO libraries by corner

# Name the cell libraries of SS, TT or FF after the slow ones, as the flow settings name the fast ones
# The memories have one typical view, which the constraints derate by 10 %.
proc corner_libraries {corner} {
  global cell_libs clock_libs memory_libs
  set tag _[string toupper $corner]_
  if {$tag ni {_SS_ _TT_ _FF_}} {
    error "corner $corner is none of ss, tt and ff"
  }
  set libs [lmap lib [concat $cell_libs $clock_libs] { string map [list _SS_ $tag] $lib }]
  foreach lib $libs {
    if {![file exists $lib]} {
      error "no $corner library $lib"
    }
  }
  return [concat $libs $memory_libs]
}
