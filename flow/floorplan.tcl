# Floorplan: outline, rows, tracks, macros and pins

source flow/load.tcl

initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# Tracks
# The rows start on the site grid, so the signal tracks are put in step with the core
# corner.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign $signal_track_pitch x_pitch y_pitch
set x_offset [expr {fmod([$core xMin] / double($dbu), $x_pitch)}]
set y_offset [expr {fmod([$core yMin] / double($dbu), $y_pitch)}]
foreach layer $signal_track_layers {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach {layer offset pitch} $supply_tracks {
    make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}
set_routing_layers -signal $signal_layers

source $macro_script
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pins.tcl

save_stage 1_floorplan
