source flow/setup.tcl
read_db $build_dir/eco_fix.odb

# FINAL VIEWS
# The database and the DEF for the GDS, from the routed and filled database of the ECO's last
# fixes.
write_db $build_dir/final.odb.tmp
file rename -force $build_dir/final.odb.tmp $build_dir/final.odb
write_def $build_dir/final.def

# PICTURE
save_image -resolution 4.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/final.png
