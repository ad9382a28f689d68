# ------------------------------------------------------------------
# compare_placed.tcl
# History and tap net spans of a placed variant
# ------------------------------------------------------------------

# BUILD_DIR: a variant's build folder; OUT: prefix of the files written
source [file join [file dirname [info script]] .. .. flow place_common.tcl]
set build_dir $::env(BUILD_DIR)
set out $::env(OUT)
set_thread_count 2
read_db $build_dir/3_4_detail_place.odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] net_lengths.tcl]

