# Tempest-RDO placed layout as DEF

source flow/settings.tcl

read_db $build_dir/place/$design_top.odb
file mkdir $build_dir/early
write_def $build_dir/early/$design_top.def
