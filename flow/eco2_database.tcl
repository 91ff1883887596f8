# Herbarium-DQP ECO 2: the database of the spliced layout

source flow/settings.tcl
set_thread_count $threads
set eco_dir $::env(ECO_DIR)
source flow/read_kit.tcl
read_def $eco_dir/6_final.def
write_db $eco_dir/6_final.odb.tmp
file rename -force $eco_dir/6_final.odb.tmp $eco_dir/6_final.odb
