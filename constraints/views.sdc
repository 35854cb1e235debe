# Tempest-RDO timing views

# Functional constraints without the input drivers
# A driving cell on the clock port can count into every arc of a timing model, and the top that places the macro
# brings drivers of its own, so the views are timed with ideal input transitions. Every other line of the
# functional mode is read unchanged, so the two files can't drift apart.
set func_stream [open constraints/func.sdc]
set func_lines [split [read $func_stream] \n]
close $func_stream
eval [join [lsearch -all -inline -not -regexp $func_lines {^\s*set_driving_cell\s}] \n]
